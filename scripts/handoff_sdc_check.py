#!/usr/bin/env python3
"""Hand-off SDC check: slack under the resolved copy against the project's constraints."""

import argparse
import math
import sys

KINDS = ("session", "reference", "candidate", "worst", "group", "port", "endpoint", "end")


class Unreadable(Exception):
    pass


def time_value(text, where):
    if text == "INF":
        return math.inf
    try:
        value = float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is not a time")
    if not math.isfinite(value):
        raise Unreadable(f"{where}: '{text}' is not a time")
    return value


def read_session(path):
    """Facts of one timing session: worst slack, groups, ports, endpoints, reference pins."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    facts = {"worst": {}, "tns": {}, "group": {}, "port": {}, "endpoint": {}, "reference": {}}
    ended = False
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        fields = line.split("\t")
        kind = fields[0]
        if kind not in KINDS:
            raise Unreadable(f"{where}: unknown line '{line[:60]}'")
        if ended:
            raise Unreadable(f"{where}: line after the end")
        if kind == "session":
            if len(fields) != 6:
                raise Unreadable(f"{where}: session line has {len(fields)} fields")
            facts["session"] = fields[1:]
        elif kind == "reference":
            if len(fields) != 5:
                raise Unreadable(f"{where}: reference line has {len(fields)} fields")
            facts["reference"].setdefault(fields[1], []).append(
                (fields[2], time_value(fields[3], where), time_value(fields[4], where)))
        elif kind == "candidate":
            if len(fields) != 5:
                raise Unreadable(f"{where}: {kind} line has {len(fields)} fields")
        elif kind == "worst":
            if len(fields) != 4 or fields[1] not in ("setup", "hold"):
                raise Unreadable(f"{where}: bad worst slack line")
            facts["worst"][fields[1]] = time_value(fields[2], where)
            facts["tns"][fields[1]] = time_value(fields[3], where)
        elif kind in ("group", "port", "endpoint"):
            if len(fields) != 4 or fields[1] not in ("setup", "hold"):
                raise Unreadable(f"{where}: bad {kind} line")
            facts[kind][(fields[1], fields[2])] = time_value(fields[3], where)
        else:
            ended = True
    if not ended:
        raise Unreadable(f"{path}: no end line, so the session stopped early")
    if "session" not in facts or set(facts["worst"]) != {"setup", "hold"}:
        raise Unreadable(f"{path}: no session line or no worst setup and hold slack")
    if not facts["port"]:
        raise Unreadable(f"{path}: no port slack")
    return facts


def difference(project, handoff):
    if project == handoff:
        return 0.0
    if math.isinf(project) or math.isinf(handoff):
        return math.inf
    return abs(handoff - project)


def shown(value):
    return "INF" if math.isinf(value) else f"{value:.2f}"


def compare(mode, corner, project, handoff, tolerance, misses):
    """Rows of the summary table for one mode and corner; misses are appended."""
    rows = []
    for check in ("setup", "hold"):
        gap = difference(project["worst"][check], handoff["worst"][check])
        if gap > tolerance:
            misses.append(f"{mode} {corner} worst {check}: project {shown(project['worst'][check])}, "
                          f"hand-off {shown(handoff['worst'][check])}")
        rows.append([mode, corner, check, shown(project["worst"][check]), shown(handoff["worst"][check]),
                     shown(gap)])
    details = []
    for kind in ("group", "port", "endpoint"):
        names = set(project[kind]) | set(handoff[kind])
        for check in ("setup", "hold"):
            keys = sorted(key for key in names if key[0] == check)
            worst_gap, worst_name, missing, over = 0.0, "-", 0, 0
            for key in keys:
                if key not in project[kind] or key not in handoff[kind]:
                    missing += 1
                    misses.append(f"{mode} {corner} {kind} {check} {key[1]}: in one session only")
                    continue
                gap = difference(project[kind][key], handoff[kind][key])
                if gap > tolerance:
                    over += 1
                    if over <= 5:
                        misses.append(f"{mode} {corner} {kind} {check} {key[1]}: project "
                                      f"{shown(project[kind][key])}, hand-off {shown(handoff[kind][key])}")
                if gap > worst_gap or worst_name == "-":
                    worst_gap, worst_name = gap, key[1]
            if over > 5:
                misses.append(f"{mode} {corner} {kind} {check}: {over - 5} more over {tolerance} ps")
            details.append([mode, corner, kind, check, str(len(keys)), shown(worst_gap), worst_name])
    references = []
    for clock in sorted(set(project["reference"]) | set(handoff["reference"])):
        theirs = project["reference"].get(clock, [("-", math.nan, math.nan)])
        ours = handoff["reference"].get(clock, [("-", math.nan, math.nan)])
        if len(theirs) != 1 or len(ours) != 1:
            misses.append(f"{mode} {corner} {clock}: {len(theirs)} and {len(ours)} reference pins")
        (their_pin, their_early, their_late), (our_pin, our_early, our_late) = theirs[0], ours[0]
        references.append([mode, corner, clock, their_pin, f"{their_early:.2f}/{their_late:.2f}", our_pin,
                           f"{our_early:.2f}/{our_late:.2f}",
                           f"{our_early - their_early:+.2f}/{our_late - their_late:+.2f}"])
    return rows, details, references


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
             for row in [header] + rows]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--pair", nargs=4, action="append", required=True,
                        metavar=("MODE", "CORNER", "PROJECT", "HANDOFF"),
                        help="raw reports of the project's and the hand-off constraints")
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    parser.add_argument("--listed", nargs=3, action="append", default=[], metavar=("MODE", "PS", "REASON"),
                        help="a mode known to differ by more than the tolerance, its own bound and the reason")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    listed = {mode: (float(bound), reason) for mode, bound, reason in args.listed}
    misses, failures, notes = [], [], []
    rows, details, references = [], [], []
    for mode, corner, project_path, handoff_path in args.pair:
        try:
            project = read_session(project_path)
            handoff = read_session(handoff_path)
        except Unreadable as error:
            failures.append(f"{mode} {corner}: {error}")
            rows.append([mode, corner, "-", "cannot run", "", ""])
            continue
        # Hold a listed mode to its own bound, and name every gap above the tolerance
        bound = listed[mode][0] if mode in listed else args.tolerance
        found = compare(mode, corner, project, handoff, bound, misses)
        if mode in listed:
            gaps = [float(row[5]) for row in found[0]] + [float(row[5]) for row in found[1]]
            worst = max(gaps)
            if worst > args.tolerance:
                notes.append(f"{mode} {corner}: worst difference {worst:.2f} ps, over {args.tolerance} ps and "
                             f"within the listed {bound} ps, because {listed[mode][1]}")
        rows += found[0]
        details += found[1]
        references += found[2]

    lines = [f"Hand-off SDC check of {args.level}: worst slack under the resolved copy against the "
             f"project's constraints, each in a session of its own, within {args.tolerance} ps", ""]
    lines += table(["mode", "corner", "check", "project ps", "hand-off ps", "difference ps"], rows)
    lines += ["", "Worst difference by clock pair (group), port and register or macro input (endpoint)", ""]
    lines += table(["mode", "corner", "kind", "check", "compared", "difference ps", "at"], details)
    lines += ["", "Reference pins of the port delays, with their early and late clock arrival", ""]
    lines += table(["mode", "corner", "clock", "project pin", "ps", "hand-off pin", "ps", "difference ps"],
                   references)
    lines.append("")
    lines += [f"FAIL  {failure}" for failure in failures]
    lines += [f"MISS  {miss}" for miss in misses]
    lines += [f"LISTED  {note}" for note in notes]
    if failures:
        verdict = f"handoff-sdc-check {args.level}: FAIL, {len(failures)} sessions cannot be read"
    elif misses:
        verdict = f"handoff-sdc-check {args.level}: FAIL, {len(misses)} misses"
    else:
        verdict = f"handoff-sdc-check {args.level}: PASS" + (f", {len(notes)} listed" if notes else "")
    lines.append(verdict)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(2 if failures else 1 if misses else 0)


if __name__ == "__main__":
    main()
