#!/usr/bin/env python3
"""Pin plan from a routed DEF"""

import argparse
import csv
import os
import re
import sys
import tomllib

EDGES = ["N", "E", "S", "W"]

# Pin shape in the pin's own frame to the die's frame, by DEF orientation
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class Unparsed(Exception):
    """A DEF or bump file that the script cannot read"""


def read_def(path):
    """Design name, database units per um, die box and the statements of the PINS section"""
    try:
        with open(path) as channel:
            text = channel.read()
    except OSError as error:
        raise Unparsed(f"{path}: {error.strerror}")
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    pins = re.search(r"^PINS\s+(\d+)\s*;\s*$(.*?)^END PINS\s*$", text, re.S | re.M)
    if not (design and units and die and pins):
        raise Unparsed(f"{path}: no DESIGN, UNITS, rectangular DIEAREA or PINS section")
    scale = int(units.group(1))
    box = tuple(int(value) / scale for value in die.groups())
    statements = [part.strip() for part in pins.group(2).split(";") if part.strip()]
    if len(statements) != int(pins.group(1)):
        raise Unparsed(f"{path}: PINS announces {pins.group(1)} pins and holds {len(statements)}")
    return design.group(1), scale, box, statements


def parse_pin(statement, scale, where):
    """Name, direction, use, special flag and the shapes (layer, box in um) of one DEF pin"""
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    if len(tokens) < 2 or tokens[0] != "-":
        raise Unparsed(f"{where}: unparsed pin: {statement[:80]}")
    pin = {"name": tokens[1].replace("\\", ""), "direction": "", "use": "SIGNAL", "special": False}
    ports = []
    shapes = []
    index = 2

    def number():
        nonlocal index
        try:
            value = int(tokens[index])
        except (IndexError, ValueError):
            raise Unparsed(f"{where}: pin {pin['name']}: no number at '{' '.join(tokens[index:index + 3])}'")
        index += 1
        return value

    def point():
        nonlocal index
        if tokens[index] != "(":
            raise Unparsed(f"{where}: pin {pin['name']}: no point at '{' '.join(tokens[index:index + 3])}'")
        index += 1
        x, y = number(), number()
        if tokens[index] != ")":
            raise Unparsed(f"{where}: pin {pin['name']}: unclosed point")
        index += 1
        return x, y

    while index < len(tokens):
        if tokens[index] != "+":
            raise Unparsed(f"{where}: pin {pin['name']}: unparsed '{' '.join(tokens[index:index + 4])}'")
        keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
        index += 2
        if keyword == "NET":
            index += 1
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "DIRECTION":
            pin["direction"] = tokens[index].lower()
            index += 1
        elif keyword == "USE":
            pin["use"] = tokens[index]
            index += 1
        elif keyword == "PORT":
            shapes = []
            ports.append(shapes)
        elif keyword == "LAYER":
            layer = tokens[index]
            index += 1
            if tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            low, high = point(), point()
            if not ports:
                shapes = []
                ports.append(shapes)
            shapes.append([layer, low, high, None])
        elif keyword in ("FIXED", "PLACED", "COVER"):
            origin = point()
            orientation = tokens[index] if index < len(tokens) else ""
            index += 1
            if orientation not in ORIENTATIONS or not shapes:
                raise Unparsed(f"{where}: pin {pin['name']}: placement without shapes or with orientation "
                               f"'{orientation}'")
            for shape in shapes:
                shape[3] = (origin, orientation)
        else:
            raise Unparsed(f"{where}: pin {pin['name']}: unparsed keyword '{keyword}'")

    # Place every shape of every port
    placed = []
    for port_shapes in ports:
        for layer, low, high, placement in port_shapes:
            if placement is None:
                raise Unparsed(f"{where}: pin {pin['name']}: a shape without placement")
            (origin_x, origin_y), orientation = placement
            corners = [ORIENTATIONS[orientation](x, y) for x, y in (low, high)]
            xs = [origin_x + x for x, _ in corners]
            ys = [origin_y + y for _, y in corners]
            placed.append((layer, (min(xs) / scale, min(ys) / scale, max(xs) / scale, max(ys) / scale)))
    if not placed:
        raise Unparsed(f"{where}: pin {pin['name']} has no shape")
    pin["shapes"] = placed
    return pin


def edge_of(box, die, tolerance):
    """The one die edge that a pin shape touches, or 'none'"""
    touched = []
    if box[3] >= die[3] - tolerance:
        touched.append("N")
    if box[2] >= die[2] - tolerance:
        touched.append("E")
    if box[1] <= die[1] + tolerance:
        touched.append("S")
    if box[0] <= die[0] + tolerance:
        touched.append("W")
    return touched[0] if len(touched) == 1 else "none"


def read_feed_points(path):
    """Feed points of each supply net from the bump file: {net: [(layer, x, y)]}"""
    try:
        with open(path, "rb") as channel:
            data = tomllib.load(channel)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Unparsed(f"{path}: {error}")
    sources = data.get("power", {}).get("sources", {})
    if not sources:
        raise Unparsed(f"{path}: no power.sources")
    points = {}
    for net, entries in sources.items():
        for entry in entries:
            if len(entry) != 3 or not isinstance(entry[0], str):
                raise Unparsed(f"{path}: {net}: unparsed feed point {entry}")
            points.setdefault(net, []).append((entry[0], float(entry[1]), float(entry[2])))
    return points


def bump_pads(pins):
    """Pads of each supply net: straps of one height side by side, closer than that height"""
    pads = []
    for pin in pins:
        if not pin["special"]:
            continue
        straps = sorted(pin["shapes"], key=lambda shape: (shape[0], shape[1][1], shape[1][3], shape[1][0]))
        current = None
        for layer, box in straps:
            height = box[3] - box[1]
            if current and current["layer"] == layer and current["box"][1] == box[1] \
                    and current["box"][3] == box[3] and box[0] - current["box"][2] < height:
                current["box"] = (current["box"][0], box[1], max(current["box"][2], box[2]), box[3])
                current["straps"] += 1
                continue
            current = {"net": pin["name"], "layer": layer, "box": box, "straps": 1, "feeds": 0}
            pads.append(current)
    return pads


def main():
    parser = argparse.ArgumentParser(description="Write the pin plan of one level from its routed DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--level", required=True, help="the design that the DEF must hold")
    parser.add_argument("--output", required=True, help="pin plan, CSV")
    parser.add_argument("--bumps", help="bump feed points (TOML) of the level's supply")
    parser.add_argument("--bump-output", help="bump pads with their feed points, CSV")
    args = parser.parse_args()
    if bool(args.bumps) != bool(args.bump_output):
        parser.error("--bumps and --bump-output go together")

    try:
        print(f"pin_plan: reading {args.def_file}")
        design, scale, die, statements = read_def(args.def_file)
        if design != args.level:
            raise Unparsed(f"{args.def_file}: design {design}, not {args.level}")
        pins = [parse_pin(statement, scale, args.def_file) for statement in statements]

        # Place each signal pin shape on its edge
        tolerance = 1.0 / scale
        rows = []
        for pin in pins:
            if pin["special"] or pin["use"] in ("POWER", "GROUND"):
                continue
            for layer, box in pin["shapes"]:
                centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                rows.append([pin["name"], pin["direction"], edge_of(box, die, tolerance), layer,
                             f"{centre[0]:.3f}", f"{centre[1]:.3f}"] + [f"{value:.3f}" for value in box])
        order = {edge: index for index, edge in enumerate(EDGES + ["none"])}
        rows.sort(key=lambda row: (order[row[2]], float(row[4]) if row[2] in ("N", "S") else -float(row[5]),
                                   row[0]))
        os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
        with open(args.output, "w", newline="") as channel:
            channel.write(f"# Pin plan of {design} from {args.def_file}, written by scripts/pin_plan.py. "
                          f"Die {die[0]:.3f} {die[1]:.3f} {die[2]:.3f} {die[3]:.3f} um\n")
            writer = csv.writer(channel, lineterminator="\n")
            writer.writerow(["port", "direction", "edge", "layer", "x_um", "y_um",
                             "xlo_um", "ylo_um", "xhi_um", "yhi_um"])
            writer.writerows(rows)
        counts = {}
        for row in rows:
            counts[(row[2], row[3])] = counts.get((row[2], row[3]), 0) + 1
        print(f"pin_plan: {len(rows)} signal pin shapes of {design} in {args.output}: "
              + ", ".join(f"{edge} {layer} {count}" for (edge, layer), count in sorted(counts.items())))

        # Assign each bump feed point to the pad of its net under it
        if args.bumps:
            pads = bump_pads(pins)
            if not pads:
                raise Unparsed(f"{args.def_file}: no supply pin shapes")
            stray = []
            for net, points in read_feed_points(args.bumps).items():
                for layer, x, y in points:
                    for pad in pads:
                        box = pad["box"]
                        if pad["net"] == net and pad["layer"] == layer and \
                                box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                            pad["feeds"] += 1
                            break
                    else:
                        stray.append(f"{net} {layer} {x:.3f} {y:.3f}")
            if stray:
                raise Unparsed(f"{args.bumps}: {len(stray)} feed points on no pad of their net, "
                               f"such as {stray[0]}")
            pads.sort(key=lambda pad: (pad["net"], pad["box"][1], pad["box"][0]))
            numbers = {}
            with open(args.bump_output, "w", newline="") as channel:
                channel.write(f"# Bump pads of {design} from the supply pins of {args.def_file} and the feed "
                              f"points of {args.bumps}, written by scripts/pin_plan.py\n")
                writer = csv.writer(channel, lineterminator="\n")
                writer.writerow(["pad", "net", "layer", "x_um", "y_um", "width_um", "height_um", "straps",
                                 "feed_points"])
                for pad in pads:
                    number = numbers.get(pad["net"], 0)
                    numbers[pad["net"]] = number + 1
                    box = pad["box"]
                    writer.writerow([f"{pad['net']}_{number}", pad["net"], pad["layer"],
                                     f"{(box[0] + box[2]) / 2:.3f}", f"{(box[1] + box[3]) / 2:.3f}",
                                     f"{box[2] - box[0]:.3f}", f"{box[3] - box[1]:.3f}", pad["straps"],
                                     pad["feeds"]])
            print(f"pin_plan: {len(pads)} bump pads ("
                  + ", ".join(f"{net} {count}" for net, count in sorted(numbers.items()))
                  + f") with {sum(pad['feeds'] for pad in pads)} feed points in {args.bump_output}")
    except Unparsed as error:
        print(f"pin_plan: FAIL, {error}")
        for path in (args.output, args.bump_output):
            if path and os.path.exists(path):
                os.remove(path)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
