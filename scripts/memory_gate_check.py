#!/usr/bin/env python3
"""SRAM clock gate check: every access kind meets a gated SRAM, and no access finds its clock stopped.

The testbench's own verdict of each run is listed, not judged: the sign-off bench check judges it."""

import argparse
import pathlib
import re
import sys

KINDS = ["init", "walk_read", "walk_write", "rmw_read", "rmw_write", "data_rmw", "lookup", "retry"]
FIELDS = ["cycles", "tag_gated", "data_gated"] + KINDS + ["misses"]
LINE = re.compile(r"^MEMORY_GATE (\S+) (.*)$")


def parse_log(path, slices):
    text = path.read_text(errors="replace")
    if "BENCH FAIL" in text:
        verdict = "FAIL"
    elif re.search(r"^BENCH PASS$", text, re.M):
        verdict = "PASS"
    else:
        raise SystemExit(f"memory gates: {path.name} has no verdict of the testbench")
    if re.search(r"memory gate: .* clock gated", text):
        first = re.search(r".*memory gate: .* clock gated.*", text).group(0)
        raise SystemExit(f"memory gates: {path.name}: {first.strip()}")
    counts = {}
    for line in text.splitlines():
        match = LINE.match(line)
        if not match:
            if line.startswith("MEMORY_GATE"):
                raise SystemExit(f"memory gates: {path.name}: unparsed line: {line}")
            continue
        words = match.group(2).split()
        if len(words) != 2 * len(FIELDS) or words[0::2] != FIELDS:
            raise SystemExit(f"memory gates: {path.name}: unparsed line: {line}")
        try:
            counts[match.group(1)] = dict(zip(FIELDS, (int(value) for value in words[1::2])))
        except ValueError:
            raise SystemExit(f"memory gates: {path.name}: unparsed line: {line}")
    if len(counts) != slices:
        raise SystemExit(f"memory gates: {path.name}: {len(counts)} slice monitors reported, {slices} expected")
    return counts, verdict


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--logs", required=True, type=pathlib.Path, help="folder of run logs")
    parser.add_argument("--runs", required=True, type=pathlib.Path, help="file of the runs' plusargs")
    parser.add_argument("--slices", type=int, default=8)
    parser.add_argument("--report", type=pathlib.Path)
    args = parser.parse_args()

    runs = [line.strip() for line in args.runs.read_text().splitlines() if line.strip()]
    if not runs:
        raise SystemExit("memory gates: no runs listed")
    total = {field: 0 for field in FIELDS}
    rows = []
    for plusargs in runs:
        name = plusargs.lstrip("+").replace(" +", ",").replace("=", "_")
        path = args.logs / f"{name}.log"
        if not path.is_file():
            raise SystemExit(f"memory gates: no log {path}")
        print(f"memory gates: reading {path.name}")
        counts, verdict = parse_log(path, args.slices)
        run_total = {field: sum(slice_counts[field] for slice_counts in counts.values()) for field in FIELDS}
        rows.append((plusargs, run_total, verdict))
        for field in FIELDS:
            total[field] += run_total[field]

    lines = ["run                      bench " + " ".join(f"{field:>10}" for field in FIELDS)]
    for plusargs, run_total, verdict in rows + [("all", total, "")]:
        lines.append(f"{plusargs:<24} {verdict:<5} " + " ".join(f"{run_total[field]:>10}" for field in FIELDS))
    failed_runs = [plusargs for plusargs, _, verdict in rows if verdict != "PASS"]
    if failed_runs:
        lines.append("testbench verdict FAIL in this simulator (the bench is judged by the sign-off bench check, "
                     "not here): " + ", ".join(failed_runs))
    tag_open = 1.0 - total["tag_gated"] / total["cycles"] if total["cycles"] else 0.0
    data_open = 1.0 - total["data_gated"] / total["cycles"] if total["cycles"] else 0.0
    lines.append(f"tag SRAM clock enabled in {100 * tag_open:.1f}% of cycles, data SRAMs in {100 * data_open:.1f}%")

    failures = []
    if total["misses"]:
        failures.append(f"{total['misses']} accesses found their SRAM clock gated")
    for kind in KINDS:
        if total[kind] == 0:
            failures.append(f"no run made a {kind} access")
    lines.append("memory gates: " + ("FAIL, " + "; ".join(failures) if failures else
                 "PASS, every access kind met a gated SRAM with its clock enabled"))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        args.report.write_text(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
