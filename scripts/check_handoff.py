#!/usr/bin/env python3
"""Check the hand-off views of one level against one another.

The folder holds, for a level NAME: NAME.gds, NAME.v (the routed netlist),
NAME.lef, NAME_ss.lib, NAME_tt.lib, NAME_ff.lib, NAME.spef, NAME_func.sdc and
NAME_shift.sdc. The check reads each and holds them to one another:

- the netlist's top module gives the port bits;
- the LEF macro has exactly these signal pins, VDD and VSS, and an outline;
- each Liberty cell has exactly these pins, and its corner in the library name;
- the SPEF names the design and lists exactly these ports;
- the GDS top cell lies inside the LEF outline and spans it, and holds the
  expected instances of the blocks merged into it;
- each SDC creates a clock on every clock port given.

It writes MANIFEST.txt (file, bytes, SHA-256) and a report, and exits 1 on
any miss, or when a file is missing or can't be read.
"""

import argparse
import hashlib
import os
import re
import sys

CORNERS = ["ss", "tt", "ff"]


class Miss(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise Miss(f"{path}: missing")
    if os.path.getsize(path) == 0:
        raise Miss(f"{path}: empty")
    with open(path, encoding="utf-8", errors="replace") as handle:
        return handle.read()


def expand(name, msb, lsb):
    """Port bits of a declaration with an optional range."""
    if msb is None:
        return {name}
    msb = int(msb)
    lsb = int(lsb)
    low, high = min(msb, lsb), max(msb, lsb)
    return {f"{name}[{b}]" for b in range(low, high + 1)}


def netlist_ports(path, top):
    text = read_text(path)
    match = re.search(rf"^module\s+{re.escape(top)}\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise Miss(f"{path}: no module {top}")
    body = match.group(1)
    ports = {}
    declared = re.findall(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([\\\w$\[\].]+)\s*;",
                          body, re.M)
    if not declared:
        raise Miss(f"{path}: module {top} declares no port")
    for direction, msb, lsb, name in declared:
        for bit in expand(name, msb or None, lsb or None):
            ports[bit] = direction
    return ports


def lef_view(path, top):
    text = read_text(path)
    match = re.search(rf"^MACRO\s+{re.escape(top)}\s*$(.*?)^END\s+{re.escape(top)}\s*$", text, re.S | re.M)
    if not match:
        raise Miss(f"{path}: no MACRO {top}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise Miss(f"{path}: MACRO {top} has no SIZE")
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        use = re.search(r"^\s*USE\s+(\w+)\s*;", pin_body, re.M)
        pins[pin] = use.group(1) if use else "SIGNAL"
    if not pins:
        raise Miss(f"{path}: MACRO {top} has no PIN")
    return (float(size.group(1)), float(size.group(2))), pins


def liberty_view(path, top):
    text = read_text(path)
    library = re.search(r"^library\s*\(\s*\"?([\w]+)\"?\s*\)", text, re.M)
    if not library:
        raise Miss(f"{path}: no library group")
    cell = re.search(rf"^\s*cell\s*\(\s*\"?{re.escape(top)}\"?\s*\)", text, re.M)
    if not cell:
        raise Miss(f"{path}: no cell {top}")
    cell_text = text[cell.end():]
    pins = set(re.findall(r"^\s*pin\s*\(\s*\"?([^\")\s]+)\"?\s*\)", cell_text, re.M))
    pg_pins = set(re.findall(r"^\s*pg_pin\s*\(\s*\"?([^\")\s]+)\"?\s*\)", cell_text, re.M))
    if not pins:
        raise Miss(f"{path}: cell {top} has no pin")
    return library.group(1), pins, pg_pins


def spef_view(path):
    text = read_text(path)
    design = re.search(r"^\*DESIGN\s+\"?([^\"\s]+)\"?", text, re.M)
    if not design:
        raise Miss(f"{path}: no *DESIGN line")
    names = {}
    name_map = re.search(r"^\*NAME_MAP\s*$(.*?)^\*(?:PORTS|D_NET|POWER_NETS|GROUND_NETS)", text, re.S | re.M)
    if name_map:
        for index, name in re.findall(r"^(\*\d+)\s+(\S+)\s*$", name_map.group(1), re.M):
            names[index] = name.replace("\\", "")
    ports_section = re.search(r"^\*PORTS\s*$(.*?)^\*(?:D_NET|POWER_NETS|GROUND_NETS)", text, re.S | re.M)
    if not ports_section:
        raise Miss(f"{path}: no *PORTS section")
    ports = set()
    for token in re.findall(r"^(\S+)\s+[IOB]\b", ports_section.group(1), re.M):
        ports.add(names.get(token, token).replace("\\", ""))
    nets = len(re.findall(r"^\*D_NET\s", text, re.M))
    if nets == 0:
        raise Miss(f"{path}: no *D_NET")
    return design.group(1), ports, nets


def gds_view(path, top, blocks):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Miss(f"{path}: missing or empty")
    try:
        import klayout.db as kdb
    except ImportError as error:
        raise Miss(f"{path}: cannot read GDS, the klayout module is not found ({error})")
    layout = kdb.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        raise Miss(f"{path}: no cell {top}")
    box = cell.dbbox()
    counts = {}
    for name in blocks:
        block = layout.cell(name)
        counts[name] = 0 if block is None else sum(1 for _ in cell.each_inst() if _.cell.name == name)
    tops = [c.name for c in layout.top_cells()]
    return box, counts, tops


def sdc_clocks(path):
    text = read_text(path)
    clocks = set()
    for line in text.splitlines():
        if line.strip().startswith("create_clock"):
            port = re.search(r"get_ports\s+\{?\s*(\w+)", line)
            if port:
                clocks.add(port.group(1))
    return clocks


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def compare(what, expected, found, misses):
    missing = sorted(expected - found)
    extra = sorted(found - expected)
    if missing or extra:
        misses.append(f"{what}: {len(missing)} port bits missing ({', '.join(missing[:5])}), "
                      f"{len(extra)} not in the netlist ({', '.join(extra[:5])})")
        return "FAIL"
    return "PASS"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, help="the level's top module")
    parser.add_argument("--dir", required=True, help="the hand-off folder of that level")
    parser.add_argument("--clock", action="append", default=[], help="a clock port that each SDC must create")
    parser.add_argument("--block", action="append", default=[],
                        help="NAME=COUNT: instances of a merged block in the GDS top cell")
    parser.add_argument("--report", help="write the report here as well")
    args = parser.parse_args()

    top = args.level
    folder = args.dir
    lines = [f"hand-off check of {top} in {folder}"]
    misses = []
    files = [f"{top}.gds", f"{top}.v", f"{top}.lef"] + [f"{top}_{c}.lib" for c in CORNERS] + \
        [f"{top}.spef", f"{top}_func.sdc", f"{top}_shift.sdc"]
    blocks = {}
    for entry in args.block:
        name, _, count = entry.partition("=")
        blocks[name] = int(count)

    def step(name, action):
        try:
            result = action()
            lines.append(f"{result[0]:4}  {name}: {result[1]}")
        except Miss as miss:
            misses.append(str(miss))
            lines.append(f"FAIL  {name}: {miss}")
        except Exception as error:  # a file that can't be parsed fails the check
            misses.append(f"{name}: {type(error).__name__}: {error}")
            lines.append(f"FAIL  {name}: cannot run ({type(error).__name__}: {error})")

    state = {}

    def do_netlist():
        state["ports"] = netlist_ports(os.path.join(folder, f"{top}.v"), top)
        inputs = sum(1 for d in state["ports"].values() if d == "input")
        return "PASS", f"{len(state['ports'])} port bits ({inputs} in, {len(state['ports']) - inputs} out)"

    step("netlist", do_netlist)
    ports = set(state.get("ports", {}))
    if not ports:
        misses.append("no port bits from the netlist, so nothing else can be compared")

    def do_lef():
        size, pins = lef_view(os.path.join(folder, f"{top}.lef"), top)
        state["size"] = size
        signal = {p for p, use in pins.items() if use not in ("POWER", "GROUND")}
        supply = {p for p, use in pins.items() if use in ("POWER", "GROUND")}
        result = compare("LEF signal pins", ports, signal, misses)
        if supply != {"VDD", "VSS"}:
            misses.append(f"LEF supply pins are {sorted(supply)}, not VDD and VSS")
            result = "FAIL"
        return result, f"outline {size[0]:.3f} x {size[1]:.3f} um, {len(signal)} signal pins, supplies {sorted(supply)}"

    step("lef", do_lef)

    for corner in CORNERS:
        def do_lib(corner=corner):
            library, pins, pg_pins = liberty_view(os.path.join(folder, f"{top}_{corner}.lib"), top)
            result = compare(f"Liberty {corner} pins", ports, pins, misses)
            if not library.endswith(f"_{corner}"):
                misses.append(f"Liberty {corner}: library {library} does not name the corner")
                result = "FAIL"
            return result, f"library {library}, {len(pins)} pins, supplies {sorted(pg_pins)}"

        step(f"lib {corner}", do_lib)

    def do_spef():
        design, spef_ports, nets = spef_view(os.path.join(folder, f"{top}.spef"))
        result = compare("SPEF ports", ports, spef_ports, misses)
        if design != top:
            misses.append(f"SPEF: design {design}, not {top}")
            result = "FAIL"
        return result, f"design {design}, {len(spef_ports)} ports, {nets} nets"

    step("spef", do_spef)

    def do_gds():
        box, counts, tops = gds_view(os.path.join(folder, f"{top}.gds"), top, blocks)
        result = "PASS"
        size = state.get("size")
        if size is None:
            misses.append("GDS: no LEF outline to hold it to")
            result = "FAIL"
        else:
            inside = box.left >= -0.001 and box.bottom >= -0.001 and \
                box.right <= size[0] + 0.001 and box.top <= size[1] + 0.001
            spans = box.width() >= 0.99 * size[0] and box.height() >= 0.99 * size[1]
            if not (inside and spans):
                misses.append(f"GDS: top cell spans {box}, the LEF outline is 0,0 to {size[0]},{size[1]}")
                result = "FAIL"
        if tops != [top]:
            misses.append(f"GDS: top cells {tops}, not {top} alone")
            result = "FAIL"
        for name, count in blocks.items():
            if counts.get(name) != count:
                misses.append(f"GDS: {counts.get(name)} instances of {name}, not {count}")
                result = "FAIL"
        merged = ", ".join(f"{counts[n]} x {n}" for n in blocks) or "no merged block asked for"
        return result, f"top cell {top} spans {box.left:.3f},{box.bottom:.3f} to {box.right:.3f},{box.top:.3f}; {merged}"

    step("gds", do_gds)

    for mode in ["func", "shift"]:
        def do_sdc(mode=mode):
            clocks = sdc_clocks(os.path.join(folder, f"{top}_{mode}.sdc"))
            missing = sorted(set(args.clock) - clocks)
            if missing or not args.clock:
                misses.append(f"SDC {mode}: no create_clock on {', '.join(missing) or 'any given clock'}")
                return "FAIL", f"clocks on {sorted(clocks)}"
            return "PASS", f"clocks on {sorted(clocks)}"

        step(f"sdc {mode}", do_sdc)

    manifest = []
    for name in files:
        path = os.path.join(folder, name)
        if os.path.isfile(path):
            manifest.append(f"{sha256(path)}  {os.path.getsize(path):>11}  {name}")
        else:
            manifest.append(f"{'missing':64}  {'-':>11}  {name}")
    with open(os.path.join(folder, "MANIFEST.txt"), "w") as handle:
        handle.write(f"# Hand-off views of {top}, written by scripts/check_handoff.py: SHA-256, bytes, file\n")
        handle.write("\n".join(manifest) + "\n")

    verdict = "FAIL" if misses else "PASS"
    lines.append(f"handoff {top}: {verdict}" + (f", {len(misses)} misses" if misses else ""))
    lines.extend(f"  miss: {m}" for m in misses)
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
