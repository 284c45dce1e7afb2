#!/usr/bin/env python3
"""Check the hand-off views of one level against one another"""

import argparse
import csv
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


def lef_shapes(path, top):
    """Rectangles of each pin of the LEF macro by layer, and every layer that the macro names"""
    text = read_text(path)
    match = re.search(rf"^MACRO\s+{re.escape(top)}\s*$(.*?)^END\s+{re.escape(top)}\s*$", text, re.S | re.M)
    if not match:
        raise Miss(f"{path}: no MACRO {top}")
    body = match.group(1)
    shapes = {}
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        layer = None
        for line in pin_body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                values = [float(word) for word in words[-4:]]
                shapes.setdefault(pin, []).append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                                           max(values[0], values[2]), max(values[1], values[3]))))
    layers = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M))
    return shapes, layers


def read_csv(path, header):
    """Rows of a CSV file after its comment lines, which must open with the given header"""
    text = read_text(path)
    rows = list(csv.reader(line for line in text.splitlines() if not line.startswith("#")))
    if not rows or rows[0] != header:
        raise Miss(f"{path}: header {','.join(rows[0]) if rows else 'none'}, not {','.join(header)}")
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(header):
            raise Miss(f"{path}: row {number} has {len(row)} fields, not {len(header)}: {','.join(row)[:80]}")
    return rows[1:]


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Miss(f"{where}: {text} is no number")


BUDGET_COPIES = [f"u_slice{index}" for index in range(8)]
BUDGET_HEADER = ["port", "direction", "interface", "outside_max_ps", "outside_min_ps", "inside_ps"] + \
    [f"setup_{copy}" for copy in BUDGET_COPIES] + [f"hold_{copy}" for copy in BUDGET_COPIES]
PIN_HEADER = ["port", "direction", "edge", "layer", "x_um", "y_um", "xlo_um", "ylo_um", "xhi_um", "yhi_um"]
BUMP_HEADER = ["pad", "net", "layer", "x_um", "y_um", "width_um", "height_um", "straps", "feed_points"]

# Classes of the flat timing report, each with setup at SS and hold at FF in both modes
FLAT_CLASSES = ["inside_slice", "slice_to_spine", "spine_to_slice", "spine", "top_inputs", "top_outputs",
                "pass_input", "pass_middle", "pass_output"]
FLAT_PICKS = [(mode, check, corner) for mode in ("func", "shift") for check, corner in (("setup", "SS"),
                                                                                      ("hold", "FF"))]


def check_budgets(folder, slice_folder, slice_clocks, misses):
    """The slice port budget table against the slice's netlist and LEF, its text form and, in
    another level's folder, the slice folder's own copy"""
    table = os.path.join(folder, "avc_slice_budgets.csv")
    rows = read_csv(table, BUDGET_HEADER)
    ports = netlist_ports(os.path.join(slice_folder, "avc_slice.v"), "avc_slice")
    _, lef_pins = lef_view(os.path.join(slice_folder, "avc_slice.lef"), "avc_slice")
    lef_signal = {pin for pin, use in lef_pins.items() if use not in ("POWER", "GROUND")}
    listed = {row[0]: row for row in rows}
    result = compare("budget table against the slice netlist", set(ports), set(listed), misses)
    if compare("budget table against the slice LEF", lef_signal, set(listed), misses) == "FAIL":
        result = "FAIL"
    if len(listed) != len(rows):
        misses.append(f"budget table: {len(rows) - len(listed)} ports listed twice")
        result = "FAIL"

    # Budgets and slack of every port
    negative = []
    unknown = []
    constant = set()
    wrong_direction = []
    for port, row in listed.items():
        if port in ports and ports[port] != row[1]:
            wrong_direction.append(port)
        clock = port in slice_clocks
        for cell in row[3:6]:
            if not (clock and cell == "-"):
                number(cell, f"budget table, {port}")
        for cell in row[6:]:
            if cell == "clock" and clock or cell == "constant" and not clock:
                if cell == "constant":
                    constant.add(port)
                continue
            try:
                value = float(cell)
            except ValueError:
                unknown.append(f"{port} {cell}")
                continue
            if value < 0:
                negative.append((value, port))
    if wrong_direction:
        misses.append(f"budget table: {len(wrong_direction)} ports with another direction than the netlist's "
                      f"({', '.join(sorted(wrong_direction)[:5])})")
        result = "FAIL"
    if unknown:
        misses.append(f"budget table: {len(unknown)} slack cells that are no number ({', '.join(unknown[:5])})")
        result = "FAIL"
    if negative:
        misses.append(f"budget table: {len(negative)} negative slack cells, worst {min(negative)[0]:.1f} ps at "
                      f"{min(negative)[1]}")
        result = "FAIL"

    # The text form holds the same figures
    text = read_text(os.path.join(folder, "avc_slice_budgets.txt"))
    shown = {}
    for line in text.splitlines():
        words = line.split()
        if words and words[0] in listed:
            shown[words[0]] = words
    differing = [port for port, row in listed.items()
                 if shown.get(port) != [port, "in" if row[1] == "input" else "out"] + row[3:]]
    if differing:
        misses.append(f"budget text table: {len(differing)} ports missing or not as in the CSV "
                      f"({', '.join(sorted(differing)[:5])})")
        result = "FAIL"

    # A copy in another folder is the slice folder's
    if os.path.abspath(folder) != os.path.abspath(slice_folder):
        for name in ("avc_slice_budgets.csv", "avc_slice_budgets.txt"):
            if sha256(os.path.join(folder, name)) != sha256(os.path.join(slice_folder, name)):
                misses.append(f"budget table: {name} differs from the copy in {slice_folder}")
                result = "FAIL"
    worst = {}
    for port, row in listed.items():
        for check, cells in (("setup", row[6:14]), ("hold", row[14:22])):
            for cell in cells:
                try:
                    worst[check] = min(worst.get(check, float(cell)), float(cell))
                except ValueError:
                    pass
    return result, (f"{len(listed)} ports, 8 placements, worst setup {worst.get('setup', float('nan')):.1f} ps "
                    f"and hold {worst.get('hold', float('nan')):.1f} ps, held constant: "
                    f"{', '.join(sorted(constant)) or 'none'}")


def check_pins(folder, top, ports, size, misses):
    """The pin plan against the netlist's ports and the LEF's outline, layers and pin shapes"""
    rows = read_csv(os.path.join(folder, f"{top}_pins.csv"), PIN_HEADER)
    shapes, layers = lef_shapes(os.path.join(folder, f"{top}.lef"), top)
    result = compare("pin plan against the netlist", set(ports), {row[0] for row in rows}, misses)
    tolerance = 0.002
    outside = []
    off_edge = []
    off_lef = []
    wrong_direction = []
    unknown_layers = set()
    for row in rows:
        port, direction, edge, layer = row[:4]
        x, y, xlo, ylo, xhi, yhi = [number(cell, f"pin plan, {port}") for cell in row[4:]]
        if port in ports and ports[port] != direction:
            wrong_direction.append(port)
        if layer not in layers:
            unknown_layers.add(layer)
        if not (-tolerance <= xlo < xhi <= size[0] + tolerance and -tolerance <= ylo < yhi <= size[1] + tolerance
                and xlo <= x <= xhi and ylo <= y <= yhi):
            outside.append(port)
        touches = {"N": yhi >= size[1] - tolerance, "E": xhi >= size[0] - tolerance,
                   "S": ylo <= tolerance, "W": xlo <= tolerance}
        if not touches.get(edge) or sum(touches.values()) != 1:
            off_edge.append(f"{port} {edge}")
        if not any(shape_layer == layer and box[0] - tolerance <= x <= box[2] + tolerance
                   and box[1] - tolerance <= y <= box[3] + tolerance for shape_layer, box in shapes.get(port, [])):
            off_lef.append(port)
    for found, text in ((outside, "outside the outline"), (off_edge, "not on the one edge named"),
                        (off_lef, "not on a shape of their LEF pin on that layer"),
                        (wrong_direction, "with another direction than the netlist's")):
        if found:
            misses.append(f"pin plan: {len(found)} pins {text} ({', '.join(sorted(found)[:5])})")
            result = "FAIL"
    if unknown_layers:
        misses.append(f"pin plan: layers {', '.join(sorted(unknown_layers))} are not in the LEF")
        result = "FAIL"
    edges = {}
    for row in rows:
        edges[(row[2], row[3])] = edges.get((row[2], row[3]), 0) + 1
    return result, f"{len(rows)} pins: " + ", ".join(f"{edge} {layer} {count}"
                                                       for (edge, layer), count in sorted(edges.items()))


def check_bumps(folder, top, size, misses):
    """The bump pads inside the outline, each on the LEF supply pin shapes of its net and fed"""
    rows = read_csv(os.path.join(folder, f"{top}_bumps.csv"), BUMP_HEADER)
    shapes, layers = lef_shapes(os.path.join(folder, f"{top}.lef"), top)
    result = "PASS"
    counts = {}
    faults = []
    for row in rows:
        pad, net, layer = row[:3]
        x, y, width, height = [number(cell, f"bump table, {pad}") for cell in row[3:7]]
        straps, feeds = int(number(row[7], pad)), int(number(row[8], pad))
        counts[net] = counts.get(net, 0) + 1
        box = (x - width / 2, y - height / 2, x + width / 2, y + height / 2)
        covered = sum(1 for shape_layer, shape in shapes.get(net, []) if shape_layer == layer
                      and box[0] - 0.002 <= shape[0] and shape[2] <= box[2] + 0.002
                      and box[1] - 0.002 <= shape[1] and shape[3] <= box[3] + 0.002)
        if layer not in layers:
            faults.append(f"{pad} on {layer}, which is not in the LEF")
        elif not (0 <= box[0] and box[2] <= size[0] and 0 <= box[1] and box[3] <= size[1]):
            faults.append(f"{pad} outside the outline")
        elif covered != straps or straps == 0:
            faults.append(f"{pad} holds {covered} LEF {net} shapes, not {straps}")
        elif feeds == 0:
            faults.append(f"{pad} has no feed point")
    if faults:
        misses.append(f"bump table: {len(faults)} faulty pads ({'; '.join(faults[:3])})")
        result = "FAIL"
    if set(counts) != {"VDD", "VSS"}:
        misses.append(f"bump table: pads of {', '.join(sorted(counts)) or 'no net'}, not of VDD and VSS")
        result = "FAIL"
    return result, ", ".join(f"{net} {count} pads" for net, count in sorted(counts.items()))


def table_section(text, title, path):
    """Rows of a section of a text report: the lines after its title and header up to a blank line"""
    lines = text.splitlines()
    if title not in lines:
        raise Miss(f"{path}: no section '{title}'")
    start = lines.index(title) + 2
    section = []
    for line in lines[start:]:
        if not line.strip():
            break
        section.append(line)
    return section


def check_flat_timing(folder, top, ports, clocks, misses):
    """Every class in both modes with its worst path in full, the pass-through at two cycles and
    the skew of every clock"""
    path = os.path.join(folder, f"{top}_flat_timing.txt")
    text = read_text(path)
    result = "PASS"
    slacks = {}
    for line in table_section(text, "Worst path of each class", path):
        match = re.fullmatch(r"(\w+)\s+(setup|hold)\s+(SS|FF)\s+(\w+)\s+(-?\d+\.\d|none)\s+(\S+)\s+(.+)", line)
        if not match:
            raise Miss(f"{path}: unparsed line: {line[:80]}")
        mode, check, corner, name, value = match.groups()[:5]
        slacks[(mode, check, corner, name)] = None if value == "none" else float(value)
    absent = [f"{mode} {check} {name}" for mode, check, corner in FLAT_PICKS for name in FLAT_CLASSES
              if slacks.get((mode, check, corner, name)) is None]
    if absent:
        misses.append(f"flat timing: {len(absent)} classes without a path ({', '.join(absent[:5])})")
        result = "FAIL"
    negative = [f"{' '.join(key)} {value:.1f}" for key, value in slacks.items() if value is not None and value < 0]
    if negative:
        misses.append(f"flat timing: {len(negative)} classes with negative slack ({', '.join(negative[:5])})")
        result = "FAIL"

    # The pass-through latency in each mode, over every bit of the bus
    width = sum(1 for port in ports if port.startswith("pass_in["))
    latency = {}
    for line in table_section(text, "Pass-through latency, registers from pass_in to pass_out of each bit", path):
        match = re.fullmatch(r"(\w+)\s+(SS|FF)\s+(\d+)\s+(\d+)\s+(\d+)\s+(2|not 2)", line)
        if not match:
            raise Miss(f"{path}: unparsed line: {line[:80]}")
        mode, corner, bits, two, _, cycles = match.groups()
        latency[(mode, corner)] = (int(bits), int(two), cycles)
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            bits, two, cycles = latency.get((mode, corner), (0, 0, "none"))
            if width == 0 or bits != width or two != width or cycles != "2":
                misses.append(f"flat timing: pass-through in {mode} at {corner}: {two} of {bits} bits at two "
                              f"registers, latency {cycles} cycles, the netlist has {width} bits")
                result = "FAIL"

    # Each class's worst path in full, with the same slack
    path = os.path.join(folder, f"{top}_flat_timing_paths.txt")
    blocks = {}
    for block in read_text(path).split("\n==== ")[1:]:
        title, _, body = block.partition("\n")
        found = [float(value) for value in re.findall(r"^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", body, re.M)]
        blocks[tuple(title.split(", "))] = min(found) if found else None
    unmatched = []
    for mode, check, corner in FLAT_PICKS:
        for name in FLAT_CLASSES:
            full = blocks.get((mode, corner, name, check))
            table = slacks.get((mode, check, corner, name))
            if full is None or table is None or abs(full - table) > 0.11:
                unmatched.append(f"{mode} {check} {name}")
    if unmatched:
        misses.append(f"flat timing paths: {len(unmatched)} classes without a full path of the table's slack "
                      f"({', '.join(unmatched[:5])})")
        result = "FAIL"

    # The skew of each clock at both corners
    path = os.path.join(folder, f"{top}_clock_skew.txt")
    skews = {}
    for line in table_section(read_text(path), "Skew by clock", path):
        match = re.fullmatch(r"(\w+)\s+(SS|FF)\s+(\w+)\s+(-?\d+\.\d)\s+(\d+)\s+(\d+)\s+.+", line)
        if not match:
            raise Miss(f"{path}: unparsed line: {line[:80]}")
        mode, corner, clock, skew, limit, _ = match.groups()
        skews[(corner, clock)] = (float(skew), float(limit))
    for corner in ("SS", "FF"):
        for clock in clocks:
            skew, limit = skews.get((corner, clock), (None, None))
            if skew is None or skew > limit:
                misses.append(f"clock skew: {clock} at {corner}: {'no figure' if skew is None else skew} "
                              f"against {limit} ps")
                result = "FAIL"
    worst = {check: min((value for (_, c, _, _), value in slacks.items() if c == check and value is not None),
                        default=float("nan")) for check in ("setup", "hold")}
    return result, (f"{len(slacks)} class rows, worst setup {worst['setup']:.1f} ps and hold {worst['hold']:.1f} ps, "
                    f"pass-through {width} bits; skew " + ", ".join(
                        f"{clock} {skews[(corner, clock)][0]:.1f} at {corner}" for corner, clock in sorted(skews)))


def read_manifest(folder):
    """{file: (SHA-256, bytes)} of the folder's MANIFEST.txt"""
    path = os.path.join(folder, "MANIFEST.txt")
    entries = {}
    for line in read_text(path).splitlines():
        if line.startswith("#"):
            continue
        match = re.fullmatch(r"([0-9a-f]{64})\s+(\d+)\s+(\S+)", line)
        if not match:
            raise Miss(f"{path}: unparsed line: {line[:80]}")
        entries[match.group(3)] = (match.group(1), int(match.group(2)))
    return entries


def check_manifest(folder, misses):
    """Every file of the folder in the MANIFEST with its size and hash, and no other"""
    entries = read_manifest(folder)
    present = sorted(name for name in os.listdir(folder)
                     if name != "MANIFEST.txt" and os.path.isfile(os.path.join(folder, name)))
    faults = []
    for name in present:
        path = os.path.join(folder, name)
        if name not in entries:
            faults.append(f"{name} not listed")
        elif entries[name] != (sha256(path), os.path.getsize(path)):
            faults.append(f"{name} not of its listed size and hash")
    faults += [f"{name} listed but absent" for name in sorted(set(entries) - set(present))]
    if faults:
        misses.append(f"MANIFEST: {len(faults)} faults ({'; '.join(faults[:3])})")
        return "FAIL", f"{len(entries)} files listed, {len(present)} present"
    return "PASS", f"{len(entries)} files listed, each of its size and hash"


def write_manifest(folder, top):
    names = sorted(name for name in os.listdir(folder)
                   if name != "MANIFEST.txt" and os.path.isfile(os.path.join(folder, name)))
    with open(os.path.join(folder, "MANIFEST.txt"), "w") as handle:
        handle.write(f"# Hand-off files of {top}, written by scripts/check_handoff.py after every other file: "
                     f"SHA-256, bytes, file\n")
        for name in names:
            path = os.path.join(folder, name)
            handle.write(f"{sha256(path)}  {os.path.getsize(path):>11}  {name}\n")
    return names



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
    parser.add_argument("--budgets", action="store_true", help="check the slice port budget table")
    parser.add_argument("--slice-dir", help="the slice's hand-off folder, by default --dir")
    parser.add_argument("--slice-clock", action="append", default=[], help="a clock port of the slice (clk)")
    parser.add_argument("--pins", action="store_true", help="check the pin plan")
    parser.add_argument("--bumps", action="store_true", help="check the bump pads")
    parser.add_argument("--flat-timing", action="store_true", help="check the flat timing and skew reports")
    parser.add_argument("--resolved-sdc", action="store_true", help="fail on an SDC that sources a file")
    parser.add_argument("--write-manifest", action="store_true",
                        help="write MANIFEST.txt after every other file, rather than check the one there")
    parser.add_argument("--report", help="write the report here as well")
    args = parser.parse_args()

    top = args.level
    folder = args.dir
    lines = [f"hand-off check of {top} in {folder}"]
    misses = []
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
            path = os.path.join(folder, f"{top}_{mode}.sdc")
            clocks = sdc_clocks(path)
            missing = sorted(set(args.clock) - clocks)
            if missing or not args.clock:
                misses.append(f"SDC {mode}: no create_clock on {', '.join(missing) or 'any given clock'}")
                return "FAIL", f"clocks on {sorted(clocks)}"
            sourced = re.findall(r"^\s*source\s+(\S+)", read_text(path), re.M)
            if args.resolved_sdc and sourced:
                misses.append(f"SDC {mode}: sources {', '.join(sourced)}, and a resolved SDC sources nothing")
                return "FAIL", f"clocks on {sorted(clocks)}, sources {', '.join(sourced)}"
            return "PASS", f"clocks on {sorted(clocks)}" + (", sources nothing" if args.resolved_sdc else "")

        step(f"sdc {mode}", do_sdc)

    netlist = state.get("ports", {})
    size = state.get("size")
    if args.budgets:
        step("budget table", lambda: check_budgets(folder, args.slice_dir or folder, args.slice_clock or ["clk"],
                                                   misses))
    if args.pins:
        def do_pins():
            if size is None:
                raise Miss("pin plan: no LEF outline to hold it to")
            return check_pins(folder, top, netlist, size, misses)

        step("pin plan", do_pins)
    if args.bumps:
        def do_bumps():
            if size is None:
                raise Miss("bump table: no LEF outline to hold it to")
            return check_bumps(folder, top, size, misses)

        step("bump table", do_bumps)
    if args.flat_timing:
        step("flat timing", lambda: check_flat_timing(folder, top, netlist, args.clock, misses))

    # The MANIFEST is written last, so the report can only say so; the same run reads it back
    if args.write_manifest:
        lines.append("note  manifest: MANIFEST.txt is written after this report and lists every other file")
    else:
        step("manifest", lambda: check_manifest(folder, misses))

    verdict = "FAIL" if misses else "PASS"
    lines.append(f"handoff {top}: {verdict}" + (f", {len(misses)} misses" if misses else ""))
    lines.extend(f"  miss: {m}" for m in misses)
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    if args.write_manifest:
        names = write_manifest(folder, top)
        read_back = []
        try:
            result, detail = check_manifest(folder, read_back)
        except Miss as miss:
            read_back.append(str(miss))
        for miss in read_back:
            print(f"  miss: {miss}")
        print(f"handoff {top}: MANIFEST.txt lists {len(names)} files"
              + (", and does not read back" if read_back else ", read back"))
        if read_back:
            return 1
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
