#!/usr/bin/env python3
"""Flat timing across both levels"""

import argparse
import os

from timing_common import COPIES, LOAD_FIELDS, Unreadable, Verdict, judge_loading, read_raw, read_session, run, time_ps

# Width of the pass-through bus, from the interface specification
PASS_WIDTH = 576
FIELDS = {"slack": 5, "crossing": 7, "paths": 2, "pass_bit": 4, "pass_segment": 6, "path_class": 7,
          "class_paths": 2}

# Classes of path in the hand-off report, each with what it holds
CLASSES = [
    ("inside_slice", "from a register to a register of one slice copy"),
    ("slice_to_spine", "through the output pins of a slice copy"),
    ("spine_to_slice", "through the input pins of a slice copy"),
    ("spine", "from a register to a register of the top"),
    ("top_inputs", "from a top input port, the clock ports and pass_in left out"),
    ("top_outputs", "to a top output port, pass_out left out"),
    ("pass_input", "pass-through, from pass_in to the first register row"),
    ("pass_middle", "pass-through, from the first register row to the second"),
    ("pass_output", "pass-through, from the second register row to pass_out"),
]


def judge_session(verdict, path):
    by_key = read_session(path, FIELDS, ["slack", "crossing", "pass_bit", "pass_segment"])
    mode, corner = judge_loading(verdict, by_key, path)

    # Slack of the whole design
    slack = {}
    for check, wns, tns, violators in by_key["slack"]:
        slack[check] = (time_ps(wns, path), time_ps(tns, path), int(violators))
    for check in ("setup", "hold"):
        if check not in slack or slack[check][0] is None:
            raise Unreadable(f"{path}: no {check} slack")
        wns, tns, violators = slack[check]
        verdict.judge(wns >= 0, f"{check}: WNS {wns:.1f} ps, TNS {tns:.1f} ps, {violators} failing endpoints")

    # Paths through the slice boundary
    crossings = {}
    for check, copy, direction, value, start, end in by_key["crossing"]:
        crossings[(check, copy, direction)] = (time_ps(value, path), start, end)
    for check in ("setup", "hold"):
        for direction in ("input", "output"):
            found = [(crossings[(check, copy, direction)], copy) for copy in COPIES
                     if (check, copy, direction) in crossings]
            if len(found) != len(COPIES) or any(entry[0][0] is None for entry in found):
                raise Unreadable(f"{path}: {check} paths through the {direction}s of some copy are missing")
            (value, start, end), copy = min(found, key=lambda entry: entry[0][0])
            per_copy = " ".join(f"{entry[0][0]:.0f}" for entry in found)
            verdict.judge(value >= 0, f"{check} through slice {direction}s: worst {value:.1f} ps at {copy}, "
                                      f"{start} to {end}; by copy {per_copy}")
    if "paths" in by_key:
        verdict.line(f"        full crossing paths in {by_key['paths'][0][0]}")

    # Pass-through stages and segments
    bits = by_key["pass_bit"]
    wrong = [row for row in bits if row[1] != "2" or row[2] != "ok"]
    indices = sorted(int(row[0]) for row in bits)
    verdict.judge(indices == list(range(PASS_WIDTH)),
                  f"pass-through: {len(bits)} bits traced, {PASS_WIDTH} expected")
    verdict.judge(not wrong, f"pass-through: {len(bits) - len(wrong)} of {len(bits)} bits pass exactly two "
                             f"registers from pass_in to pass_out")
    for row in wrong[:5]:
        verdict.line(f"        bit {row[0]}: {row[1]} stages, {row[2]} {' '.join(row[3:])}".rstrip())
    segments = {(check, segment): (time_ps(value, path), start, end)
                for check, segment, value, start, end in by_key["pass_segment"]}
    for segment in ("input", "middle", "output"):
        for check in ("setup", "hold"):
            if (check, segment) not in segments or segments[(check, segment)][0] is None:
                raise Unreadable(f"{path}: no {check} path in the {segment} segment of the pass-through")
            value, start, end = segments[(check, segment)]
            verdict.judge(value >= 0, f"pass-through {segment} segment {check}: {value:.1f} ps, {start} to {end}")
    return mode, corner, slack


def session_classes(path):
    """Worst slack of each class and copy in one session, the pass-through stage counts and the
    file of full paths"""
    by_key = {}
    for row in read_raw(path, dict(LOAD_FIELDS, **FIELDS)):
        by_key.setdefault(row[0], []).append(row[1:])
    for key in ("session", "read", "path_class", "class_paths", "pass_bit", "slack"):
        if key not in by_key:
            raise Unreadable(f"{path}: no {key} rows")
    classes = {}
    for check, name, copy, value, start, end in by_key["path_class"]:
        classes.setdefault((check, name), []).append((time_ps(value, path), copy, start, end))
    stages = [int(row[1]) if row[2] == "ok" else -1 for row in by_key["pass_bit"]]
    paths_file = by_key["class_paths"][0][0]
    if not os.path.isfile(paths_file):
        raise Unreadable(f"{path}: no file {paths_file} of full paths")
    return by_key, classes, stages, paths_file


def write_table(stem, sessions, summary, data):
    """The worst path of each class, setup at SS and hold at FF in each mode, as text, and
    those paths in full"""
    loaded = {}
    for path in sessions:
        by_key, classes, stages, paths_file = session_classes(path)
        mode, corner = by_key["session"][0]
        loaded[(mode, corner)] = (by_key, classes, stages, paths_file)
    modes = [mode for mode in ("func", "shift") if (mode, "SS") in loaded and (mode, "FF") in loaded]
    if not modes:
        raise Unreadable("no mode with sessions at both SS and FF")
    picks = [(mode, check, corner) for mode in modes for check, corner in (("setup", "SS"), ("hold", "FF"))]

    lines = [
        "Flat timing of avc_top and its eight slice copies",
        "",
        f"Written by scripts/flat_timing.py from the flat sessions {', '.join(sessions)} on {data}.",
    ]
    for mode, corner in sorted(loaded):
        reads = loaded[(mode, corner)][0]["read"]
        names = {"avc_top": "avc_top", "avc_slice": "avc_slice", "u_slice0": "each slice copy"}
        files = "; ".join(f"{kind} of {names[level]} {file}" for kind, level, file in reads if level in names)
        lines.append(f"  {mode} at {corner}: {files}")
    lines += [
        "Setup is timed at SS and hold at FF, with propagated clocks and the top's constraints of",
        "each mode, each slice copy on the slice's own parasitics. Slack in ps.",
        "",
        "Classes",
    ]
    lines += [f"  {name:16} {meaning}" for name, meaning in CLASSES]

    lines += ["", "Worst path of each class", f"{'mode':6} {'check':6} {'corner':6} {'class':16} {'slack':>8}  "
              f"{'copy':9} path"]
    for mode, check, corner in picks:
        classes = loaded[(mode, corner)][1]
        for name, _ in CLASSES:
            entries = [entry for entry in classes.get((check, name), []) if entry[0] is not None]
            if not entries:
                lines.append(f"{mode:6} {check:6} {corner:6} {name:16} {'none':>8}  {'-':9} no path")
                continue
            value, copy, start, end = min(entries)
            lines.append(f"{mode:6} {check:6} {corner:6} {name:16} {value:8.1f}  {copy:9} {start} -> {end}")

    lines += ["", "Classes by slice copy, slack in ps",
              f"{'mode':6} {'check':6} {'corner':6} {'class':16}" + "".join(f"{copy:>10}" for copy in COPIES)]
    for mode, check, corner in picks:
        classes = loaded[(mode, corner)][1]
        for name in ("inside_slice", "slice_to_spine", "spine_to_slice"):
            by_copy = {copy: value for value, copy, _, _ in classes.get((check, name), [])}
            lines.append(f"{mode:6} {check:6} {corner:6} {name:16}" + "".join(
                f"{'none' if by_copy.get(copy) is None else f'{by_copy[copy]:.1f}':>10}" for copy in COPIES))

    lines += ["", "Pass-through latency, registers from pass_in to pass_out of each bit",
              f"{'mode':6} {'corner':6} {'bits':>6} {'two':>6} {'other':>6}  cycles"]
    for mode, corner in sorted(loaded):
        stages = loaded[(mode, corner)][2]
        two = sum(1 for count in stages if count == 2)
        cycles = "2" if stages and two == len(stages) else "not 2"
        lines.append(f"{mode:6} {corner:6} {len(stages):6d} {two:6d} {len(stages) - two:6d}  {cycles}")

    lines += ["", "Whole design", f"{'mode':6} {'corner':6} {'setup WNS':>10} {'TNS':>10} {'ends':>6} "
              f"{'hold WNS':>10} {'TNS':>10} {'ends':>6}"]
    for session, slack in summary.items():
        mode, corner = session.split(":")
        (setup, setup_tns, setup_ends), (hold, hold_tns, hold_ends) = slack["setup"], slack["hold"]
        lines.append(f"{mode:6} {corner:6} {setup:10.1f} {setup_tns:10.1f} {setup_ends:6d} "
                     f"{hold:10.1f} {hold_tns:10.1f} {hold_ends:6d}")

    os.makedirs(os.path.dirname(os.path.abspath(stem)), exist_ok=True)
    with open(stem + ".txt", "w") as channel:
        channel.write("\n".join(line.rstrip() for line in lines) + "\n")

    # Gather the full paths: setup from the SS sessions, hold from the FF ones
    with open(stem + "_paths.txt", "w") as channel:
        channel.write("Worst path of each class in full, setup at SS and hold at FF, written by "
                      "scripts/flat_timing.tcl\n")
        for mode, check, corner in picks:
            paths_file = loaded[(mode, corner)][3]
            blocks = open(paths_file).read().split("==== ")
            for block in blocks[1:]:
                title, _, body = block.partition("\n")
                if title.endswith(f", {check}"):
                    channel.write(f"\n==== {mode}, {corner}, {title}\n{body}")


def main():
    parser = argparse.ArgumentParser(description="Judge the flat timing sessions of both levels")
    parser.add_argument("--session", action="append", required=True, help="raw report of one session")
    parser.add_argument("--expect", default="func:SS,func:FF,shift:SS,shift:FF")
    parser.add_argument("--data", required=True, help="what the sessions read, for the report's head")
    parser.add_argument("--report", required=True)
    parser.add_argument("--table", help="write the worst path of each class to TABLE.txt, in full to TABLE_paths.txt")
    args = parser.parse_args()
    verdict = Verdict("flat_timing", args.report)

    def body():
        verdict.line(f"Flat timing of avc_top with its eight slice copies on {args.data}")
        summary = {}
        for path in args.session:
            mode, corner, slack = judge_session(verdict, path)
            summary[f"{mode}:{corner}"] = slack
        missing = [session for session in args.expect.split(",") if session not in summary]
        if missing:
            raise Unreadable(f"no session of {', '.join(missing)}")
        verdict.line()
        verdict.line(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'TNS':>10} {'ends':>6} "
                     f"{'hold WNS':>10} {'TNS':>10} {'ends':>6}")
        for session, slack in summary.items():
            mode, corner = session.split(":")
            (setup, setup_tns, setup_ends), (hold, hold_tns, hold_ends) = slack["setup"], slack["hold"]
            verdict.line(f"{mode:6} {corner:6} {setup:10.1f} {setup_tns:10.1f} {setup_ends:6d} "
                         f"{hold:10.1f} {hold_tns:10.1f} {hold_ends:6d}")
        if args.table:
            write_table(args.table, args.session, summary, args.data)
            print(f"flat_timing: classes in {args.table}.txt, full paths in {args.table}_paths.txt")

    run(verdict, body)


if __name__ == "__main__":
    main()
