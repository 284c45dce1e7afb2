#!/usr/bin/env python3
"""Clock skew across both levels"""

import argparse
import os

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
    table = {"clocks": [], "levels": [], "pins": [], "read": by_key["read"]}
    for clock, entries in sorted(latencies.items()):
        entries.sort()
        (low, _, low_pin), (high, _, high_pin) = entries[0], entries[-1]
        skews[clock] = high - low
        table["clocks"].append((clock, high - low, len(entries), low, low_pin, high, high_pin))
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
            table["levels"].append((clock, level, len(values), min(values), max(values),
                                    sum(values) / len(values)))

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
        table["pins"].append((copy, at_pin, inside))
    return mode, corner, skews, table


def write_table(path, tables, data, sessions):
    """The skew of each clock across both levels, the latency by level and at each slice clock pin"""
    lines = [
        "Clock skew across avc_top and its eight slice copies",
        "",
        f"Written by scripts/clock_skew.py from the flat sessions {', '.join(sessions)} on {data}.",
        "Each register's latency is taken midway between its early and late clock arrival, with",
        "propagated clocks, in ps. Skew is the spread of that latency over every register of a",
        f"clock on both levels, against the limit of {SKEW_LIMIT_PS:.0f} ps.",
        "",
        "Skew by clock",
        f"{'mode':5} {'corner':6} {'clock':9} {'skew':>7} {'limit':>6} {'registers':>9}  earliest and latest register",
    ]
    for (mode, corner), table in tables.items():
        for clock, skew, count, low, low_pin, high, high_pin in table["clocks"]:
            lines.append(f"{mode:5} {corner:6} {clock:9} {skew:7.1f} {SKEW_LIMIT_PS:6.0f} {count:9d}  "
                         f"{low:.1f} at {low_pin}, {high:.1f} at {high_pin}")
    lines += ["", "Latency by level",
              f"{'mode':5} {'corner':6} {'clock':9} {'level':9} {'registers':>9} {'least':>8} {'most':>8} {'mean':>8}"]
    for (mode, corner), table in tables.items():
        for clock, level, count, least, most, mean in table["levels"]:
            lines.append(f"{mode:5} {corner:6} {clock:9} {level:9} {count:9d} {least:8.1f} {most:8.1f} {mean:8.1f}")
    lines += ["", "clk latency at each slice clock pin, and from there to the copy's mean register",
              f"{'mode':5} {'corner':6} {'copy':9} {'at pin':>8} {'inside':>8}"]
    for (mode, corner), table in tables.items():
        for copy, at_pin, inside in table["pins"]:
            lines.append(f"{mode:5} {corner:6} {copy:9} {at_pin:8.1f} {inside:8.1f}")
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as channel:
        channel.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Judge the clock skew across both levels")
    parser.add_argument("--session", action="append", required=True)
    parser.add_argument("--expect", default="func:SS,func:FF")
    parser.add_argument("--data", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--table", help="write the skew of each clock and the latency by level to TABLE")
    args = parser.parse_args()
    verdict = Verdict("clock_skew", args.report)

    def body():
        verdict.line(f"Clock skew of avc_top with its eight slice copies, flat, on {args.data}")
        found = {}
        tables = {}
        for path in args.session:
            mode, corner, skews, table = judge_session(verdict, path)
            found[f"{mode}:{corner}"] = skews
            tables[(mode, corner)] = table
        missing = [session for session in args.expect.split(",") if session not in found]
        if missing:
            raise Unreadable(f"no session of {', '.join(missing)}")
        verdict.line()
        for session, skews in found.items():
            verdict.line(f"{session:8} " + ", ".join(f"{clock} {skew:.1f} ps" for clock, skew in sorted(skews.items())))
        if args.table:
            write_table(args.table, tables, args.data, args.session)
            print(f"clock_skew: table in {args.table}")

    run(verdict, body)


if __name__ == "__main__":
    main()
