#!/usr/bin/env python3
"""Slice port budgets against flat timing, in all eight placements"""

import argparse
import ast
import csv
import operator
import os
import re

from timing_common import COPIES, Unreadable, Verdict, judge_loading, read_session, run, time_ps

FIELDS = {"clock": 3, "reference": 7, "pin": 8}
OPERATORS = {ast.Add: operator.add, ast.Sub: operator.sub, ast.Mult: operator.mul, ast.Div: operator.truediv}
ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}


def evaluate(text, variables, where):
    """A number, a variable or an [expr {...}] of them, as an SDC sets it"""
    text = text.strip()
    match = re.fullmatch(r"\[expr \{(.*)\}\]", text)
    if match:
        text = match.group(1)
    text = re.sub(r"\$(\w+)", lambda name: repr(variables[name.group(1)]) if name.group(1) in variables
                  else name.group(0), text)

    def value(node):
        if isinstance(node, ast.Constant) and isinstance(node.value, (int, float)):
            return float(node.value)
        if isinstance(node, ast.BinOp) and type(node.op) in OPERATORS:
            return OPERATORS[type(node.op)](value(node.left), value(node.right))
        raise Unreadable(f"{where}: cannot evaluate {text}")

    try:
        return value(ast.parse(text, mode="eval").body)
    except SyntaxError:
        raise Unreadable(f"{where}: cannot evaluate {text}")


def read_budgets(path):
    """Port budgets of the slice constraints: a list of (interface, direction, side, value, patterns),
    the clock ports, and the setup and hold uncertainty"""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    variables = {}
    budgets = []
    clocks = []
    uncertainty = {}
    label = ""
    in_comment = False
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if line.startswith("#"):
            if not in_comment:
                label = line.lstrip("# ").strip()
            in_comment = True
            continue
        in_comment = False
        match = re.match(r"^set (\w+) (.+)$", line)
        if match and "at_mean_arrival" not in match.group(2):
            variables[match.group(1)] = evaluate(match.group(2), variables, where)
            continue
        match = re.match(r"^create_clock .*\[get_ports (\w+)\]", line)
        if match:
            clocks.append(match.group(1))
            continue
        match = re.match(r"^set_clock_uncertainty -(setup|hold) (\S+)", line)
        if match:
            uncertainty[match.group(1)] = evaluate(match.group(2), variables, where)
            continue
        if not re.match(r"^set_(input|output)_delay", line):
            continue
        match = re.match(r"^set_(input|output)_delay \{\*\}\$\w+ -(max|min) (\S+) \[get_ports (\{[^}]*\}|[^]\s]+)\]$", line)
        if not match:
            raise Unreadable(f"{where}: unparsed port delay: {line}")
        direction, side, value, patterns = match.groups()
        budgets.append((label, direction, side, evaluate(value, variables, where), patterns.strip("{}").split()))
    if not budgets or not clocks or set(uncertainty) != {"setup", "hold"}:
        raise Unreadable(f"{path}: no port budgets, clock or uncertainty")
    return budgets, clocks, uncertainty


def pattern_regex(pattern):
    """A port pattern of the SDC, whose brackets are the bus's own"""
    return re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern)
                      + "$")


def budget_of(port, direction, budgets):
    """Interface and {side: budget} of a port; the last delay set on it wins, as in the timer"""
    found = {}
    label = None
    for interface, budget_direction, side, value, patterns in budgets:
        if budget_direction == direction and any(pattern_regex(pattern).match(port) for pattern in patterns):
            found[side] = value
            label = interface
    return label, found


def read_orientations(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    found = {}
    for name, orientation in re.findall(r"^\s*- (u_slice\d+) avc_slice [^;]*?\( -?\d+ -?\d+ \) (\w+)", text, re.M):
        found[name] = ORIENTATIONS.get(orientation, orientation)
    if sorted(found) != COPIES:
        raise Unreadable(f"{path}: placements of {' '.join(sorted(found))}, not of the eight copies")
    return found


def read_references(path, by_key):
    references = {row[0]: (row[1], time_ps(row[2], path), time_ps(row[3], path)) for row in by_key["reference"]}
    if sorted(references) != COPIES or any(None in entry for entry in references.values()):
        raise Unreadable(f"{path}: no reference latency for some copy")
    return references


def write_table(stem, rows, copies, orientations, period, uncertainty, data, sessions):
    """The port budget table as CSV and as text, one row per slice port"""
    os.makedirs(os.path.dirname(os.path.abspath(stem)), exist_ok=True)
    header = ["port", "direction", "interface", "outside_max_ps", "outside_min_ps", "inside_ps"] + \
        [f"setup_{copy}" for copy in copies] + [f"hold_{copy}" for copy in copies]
    with open(stem + ".csv", "w", newline="") as channel:
        writer = csv.writer(channel, lineterminator="\n")
        writer.writerow(header)
        writer.writerows(rows)

    width = max(len(row[0]) for row in rows)
    lines = [
        "Slice port budgets of avc_slice in its eight placements",
        "",
        f"Written by scripts/slice_budgets.py from the flat sessions {', '.join(sessions)} on {data}.",
        f"Budgets are those of the func constraints, clk period {period:.0f} ps, uncertainty "
        f"{uncertainty['setup']:.0f} ps setup and {uncertainty['hold']:.0f} ps hold.",
        "Outside is the input or output delay that the top may take, counted from the slice's",
        "reference register, and inside is what the period leaves the slice after it and the",
        "setup uncertainty. Each slack is the margin by which the top meets the outside budget",
        "of a port in one placement, setup at SS and hold at FF, in ps. A constant port is held",
        "by the top (tie cell or case analysis) and has no path.",
        "",
        f"{'':{width}} {'':3} {'outside':>13} {'inside':>7}  {'setup at SS':^{8 * 9}}  {'hold at FF':^{8 * 9}}",
        f"{'port':{width}} {'dir':3} {'max':>6} {'min':>6} {'':>7}  "
        + "".join(f"{copy[2:]:>9}" for copy in copies) + "  " + "".join(f"{copy[2:]:>9}" for copy in copies),
        f"{'':{width}} {'':3} {'':>6} {'':>6} {'':>7}  "
        + "".join(f"{orientations[copy]:>9}" for copy in copies) + "  "
        + "".join(f"{orientations[copy]:>9}" for copy in copies),
    ]
    interface = None
    for row in rows:
        if row[2] != interface:
            interface = row[2]
            lines.append("")
            lines.append(interface)
        direction = "in" if row[1] == "input" else "out"
        lines.append(f"{row[0]:{width}} {direction:3} {row[3]:>6} {row[4]:>6} {row[5]:>7}  "
                     + "".join(f"{cell:>9}" for cell in row[6:6 + len(copies)]) + "  "
                     + "".join(f"{cell:>9}" for cell in row[6 + len(copies):]))
    with open(stem + ".txt", "w") as channel:
        channel.write("\n".join(line.rstrip() for line in lines) + "\n")


def port_order(port):
    """Sort key of a port bit: name, then bit index"""
    match = re.fullmatch(r"(.*)\[(\d+)\]", port)
    return (match.group(1), int(match.group(2))) if match else (port, -1)


def main():
    parser = argparse.ArgumentParser(description="Hold the slice port budgets to the flat timing of every copy")
    parser.add_argument("--setup-session", required=True, help="raw report at the slow corner")
    parser.add_argument("--hold-session", required=True, help="raw report at the fast corner")
    parser.add_argument("--slice-sdc", required=True)
    parser.add_argument("--top-sdc", required=True, help="for the ports that case analysis holds")
    parser.add_argument("--top-def", required=True, help="for the orientation of each copy")
    parser.add_argument("--data", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--table", help="write the budget and slack of every port to TABLE.csv and TABLE.txt")
    args = parser.parse_args()
    verdict = Verdict("slice_budgets", args.report)

    def body():
        verdict.line(f"Slice port budgets against flat timing on {args.data}")
        budgets, clock_ports, uncertainty = read_budgets(args.slice_sdc)
        verdict.line(f"  budgets of {args.slice_sdc}: {len(budgets)} port delays, uncertainty "
                     f"{uncertainty['setup']:.0f} ps setup and {uncertainty['hold']:.0f} ps hold")
        try:
            held = set(re.findall(r"^set_case_analysis \S+ \[get_ports (\w+)\]", open(args.top_sdc).read(), re.M))
        except OSError as error:
            raise Unreadable(f"{args.top_sdc}: {error.strerror}")
        orientations = read_orientations(args.top_def)
        verdict.line(f"  constant top ports ({args.top_sdc}): {' '.join(sorted(held))}")
        verdict.line(f"  orientations ({args.top_def}): "
                     + " ".join(f"{copy} {orientations[copy]}" for copy in COPIES))

        margins = {}
        untimed = {}
        port_margins = {}
        directions = {}
        for check, path in (("setup", args.setup_session), ("hold", args.hold_session)):
            by_key = read_session(path, FIELDS, ["clock", "reference", "pin"])
            mode, corner = judge_loading(verdict, by_key, path)
            references = read_references(path, by_key)
            if mode != "func":
                raise Unreadable(f"{path}: mode {mode}; the budgets are those of func")
            period = time_ps(by_key["clock"][0][1], path)
            verdict.line(f"  {check} margins, clk period {period:.0f} ps")
            verdict.line("  reference registers (late latency, ps): " + ", ".join(
                f"{copy} {references[copy][2]:.1f}" for copy in COPIES))
            for copy, port, direction, late_text, early_text, inside, source in by_key["pin"]:
                directions[port] = direction
                if port in clock_ports:
                    continue
                interface, budget = budget_of(port, direction, budgets)
                if interface is None or set(budget) != {"max", "min"}:
                    raise Unreadable(f"{args.slice_sdc}: no max and min budget for {direction} {port}")
                _, early, late = references[copy]
                late_time, early_time = time_ps(late_text, path), time_ps(early_text, path)
                if late_time is None or early_time is None:
                    constant = (source.startswith("tie:") or source.startswith("port:") and source[5:] in held
                                or direction == "input" and inside == "0")
                    untimed.setdefault((constant, source if constant else f"{copy}/{port}"), []).append(
                        f"{copy}/{port}")
                    port_margins[(check, port, copy)] = "constant" if constant else "untimed"
                    continue
                if check == "setup" and direction == "input":
                    margin = late + budget["max"] - late_time
                elif check == "setup":
                    margin = late_time - (period + early - uncertainty["setup"] - budget["max"])
                elif direction == "input":
                    margin = early_time - early - budget["min"]
                else:
                    margin = late + uncertainty["hold"] - budget["min"] - early_time
                margins.setdefault((check, interface, copy), []).append((margin, port))
                port_margins[(check, port, copy)] = f"{margin:.1f}"

        # Untimed pins are accepted only where the top holds them constant
        for (constant, source), pins in sorted(untimed.items()):
            names = sorted(set(pin.split("/", 1)[1] for pin in pins))
            verdict.judge(constant, f"untimed, {source}: {len(pins)} pins ({', '.join(names[:4])})")

        # Worst margin per interface and copy
        interfaces = sorted(set(key[1] for key in margins), key=lambda name: [b[0] for b in budgets].index(name))
        for check in ("setup", "hold"):
            verdict.line()
            verdict.line(f"Worst {check} margin against the budget, ps")
            verdict.line(f"  {'interface':34}" + "".join(f"{copy[2:] + ' ' + orientations[copy]:>11}"
                                                       for copy in COPIES))
            for interface in interfaces:
                cells = []
                for copy in COPIES:
                    entries = margins.get((check, interface, copy))
                    if not entries:
                        raise Unreadable(f"no {check} margin of {interface} at {copy}")
                    cells.append(min(entries)[0])
                verdict.line(f"  {interface[:34]:34}" + "".join(f"{cell:11.1f}" for cell in cells))
            verdict.line()
            for interface in interfaces:
                worst = min((min(margins[(check, interface, copy)]), copy) for copy in COPIES)
                (margin, port), copy = worst
                verdict.judge(margin >= 0, f"{check}, {interface}: worst {margin:.1f} ps at {copy}/{port}")

        # Write the table of every port, a clock port without budgets
        if args.table:
            rows = []
            for port in clock_ports:
                rows.append([port, "input", "Clock", "-", "-", "-"] + ["clock"] * (2 * len(COPIES)))
            for port in sorted(set(directions) - set(clock_ports), key=port_order):
                direction = directions[port]
                interface, budget = budget_of(port, direction, budgets)
                cells = []
                for check in ("setup", "hold"):
                    for copy in COPIES:
                        if (check, port, copy) not in port_margins:
                            raise Unreadable(f"no {check} figure for {copy}/{port}")
                        cells.append(port_margins[(check, port, copy)])
                rows.append([port, direction, interface, f"{budget['max']:.1f}", f"{budget['min']:.1f}",
                             f"{period - budget['max'] - uncertainty['setup']:.1f}"] + cells)
            order = [b[0] for b in budgets] + ["Clock"]
            rows.sort(key=lambda row: (order.index(row[2]), port_order(row[0])))
            write_table(args.table, rows, COPIES, orientations, period, uncertainty, args.data,
                        [args.setup_session, args.hold_session])
            print(f"slice_budgets: table of {len(rows)} ports in {args.table}.csv and {args.table}.txt")

    run(verdict, body)


if __name__ == "__main__":
    main()
