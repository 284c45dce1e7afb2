#!/usr/bin/env python3
"""Slice floorplan and scan check"""

import argparse
import fnmatch
import re
import sys

ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
                "MX": "FS", "MY": "FN", "MXR90": "FW", "MYR90": "FE"}
BUFFER = re.compile(r"^(BUF|HB|CKBUF)[0-9x]")
INVERTER = re.compile(r"^(INV|CKINV)[0-9xD]")


class Unreadable(Exception):
    """An input that the check cannot read"""


def read_settings(path):
    """Top-level 'set NAME VALUE' commands of a Tcl settings file"""
    settings = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"settings {path}: {error}")
    index = 0
    while index < len(lines):
        line = lines[index]
        index += 1
        match = re.match(r"^set (\w+) (.*)$", line)
        if not match:
            continue
        name, value = match.groups()
        while value.count("{") > value.count("}"):
            if index >= len(lines):
                raise Unreadable(f"settings {path}: {name} has no closing brace")
            value += "\n" + lines[index]
            index += 1
        value = value.strip()
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1].split()
        settings[name] = value
    return settings


def read_lefs(paths):
    """Size and class of every macro, and the pin boxes of blocks"""
    macros = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable(f"LEF {path}: {error}")
        for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
            kind = re.search(r"CLASS (\w+)", body)
            if not size or not kind:
                raise Unreadable(f"LEF {path}: macro {name} has no SIZE or CLASS")
            pins = {}
            if kind.group(1) == "BLOCK":
                for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.S | re.M):
                    use = re.search(r"USE (\w+)", pin.group(2))
                    boxes = [tuple(map(float, box)) for box in
                             re.findall(r"RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", pin.group(2))]
                    pins[pin.group(1)] = (use.group(1) if use else "SIGNAL", boxes)
            macros.setdefault(name, {"width": float(size.group(1)), "height": float(size.group(2)),
                                     "class": kind.group(1), "pins": pins})
    return macros


def sections(text):
    """Named sections of a DEF file as lists of statements, each a token list"""
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS|VIAS) \d+ ;\n(.*?)^END \1",
                             text, re.S | re.M):
        body = re.sub(r"#.*", "", match.group(2))
        found[match.group(1)] = [statement.split() for statement in body.split(";") if statement.strip()]
    return found


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"DEF {path}: {error}")
    design = {}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise Unreadable(f"DEF {path}: no UNITS or rectangular DIEAREA")
    scale = float(units.group(1))
    design["die"] = [int(value) / scale for value in die.groups()]

    # Rows give the core
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M)
    if not rows:
        raise Unreadable(f"DEF {path}: no ROW statements")
    design["rows"] = [(int(x) / scale, int(y) / scale, int(count) * int(step) / scale)
                      for x, y, count, _, step, _ in rows]
    found = sections(text)
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        if name not in found:
            raise Unreadable(f"DEF {path}: no {name} section")

    # Components: name, master, place and orientation
    components = {}
    for statement in found["COMPONENTS"]:
        if len(statement) < 3 or statement[0] != "-":
            raise Unreadable(f"DEF {path}: component statement {' '.join(statement[:4])}")
        name, master = statement[1], statement[2]
        place = None
        for status in ("PLACED", "FIXED", "COVER"):
            if status in statement:
                at = statement.index(status)
                place = (int(statement[at + 2]) / scale, int(statement[at + 3]) / scale, statement[at + 5])
        components[name] = {"master": master, "place": place}
    design["components"] = components

    # Pins: net, use, layer boxes and placement
    pins = {}
    for statement in found["PINS"]:
        name = statement[1]
        use = statement[statement.index("USE") + 1] if "USE" in statement else "SIGNAL"
        layers = []
        for at, token in enumerate(statement):
            if token == "LAYER":
                layers.append((statement[at + 1], [int(statement[at + k]) / scale for k in (3, 4, 7, 8)]))
        place = None
        for status in ("PLACED", "FIXED", "COVER"):
            if status in statement:
                at = statement.index(status)
                place = (int(statement[at + 2]) / scale, int(statement[at + 3]) / scale, statement[at + 5])
        pins[name] = {"use": use, "special": "SPECIAL" in statement, "layers": layers, "place": place}
    design["pins"] = pins

    # Placement blockages
    blockages = []
    for statement in found.get("BLOCKAGES", []):
        if statement[:2] == ["-", "PLACEMENT"] and "RECT" in statement:
            at = statement.index("RECT")
            box = [int(statement[at + k]) / scale for k in (2, 3, 6, 7)]
            blockages.append({"box": box, "soft": "SOFT" in statement})
    design["blockages"] = blockages

    # Net connections
    nets = {}
    for statement in found["NETS"]:
        name = statement[1]
        connections = []
        at = 2
        while at < len(statement) and statement[at] == "(":
            connections.append((statement[at + 1], statement[at + 2]))
            at += 4
        nets[name] = connections
    design["nets"] = nets

    # Layers used by wires, vias and pins
    layers = set()
    for name in ("SPECIALNETS", "NETS", "PINS", "VIAS"):
        for statement in found.get(name, []):
            for token in statement:
                if re.fullmatch(r"M\d+|V\d+|Pad", token):
                    layers.add(token)
                via = re.fullmatch(r"VIA(\d)(\d)\w*", token)
                if via:
                    layers.update({f"M{via.group(1)}", f"M{via.group(2)}"})
    design["layers"] = layers
    return design


def plain(name):
    return name.replace("\\", "")


class Check:
    def __init__(self):
        self.misses = 0

    def report(self, passed, text):
        print(f"  {'pass' if passed else 'MISS'}  {text}")
        if not passed:
            self.misses += 1


def centre_in(box, area):
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    return area[0] <= x <= area[2] and area[1] <= y <= area[3]


def transform(box, orientation, width, height, origin):
    """A master's box moved to an instance with the given DEF orientation"""
    x0, y0, x1, y1 = box
    if orientation == "N":
        moved = (x0, y0, x1, y1)
    elif orientation == "FN":
        moved = (width - x1, y0, width - x0, y1)
    elif orientation == "S":
        moved = (width - x1, height - y1, width - x0, height - y0)
    elif orientation == "FS":
        moved = (x0, height - y1, x1, height - y0)
    else:
        raise Unreadable(f"orientation {orientation} of a macro is not handled")
    return (moved[0] + origin[0], moved[1] + origin[1], moved[2] + origin[0], moved[3] + origin[1])


def keepout_gaps(design, macros, area):
    """Stretches of rows in an area that neither a tap nor a placement blockage covers"""
    row_height = min(macro["height"] for macro in macros.values() if macro["class"] == "CORE")
    taps = {}
    for component in design["components"].values():
        master = macros[component["master"]]
        if component["place"] and component["master"].startswith("TAPCELL"):
            x, y, _ = component["place"]
            taps.setdefault(round(y, 3), []).append((x, x + master["width"]))
    gaps = []
    for x, y, length in design["rows"]:
        if not (area[1] <= y and y + row_height <= area[3] + 0.001):
            continue
        start, end = max(x, area[0]), min(x + length, area[2])
        if end <= start:
            continue
        covers = list(taps.get(round(y, 3), []))
        for blockage in design["blockages"]:
            x0, y0, x1, y1 = blockage["box"]
            if y0 <= y + 0.001 and y1 >= y + row_height - 0.001:
                covers.append((x0, x1))
        at = start
        for left, right in sorted(covers):
            if left > at + 0.001:
                break
            at = max(at, right)
        if at < end - 0.001:
            gaps.append((at, y))
    return gaps


def check_utilization(design, macros, settings, check):
    print("Utilization")
    xs = [row[0] for row in design["rows"]] + [row[0] + row[2] for row in design["rows"]]
    ys = [row[1] for row in design["rows"]]
    row_height = min(macros[master]["height"] for master in macros if macros[master]["class"] == "CORE")
    core = (max(xs) - min(xs)) * (max(ys) + row_height - min(ys))
    area = 0.0
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master is None:
            raise Unreadable(f"component {plain(name)} has the master {component['master']}, which no LEF holds")
        area += master["width"] * master["height"]
    target = float(settings["target_utilization"])
    tolerance = float(settings["utilization_tolerance"])
    share = area / core
    check.report(abs(share - target) <= tolerance,
                 f"utilization {100 * share:.2f}% (cells, taps and macros over a core of {core:.1f} um2), "
                 f"target {100 * target:.0f}% within {100 * tolerance:.1f} points")


def check_srams(design, macros, settings, check):
    print("SRAMs and keep-outs")
    blocks = {name: component for name, component in design["components"].items()
              if macros[component["master"]]["class"] == "BLOCK"}
    order = settings["sram_order"]
    check.report(len(blocks) == len(order), f"{len(blocks)} macros, {len(order)} expected")
    wanted = ORIENTATIONS[settings["sram_orientation"]]
    keepout = float(settings["sram_keepout"])
    last_x = None
    cells_in_keepouts = []
    for wrapper in order:
        found = [name for name in blocks if plain(name).startswith(wrapper + ".")]
        if len(found) != 1:
            check.report(False, f"{wrapper}: {len(found)} macros under this name")
            continue
        name = found[0]
        component = blocks[name]
        master = macros[component["master"]]
        if component["place"] is None:
            check.report(False, f"{wrapper}: not placed")
            continue
        x, y, orientation = component["place"]
        box = (x, y, x + master["width"], y + master["height"])
        check.report(orientation == wanted, f"{wrapper}: orientation {orientation}, {wanted} expected")
        check.report(last_x is None or x > last_x, f"{wrapper}: at x {x:.3f}, east of the one before")
        last_x = x
        signal = [transform(pin_box, orientation, master["width"], master["height"], (x, y))
                  for use, boxes in master["pins"].values() if use == "SIGNAL" for pin_box in boxes]
        facing = all(abs(pin_box[2] - box[2]) < 0.05 for pin_box in signal)
        check.report(bool(signal) and facing, f"{wrapper}: {len(signal)} signal pin shapes on its east edge")
        area = (box[2], box[1], box[2] + keepout, box[3])
        uncovered = keepout_gaps(design, macros, area)
        rows = [row for row in design["rows"] if box[1] <= row[1] < box[3] and row[0] < area[2]
                and row[0] + row[2] > area[0]]
        check.report(bool(rows) and not uncovered,
                     f"{wrapper}: placement keep-out over the free sites of {len(rows)} rows, "
                     f"{keepout} um in front of its pins"
                     + (f"; open at x {uncovered[0][0]:.3f}, y {uncovered[0][1]:.3f}" if uncovered else ""))
        for other, placed in design["components"].items():
            kind = macros[placed["master"]]
            if kind["class"] != "CORE" or placed["place"] is None or BUFFER.match(placed["master"]):
                continue
            cell = (placed["place"][0], placed["place"][1],
                    placed["place"][0] + kind["width"], placed["place"][1] + kind["height"])
            if centre_in(cell, area):
                cells_in_keepouts.append(plain(other))
    logic = [name for name in cells_in_keepouts if not name.startswith(("PHY_", "TAP_"))]
    check.report(not logic, f"{len(logic)} logic cells in the keep-outs (taps and buffers may stand there)"
                 + (f", such as {logic[0]}" if logic else ""))


def check_pins(design, settings, check):
    print("Pins")
    east = design["die"][2]
    layer = settings["pin_layer"]
    signal = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    misplaced = []
    for name, pin in signal.items():
        if pin["place"] is None or len(pin["layers"]) != 1:
            misplaced.append(name)
            continue
        pin_layer, box = pin["layers"][0]
        if pin["place"][2] != "N":
            raise Unreadable(f"pin {name} has the orientation {pin['place'][2]}")
        right = pin["place"][0] + box[2]
        if pin_layer != layer or abs(right - east) > 0.001:
            misplaced.append(name)
    check.report(signal and not misplaced,
                 f"{len(signal) - len(misplaced)} of {len(signal)} signal and clock pins on the east edge on {layer}"
                 + (f"; off: {', '.join(misplaced[:5])}" if misplaced else ""))
    supply = settings["supply_pin_layer"]
    special = {name: pin for name, pin in design["pins"].items() if pin["special"]}
    wrong = [name for name, pin in special.items()
             if not pin["layers"] or any(layer_name != supply for layer_name, _ in pin["layers"])]
    check.report(len(special) >= 2 and not wrong, f"{len(special)} supply pins, all on {supply}")


def check_layers(design, settings, check):
    print("Routing layers")
    low = int(settings["min_routing_layer"][1:])
    high = int(settings["max_routing_layer"][1:])
    check.report(low >= 1 and high == 6, f"flow routes M{low} to M{high}, the specification's M1 to M6")
    above = sorted(layer for layer in design["layers"]
                   if layer == "Pad" or (layer[0] == "M" and int(layer[1:]) > high)
                   or (layer[0] == "V" and int(layer[1:]) >= high))
    check.report(not above, "no wire, via or pin above M6" + (f"; found {', '.join(above)}" if above else ""))


def check_scan(design, settings, check):
    print("Scan chains")
    components = design["components"]
    pins_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance != "PIN":
                pins_of.setdefault(instance, {})[pin] = net
    flops = {name for name, component in components.items() if component["master"].startswith("SDF")}
    chains = int(settings["scan_chains"])
    in_port = settings["scan_in_port"]
    out_port = settings["scan_out_port"]
    not_last = settings["scan_not_last"]
    if isinstance(not_last, str):
        not_last = [not_last]

    def loads(net):
        """Scan inputs and ports that a net reaches through buffers and inverters"""
        found_flops, found_ports, seen, todo = [], [], set(), [net]
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in design["nets"].get(current, []):
                if instance == "PIN":
                    found_ports.append(pin)
                    continue
                master = components[instance]["master"]
                if instance in flops and pin == "SI":
                    found_flops.append(instance)
                elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                    todo.append(pins_of[instance]["Y"])
        return found_flops, found_ports

    covered = {}
    for chain in range(chains):
        start = f"{in_port}[{chain}]"
        end = f"{out_port}[{chain}]"
        net = next((name for name, connections in design["nets"].items() if ("PIN", start) in connections), None)
        if net is None:
            check.report(False, f"chain {chain}: no net on {start}")
            continue
        order = []
        problem = None
        while True:
            next_flops, ports = loads(net)
            if end in ports and not next_flops:
                break
            if len(next_flops) != 1:
                problem = f"after {plain(order[-1]) if order else start} it reaches {len(next_flops)} scan inputs"
                break
            flop = next_flops[0]
            if flop in covered or flop in order:
                problem = f"{plain(flop)} is reached twice"
                break
            order.append(flop)
            net = pins_of[flop].get("QN")
            if net is None:
                problem = f"{plain(flop)} drives nothing"
                break
        for flop in order:
            covered[flop] = chain
        if problem:
            check.report(False, f"chain {chain}: {problem}")
            continue
        last = plain(order[-1]) if order else ""
        ends_badly = any(fnmatch.fnmatchcase(last, pattern) for pattern in not_last)
        check.report(bool(order) and not ends_badly,
                     f"chain {chain}: {start} through {len(order)} flops to {end}, ending on {last}")
    missing = flops - set(covered)
    check.report(not missing, f"{len(covered)} of {len(flops)} scan flops on the chains"
                 + (f"; off: {plain(sorted(missing)[0])}" if missing else ""))

    # Scan enable, through buffers and an even number of inverters
    enable = settings["scan_enable_port"]
    drivers = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                drivers[net] = ("PIN", pin)
            elif pin in ("Y", "QN", "Q", "GCLK", "H", "L"):
                drivers[net] = (instance, pin)
    wrong = []
    for flop in flops:
        net = pins_of.get(flop, {}).get("SE")
        inversions = 0
        while net is not None:
            instance, pin = drivers.get(net, (None, None))
            if instance == "PIN":
                break
            if instance is None or not (BUFFER.match(components[instance]["master"])
                                        or INVERTER.match(components[instance]["master"])):
                net = None
                break
            inversions += bool(INVERTER.match(components[instance]["master"]))
            net = pins_of[instance].get("A")
        if net is None or drivers[net] != ("PIN", enable) or inversions % 2:
            wrong.append(plain(flop))
    check.report(not wrong, f"{len(flops) - len(wrong)} of {len(flops)} scan enables driven by {enable}"
                 + (f"; not: {wrong[0]}" if wrong else ""))


def main():
    parser = argparse.ArgumentParser(description="Hold a placed slice to its floorplan and scan targets")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()
    check = Check()
    try:
        settings = read_settings(args.settings)
        needed = ["target_utilization", "utilization_tolerance", "sram_order", "sram_orientation",
                  "sram_keepout", "pin_layer", "supply_pin_layer", "min_routing_layer", "max_routing_layer",
                  "scan_chains", "scan_in_port", "scan_out_port", "scan_enable_port", "scan_not_last"]
        absent = [name for name in needed if name not in settings]
        if absent:
            raise Unreadable(f"settings {args.settings}: no {', '.join(absent)}")
        print(f"Reading {args.def_file}")
        macros = read_lefs(args.lef)
        design = read_def(args.def_file)
        check_utilization(design, macros, settings, check)
        check_srams(design, macros, settings, check)
        check_pins(design, settings, check)
        check_layers(design, settings, check)
        check_scan(design, settings, check)
    except (Unreadable, KeyError, ValueError, IndexError) as error:
        print(f"check_floorplan: FAIL, cannot read the inputs: {error}")
        return 2
    if check.misses:
        print(f"check_floorplan: FAIL, {check.misses} misses")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
