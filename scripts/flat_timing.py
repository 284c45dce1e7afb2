#!/usr/bin/env python3
"""Flat timing across both levels"""

import argparse

from timing_common import COPIES, Unreadable, Verdict, judge_loading, read_session, run, time_ps

# Width of the pass-through bus, from the interface specification
PASS_WIDTH = 576
FIELDS = {"slack": 5, "crossing": 7, "paths": 2, "pass_bit": 4, "pass_segment": 6}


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


def main():
    parser = argparse.ArgumentParser(description="Judge the flat timing sessions of both levels")
    parser.add_argument("--session", action="append", required=True, help="raw report of one session")
    parser.add_argument("--expect", default="func:SS,func:FF,shift:SS,shift:FF")
    parser.add_argument("--data", required=True, help="what the sessions read, for the report's head")
    parser.add_argument("--report", required=True)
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

    run(verdict, body)


if __name__ == "__main__":
    main()
