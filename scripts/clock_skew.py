#!/usr/bin/env python3
"""Clock skew across both levels"""

import argparse

from timing_common import Unreadable, Verdict, judge_loading, read_session, run, time_ps

# Skew limit across both levels, from the specification's floorplan and timing targets
SKEW_LIMIT_PS = 100.0
FIELDS = {"registers": 5, "latency": 7, "no_latency": 3, "unclocked": 2, "unclocked_count": 2,
          "macro_latency": 5, "slice_clock": 5}


def judge_session(verdict, path):
    by_key = read_session(path, FIELDS, ["registers", "latency", "unclocked_count", "slice_clock"])
    mode, corner = judge_loading(verdict, by_key, path)
    verdict.line("  clocks propagated here in any case, latency midway between early and late arrival")

    # Every register clocked, and each with a latency
    counted = sum(int(row[2]) for row in by_key["registers"])
    without = sum(int(row[3]) for row in by_key["registers"])
    unclocked = int(by_key["unclocked_count"][0][0])
    verdict.judge(not without and not unclocked,
                  f"{counted} registers clocked, {without} without a latency, {unclocked} that no clock reaches")

    # Spread of the latency per clock, and where its ends lie
    latencies = {}
    for clock, edge, level, pin, early, late in by_key["latency"]:
        middle = (time_ps(early, path) + time_ps(late, path)) / 2
        latencies.setdefault(clock, []).append((middle, level, pin))
    if len(by_key["latency"]) != counted - without:
        raise Unreadable(f"{path}: {len(by_key['latency'])} latencies for {counted - without} registers")
    skews = {}
    for clock, entries in sorted(latencies.items()):
        entries.sort()
        (low, _, low_pin), (high, _, high_pin) = entries[0], entries[-1]
        skews[clock] = high - low
        verdict.judge(high - low <= SKEW_LIMIT_PS,
                      f"{clock}: skew {high - low:.1f} ps over {len(entries)} registers (limit {SKEW_LIMIT_PS:.0f}), "
                      f"{low:.1f} at {low_pin} to {high:.1f} at {high_pin}")
        levels = {}
        for middle, level, _ in entries:
            levels.setdefault(level, []).append(middle)
        for level in sorted(levels, key=lambda name: (name != "avc_top", name)):
            values = levels[level]
            verdict.line(f"        {level:9} {len(values):6d} registers, latency {min(values):8.1f} to "
                         f"{max(values):8.1f}, mean {sum(values) / len(values):8.1f}")

    # Insertion delay at each slice clock pin, and inside the copy from there
    core = {}
    for middle, level, _ in latencies.get("clk", []):
        core.setdefault(level, []).append(middle)
    verdict.line(f"  {'copy':9} {'at pin':>8} {'inside':>8}   (clk latency, ps: at the cells the pin feeds, "
                 f"and from there to the copy's mean register)")
    for copy, early, late, loads in by_key["slice_clock"]:
        early, late = time_ps(early, path), time_ps(late, path)
        if early is None or late is None or copy not in core:
            raise Unreadable(f"{path}: no clock latency at the clock pin or registers of {copy}")
        at_pin = (early + late) / 2
        inside = sum(core[copy]) / len(core[copy]) - at_pin
        verdict.line(f"  {copy:9} {at_pin:8.1f} {inside:8.1f}   ({loads} cells on the pin's net)")
    return mode, corner, skews


def main():
    parser = argparse.ArgumentParser(description="Judge the clock skew across both levels")
    parser.add_argument("--session", action="append", required=True)
    parser.add_argument("--expect", default="func:SS,func:FF")
    parser.add_argument("--data", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    verdict = Verdict("clock_skew", args.report)

    def body():
        verdict.line(f"Clock skew of avc_top with its eight slice copies, flat, on {args.data}")
        found = {}
        for path in args.session:
            mode, corner, skews = judge_session(verdict, path)
            found[f"{mode}:{corner}"] = skews
        missing = [session for session in args.expect.split(",") if session not in found]
        if missing:
            raise Unreadable(f"no session of {', '.join(missing)}")
        verdict.line()
        for session, skews in found.items():
            verdict.line(f"{session:8} " + ", ".join(f"{clock} {skew:.1f} ps" for clock, skew in sorted(skews.items())))

    run(verdict, body)


if __name__ == "__main__":
    main()
