#!/usr/bin/env python3
"""Utilization, threshold mix and cell counts of both levels"""

import argparse
import re

from timing_common import Unreadable, Verdict, run

# Targets of the specification's floorplan and timing section, and its size estimates
SLVT_LIMIT_PCT = 28.0
ESTIMATES = {"avc_top": 15000, "avc_slice": 26000}


def read_settings(path):
    """Numeric top-level 'set NAME VALUE' lines of a Tcl settings file"""
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    return {name: float(value) for name, value in re.findall(r"^set (\w+) (-?[\d.]+)\s*$", text, re.M)}


def read_lef_classes(paths):
    """Class, width and height of every macro of the LEF files"""
    macros = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable(f"{path}: {error.strerror}")
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            kind = re.search(r"^\s*CLASS ([A-Z]+(?: [A-Z]+)?) ;", body, re.M)
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
            if not kind or not size:
                raise Unreadable(f"{path}: macro {name} has no CLASS or SIZE")
            macros[name] = (kind.group(1), float(size.group(1)), float(size.group(2)))
    return macros


def read_components(path, macros):
    """Core area and the components of a DEF, each (name, master, class, area)"""
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M)
    if not units or not section or not rows:
        raise Unreadable(f"{path}: no UNITS, COMPONENTS or ROW statements")
    scale = float(units.group(1))
    statements = [statement.split() for statement in section.group(2).split(";") if statement.strip()]
    if len(statements) != int(section.group(1)):
        raise Unreadable(f"{path}: {len(statements)} components where the section announces {section.group(1)}")
    components = []
    for statement in statements:
        if len(statement) < 3 or statement[0] != "-":
            raise Unreadable(f"{path}: unparsed component {' '.join(statement[:4])}")
        name, master = statement[1], statement[2]
        if master not in macros:
            raise Unreadable(f"{path}: {name} is a {master}, which no LEF holds")
        kind, width, height = macros[master]
        components.append((name, master, kind, width * height))

    # Rows give the core: their bounding box, each row one standard cell high
    row_height = min(height for kind, _, height in macros.values() if kind == "CORE")
    xs, ys = [], []
    for site, x, y, count, _, step, _ in rows:
        xs += [int(x) / scale, (int(x) + int(count) * int(step)) / scale]
        ys.append(int(y) / scale)
    core = (max(xs) - min(xs)) * (max(ys) + row_height - min(ys))
    return components, core


def logic_cells(components):
    """Standard cells that carry logic: no fill, decap, tap or macro"""
    return [entry for entry in components if entry[2] in ("CORE", "CORE TIEHIGH", "CORE TIELOW")]


def main():
    parser = argparse.ArgumentParser(description="Hold both levels to the utilization and threshold targets")
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--slice-settings", required=True, help="the slice flow's settings, for its target")
    parser.add_argument("--floorplan-report", required=True, help="the slice floorplan's derivation of its outline")
    parser.add_argument("--data", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    verdict = Verdict("design_targets", args.report)

    def body():
        verdict.line(f"Design targets of avc_slice and avc_top on {args.data}")
        macros = read_lef_classes(args.lef)
        settings = read_settings(args.slice_settings)
        if "target_utilization" not in settings or "utilization_tolerance" not in settings:
            raise Unreadable(f"{args.slice_settings}: no target_utilization or utilization_tolerance")
        try:
            floorplan = open(args.floorplan_report).read()
        except OSError as error:
            raise Unreadable(f"{args.floorplan_report}: {error.strerror}")
        planned = re.search(r"utilization expected when placed ([\d.]+)%", floorplan)
        if not planned:
            raise Unreadable(f"{args.floorplan_report}: no expected utilization")
        levels = {}
        for level, path in (("avc_slice", args.slice_def), ("avc_top", args.top_def)):
            verdict.line(f"  read {path}")
            levels[level] = read_components(path, macros)

        # Slice utilization: cells, taps and macros over the core, fill and decap left out
        components, core = levels["avc_slice"]
        used = sum(area for _, _, kind, area in components if kind != "CORE SPACER")
        share = 100 * used / core
        target = 100 * settings["target_utilization"]
        tolerance = 100 * settings["utilization_tolerance"]
        verdict.line()
        verdict.judge(abs(share - target) <= tolerance,
                      f"slice utilization {share:.2f}% ({used:.1f} of {core:.1f} um2), target {target:.0f}% "
                      f"within {tolerance:.1f} points; the floorplan expected {planned.group(1)}%")

        # Threshold mix and cell counts
        copies = sum(1 for _, master, _, _ in levels["avc_top"][0] if master == "avc_slice")
        if copies != 8:
            raise Unreadable(f"{args.top_def}: {copies} slice copies, not 8")
        counts = {}
        for level in ("avc_slice", "avc_top"):
            cells = logic_cells(levels[level][0])
            if not cells:
                raise Unreadable(f"{level}: no logic cells")
            slvt = sum(1 for _, master, _, _ in cells if master.endswith("_SL"))
            counts[level] = (len(cells), slvt)
        overall_cells = counts["avc_top"][0] + copies * counts["avc_slice"][0]
        overall_slvt = counts["avc_top"][1] + copies * counts["avc_slice"][1]
        for label, (cells, slvt) in (("avc_slice", counts["avc_slice"]), ("avc_top", counts["avc_top"]),
                                     ("both levels", (overall_cells, overall_slvt))):
            share = 100 * slvt / cells
            verdict.judge(share <= SLVT_LIMIT_PCT,
                          f"{label}: {slvt} SLVT of {cells} cells, {share:.1f}% (at most {SLVT_LIMIT_PCT:.0f}%)")
        verdict.line()
        verdict.line("Cell counts, logic cells without taps, fill and decap (reported, not judged)")
        for level in ("avc_slice", "avc_top"):
            cells = counts[level][0]
            verdict.line(f"  {level:10} {cells:7d} cells, estimate {ESTIMATES[level]:6d}, "
                         f"{100 * cells / ESTIMATES[level]:.0f}% of it")
        verdict.line(f"  {'in all':10} {overall_cells:7d} cells with {copies} slice copies")

    run(verdict, body)


if __name__ == "__main__":
    main()
