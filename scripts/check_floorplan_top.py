#!/usr/bin/env python3
"""Top floorplan check."""

import argparse
import re
import sys

# Targets of the specification
CHANNEL_MAX_UM = 12.0
PASS_ROW_SHARES = {"south": 0.27, "north": 0.73}
PASS_ROW_TOLERANCE = 0.02
PASS_WIDTH = 576
TOP_CHAINS = {8: "clk", 9: "apb_pclk"}
ASPECT_RANGE = (1.5, 1.9)
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = {"M8", "M9"}
REPEATER = re.compile(r"^(BUF|INV|HB)")
REGISTER = re.compile(r"^(SDF|DFF)")

# Edge and span of every top port, by name
PIN_PLAN = [
    (re.compile(r"^(req[01]_|rsp[01]_|clk$|rst_n$)"), "west", "middle channel"),
    (re.compile(r"^fetch_"), "east", "middle channel"),
    (re.compile(r"^pass_in\b"), "south", "spine"),
    (re.compile(r"^pass_out\b"), "north", "spine"),
    (re.compile(r"^(shootdown_|apb_|scan_|test_mode$)"), "north", "spine"),
]


class CheckError(Exception):
    """An input that cannot be read."""


def unescape(name):
    return name.replace("\\", "")


def tokens_of(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    lines = [line for line in text.splitlines() if not line.lstrip().startswith("#")]
    return " ".join(lines).split()


def statements(tokens, start, section):
    """Statements of a DEF section from its count to END."""
    items = []
    index = start
    current = []
    while index < len(tokens):
        token = tokens[index]
        if token == "END" and index + 1 < len(tokens) and tokens[index + 1] == section and not current:
            return items, index + 2
        current.append(token)
        if token == ";":
            items.append(current)
            current = []
        index += 1
    raise CheckError(f"section {section} has no END")


def read_def(path):
    tokens = tokens_of(path)
    design = {"components": {}, "pins": {}, "special": {}, "nets": {}, "regions": {}, "groups": {}}
    seen = set()
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "UNITS":
            design["dbu"] = float(tokens[index + 3])
            index += 5
            continue
        if token == "DIEAREA":
            numbers = [float(t) for t in tokens[index + 1:index + 9] if re.match(r"^-?\d+$", t)]
            if len(numbers) != 4:
                raise CheckError("DIEAREA is not a rectangle")
            design["die"] = numbers
            index += 9
            continue
        if token in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "REGIONS", "GROUPS") and \
                index + 2 < len(tokens) and tokens[index + 2] == ";":
            section = token
            seen.add(section)
            items, index = statements(tokens, index + 3, section)
            for item in items:
                read_statement(design, section, item)
            continue
        index += 1
    for section in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "REGIONS", "GROUPS"):
        if section not in seen:
            raise CheckError(f"{path} has no {section} section")
    if "die" not in design or "dbu" not in design:
        raise CheckError(f"{path} has no DIEAREA or UNITS")
    return design


def read_statement(design, section, item):
    if item[0] != "-" or len(item) < 3:
        raise CheckError(f"unparsed {section} line: {' '.join(item[:8])}")
    name = unescape(item[1])
    if section == "COMPONENTS":
        entry = {"master": item[2], "status": None}
        for status in ("PLACED", "FIXED", "FIRM", "COVER"):
            if status in item:
                at = item.index(status)
                entry.update(status=status, x=float(item[at + 2]), y=float(item[at + 3]), orient=item[at + 5])
        design["components"][name] = entry
    elif section == "PINS":
        entry = {"layers": [], "status": None}
        for at, token in enumerate(item):
            if token == "LAYER":
                entry["layers"].append(item[at + 1])
            elif token in ("PLACED", "FIXED", "FIRM", "COVER") and item[at + 1] == "(":
                entry.update(status=token, x=float(item[at + 2]), y=float(item[at + 3]))
            elif token == "USE":
                entry["use"] = item[at + 1]
        design["pins"][name] = entry
    elif section == "SPECIALNETS":
        layers = set()
        for at, token in enumerate(item):
            if token in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and at + 1 < len(item):
                layers.add(item[at + 1])
        design["special"][name] = layers
    elif section == "NETS":
        connections = []
        at = 2
        while at < len(item):
            if item[at] == "(" and at + 3 < len(item) and item[at + 3] == ")":
                connections.append((unescape(item[at + 1]), item[at + 2]))
                at += 4
            else:
                at += 1
        design["nets"][name] = connections
    elif section == "REGIONS":
        numbers = [float(t) for t in item if re.match(r"^-?\d+$", t)]
        if len(numbers) < 4:
            raise CheckError(f"region {name} has no box")
        design["regions"][name] = {"box": numbers[:4], "type": item[item.index("TYPE") + 1] if "TYPE" in item else None}
    elif section == "GROUPS":
        members = []
        region = None
        at = 2
        while at < len(item) and item[at] not in ("+", ";"):
            members.append(unescape(item[at]))
            at += 1
        if "REGION" in item:
            region = item[item.index("REGION") + 1]
        design["groups"][name] = {"members": members, "region": region}


def read_lef_size(path):
    tokens = tokens_of(path)
    for index, token in enumerate(tokens):
        if token == "MACRO":
            name = tokens[index + 1]
            for at in range(index, len(tokens)):
                if tokens[at] == "SIZE":
                    return name, float(tokens[at + 1]), float(tokens[at + 3])
                if tokens[at] == "END" and tokens[at + 1] == name:
                    break
    raise CheckError(f"{path} has no MACRO with a SIZE")


def read_settings(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    found = {}
    for key in ("min_routing_layer", "max_routing_layer"):
        match = re.search(rf"^set {key} (\S+)\s*$", text, re.MULTILINE)
        if not match:
            raise CheckError(f"{path} does not set {key}")
        found[key] = match.group(1)
    return found


class Report:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def check(self, ok, text):
        line = f"{'PASS' if ok else 'FAIL'} {text}"
        print(line, flush=True)
        self.lines.append(line)
        if not ok:
            self.failed += 1

    def note(self, text):
        print(f"     {text}", flush=True)
        self.lines.append(f"     {text}")


def check_slices(design, master, width, height, report):
    dbu = design["dbu"]
    die_x0, die_y0, die_x1, die_y1 = [v / dbu for v in design["die"]]
    middle = (die_x0 + die_x1) / 2
    slices = {}
    for index in range(8):
        name = f"u_slice{index}"
        entry = design["components"].get(name)
        if entry is None or entry["master"] != master or entry["status"] is None:
            report.check(False, f"{name}: no placed instance of {master}")
            continue
        slices[index] = (entry["x"] / dbu, entry["y"] / dbu, entry["orient"])
    if len(slices) != 8:
        return None

    # Orientation and column of each pair
    for pair in range(4):
        west = slices[2 * pair]
        east = slices[2 * pair + 1]
        report.check(west[2] == "N" and west[0] + width <= middle,
                     f"u_slice{2 * pair}: {west[2]} at x {west[0]:.3f}, wants R0 (N) in the west column")
        report.check(east[2] == "FN" and east[0] >= middle,
                     f"u_slice{2 * pair + 1}: {east[2]} at x {east[0]:.3f}, wants MY (FN) in the east column")
        report.check(abs(west[1] - east[1]) < 1e-6, f"pair {pair}: both slices at y {west[1]:.3f} and {east[1]:.3f}")

    # Pairs from the south, and the channels between them
    channels = []
    for pair in range(3):
        gap = slices[2 * pair + 2][1] - (slices[2 * pair][1] + height)
        channels.append(gap)
        report.check(0.0 < gap <= CHANNEL_MAX_UM,
                     f"channel above pair {pair}: {gap:.3f} um (0 to {CHANNEL_MAX_UM} um)")
    report.check(slices[0][1] < slices[2][1], "pair 0 is the south pair")

    spine = (max(slices[2 * p][0] + width for p in range(4)), min(slices[2 * p + 1][0] for p in range(4)))
    report.note(f"die {die_x1 - die_x0:.3f} x {die_y1 - die_y0:.3f} um, spine {spine[0]:.3f} to {spine[1]:.3f} um "
                f"({spine[1] - spine[0]:.3f} um), channels {', '.join(f'{c:.3f}' for c in channels)} um")
    aspect = (die_y1 - die_y0) / (die_x1 - die_x0)
    report.check(ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1],
                 f"outline height over width {aspect:.3f} ({ASPECT_RANGE[0]} to {ASPECT_RANGE[1]})")
    channel = (slices[2][1] + height, slices[4][1])
    return {"spine": spine, "channel": channel, "die": (die_x0, die_y0, die_x1, die_y1)}


def check_pins(design, frame, report):
    dbu = design["dbu"]
    die_x0, die_y0, die_x1, die_y1 = frame["die"]
    spans = {"spine": frame["spine"], "middle channel": frame["channel"]}
    misses = []
    counted = 0
    for name, pin in sorted(design["pins"].items()):
        if pin.get("use") in ("POWER", "GROUND"):
            if not set(pin["layers"]) <= {"M9"}:
                misses.append(f"{name}: supply pin on {pin['layers']}, wants M9")
            continue
        counted += 1
        plan = [(edge, span) for pattern, edge, span in PIN_PLAN if pattern.search(name)]
        if not plan:
            misses.append(f"{name}: not in the pin plan")
            continue
        edge, span = plan[0]
        if pin["status"] is None:
            misses.append(f"{name}: not placed")
            continue
        x, y = pin["x"] / dbu, pin["y"] / dbu
        distances = {"west": x - die_x0, "east": die_x1 - x, "south": y - die_y0, "north": die_y1 - y}
        side = min(distances, key=distances.get)
        along = y if side in ("west", "east") else x
        low, high = spans[span]
        if side != edge or distances[side] > 1.0 or not low <= along <= high:
            misses.append(f"{name}: {side} edge at {along:.3f} um, wants {edge} edge in the {span} "
                          f"({low:.3f} to {high:.3f} um)")
        if any(layer not in SIGNAL_LAYERS for layer in pin["layers"]) or not pin["layers"]:
            misses.append(f"{name}: signal pin on {pin['layers']}")
    for miss in misses[:20]:
        report.note(miss)
    report.check(not misses and counted > 0, f"pin sides: {counted} signal pins, {len(misses)} off the plan")


def trace_registers(design, start_net, forward, masters, pins_of):
    """Registers reached from a port net through repeaters."""
    found = set()
    frontier = [start_net]
    for _ in range(8):
        following = []
        for net in frontier:
            for component, pin in design["nets"].get(net, []):
                if component == "PIN":
                    continue
                master = masters.get(component, "")
                is_output = pin in ("Y", "QN", "Q")
                if forward and not is_output:
                    if REGISTER.match(master) and pin == "D":
                        found.add(component)
                    elif REPEATER.match(master):
                        following += [n for p, n in pins_of.get(component, {}).items() if p == "Y"]
                elif not forward and is_output:
                    if REGISTER.match(master):
                        found.add(component)
                    elif REPEATER.match(master):
                        following += [n for p, n in pins_of.get(component, {}).items() if p == "A"]
        frontier = following
    return found


def check_pass_rows(design, frame, report):
    dbu = design["dbu"]
    die_y0, die_y1 = frame["die"][1], frame["die"][3]
    height = die_y1 - die_y0
    spine = frame["spine"]
    masters = {name: entry["master"] for name, entry in design["components"].items()}
    pins_of = {}
    port_nets = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            if component == "PIN":
                port_nets[unescape(pin)] = net
            else:
                pins_of.setdefault(component, {})[pin] = net

    # Registers of each stage, found from the ports
    stages = {"south": set(), "north": set()}
    for bit in range(PASS_WIDTH):
        if f"pass_in[{bit}]" in port_nets:
            stages["south"] |= trace_registers(design, port_nets[f"pass_in[{bit}]"], True, masters, pins_of)
        if f"pass_out[{bit}]" in port_nets:
            stages["north"] |= trace_registers(design, port_nets[f"pass_out[{bit}]"], False, masters, pins_of)

    for label, share in PASS_ROW_SHARES.items():
        registers = stages[label]
        report.check(len(registers) == PASS_WIDTH,
                     f"pass-through {label} stage: {len(registers)} registers found from the ports ({PASS_WIDTH})")
        groups = [g for g in design["groups"].values() if registers and registers <= set(g["members"])]
        if not groups or groups[0]["region"] not in design["regions"]:
            report.check(False, f"pass-through {label} stage: no group with a region holds its registers")
            continue
        region = design["regions"][groups[0]["region"]]
        x0, y0, x1, y1 = [v / dbu for v in region["box"]]
        centre = ((y0 + y1) / 2 - die_y0) / height
        report.check(abs(centre - share) <= PASS_ROW_TOLERANCE,
                     f"pass-through {label} row {groups[0]['region']}: {y0:.3f} to {y1:.3f} um, centre at "
                     f"{100 * centre:.1f}% of the height (target {100 * share:.0f}% +- {100 * PASS_ROW_TOLERANCE:.0f})")
        report.check(spine[0] <= x0 and x1 <= spine[1],
                     f"pass-through {label} row lies in the spine ({x0:.3f} to {x1:.3f} um)")
        outside = [name for name in registers
                   if not (x0 * dbu <= design["components"][name].get("x", -1) < x1 * dbu
                           and y0 * dbu <= design["components"][name].get("y", -1) < y1 * dbu)]
        report.check(not outside, f"pass-through {label} registers inside their row: {len(outside)} outside")


def connectivity(design):
    """Pins of each component by net, and the net of each port."""
    pins_of = {}
    port_nets = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            if component == "PIN":
                port_nets[unescape(pin)] = net
            else:
                pins_of.setdefault(component, {})[pin] = net
    return pins_of, port_nets


def reached(design, net, masters, pins_of, wanted):
    """Pins of the wanted kind and ports that a net reaches through repeaters."""
    found = []
    frontier = [net]
    for _ in range(8):
        following = []
        for current in frontier:
            for component, pin in design["nets"].get(current, []):
                if component == "PIN":
                    found.append(("PIN", unescape(pin)))
                elif REPEATER.match(masters.get(component, "")) and pin == "A":
                    following += [n for p, n in pins_of.get(component, {}).items() if p == "Y"]
                elif wanted(component, pin):
                    found.append((component, pin))
        frontier = following
    return found


def clock_root(design, net, masters, pins_of):
    """Port at the root of a clock net, back through buffers and clock gates."""
    for _ in range(24):
        drivers = [(c, p) for c, p in design["nets"].get(net, []) if c == "PIN" or p in ("Y", "GCLK")]
        if not drivers:
            return None
        component, pin = drivers[0]
        if component == "PIN":
            return unescape(pin)
        inputs = pins_of.get(component, {})
        net = inputs.get("CLK") or inputs.get("A")
        if net is None:
            return None
    return None


def check_scan(design, report):
    masters = {name: entry["master"] for name, entry in design["components"].items()}
    pins_of, port_nets = connectivity(design)
    scan_flops = {name for name, master in masters.items() if master.startswith("SDF")}
    on_chains = set()

    def is_scan_input(component, pin):
        return pin == "SI" and component in scan_flops

    for chain, clock in TOP_CHAINS.items():
        start = port_nets.get(f"scan_in[{chain}]")
        if start is None:
            report.check(False, f"scan chain {chain}: scan_in[{chain}] drives nothing")
            continue
        net = start
        length = 0
        wrong_clock = 0
        ended = None
        while ended is None and length <= len(scan_flops):
            targets = reached(design, net, masters, pins_of, is_scan_input)
            ports = [p for c, p in targets if c == "PIN" and p.startswith("scan_out")]
            flops = [c for c, p in targets if c != "PIN"]
            if len(flops) + len(ports) != 1:
                ended = f"a link reaches {len(flops)} scan inputs and {len(ports)} scan outputs"
                break
            if ports:
                ended = ports[0]
                break
            flop = flops[0]
            if flop in on_chains:
                ended = f"{flop} is on a chain twice"
                break
            on_chains.add(flop)
            length += 1
            if clock_root(design, pins_of[flop].get("CLK"), masters, pins_of) != clock:
                wrong_clock += 1
            net = pins_of[flop].get("QN")
        report.check(ended == f"scan_out[{chain}]" and wrong_clock == 0 and length > 0,
                     f"scan chain {chain}: {length} flops from scan_in[{chain}] to {ended}, "
                     f"{wrong_clock} not clocked by {clock}")
    left = scan_flops - on_chains
    report.check(not left, f"scan flops on the top's chains: {len(on_chains)} of {len(scan_flops)}")


def check_layers(design, settings, report):
    low, high = settings["min_routing_layer"], settings["max_routing_layer"]
    report.check(low in SIGNAL_LAYERS and high == SIGNAL_LAYERS[-1],
                 f"routing layers {low} to {high} (signals on M1 to M7)")
    for net in ("VDD", "VSS"):
        layers = design["special"].get(net)
        if layers is None:
            report.check(False, f"{net}: no supply wiring")
            continue
        report.check(SUPPLY_LAYERS <= layers and max(layers, key=lambda l: int(l[1:]) if l[1:].isdigit() else 0) == "M9",
                     f"{net}: grid on {', '.join(sorted(layers, key=lambda l: int(l[1:]) if l[1:].isdigit() else 0))}, "
                     f"wants M8 and M9 on top")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()

    report = Report()
    try:
        print(f"reading {args.def_file}", flush=True)
        design = read_def(args.def_file)
        master, width, height = read_lef_size(args.slice_lef)
        settings = read_settings(args.settings)
        print(f"slice abstract {master}: {width} x {height} um", flush=True)
        frame = check_slices(design, master, width, height, report)
        if frame is None:
            report.check(False, "slices: the frame cannot be worked out")
        else:
            check_pins(design, frame, report)
            check_pass_rows(design, frame, report)
        check_scan(design, report)
        check_layers(design, settings, report)
    except (CheckError, ValueError, IndexError, KeyError) as error:
        report.check(False, f"unreadable input: {error}")

    verdict = "FAIL" if report.failed else "PASS"
    report.lines.append(f"{verdict}: {report.failed} of the checks failed")
    print(report.lines[-1])
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(report.lines) + "\n")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
