#!/usr/bin/env python3
"""Install order check: no merge entry waits for more installs of its slice than the round-robin bound.

A run fails when its monitor flags a wait, when a merge buffer's summary is missing, or when the
testbench or the simulator reports a failure."""

import argparse
import pathlib
import re
import sys

MONITORS = {"slice": 1, "top": 8}
FIELDS = ["entries", "bound", "cycles", "installs", "waits", "longest", "entry", "cycle", "over"]
SUMMARY = re.compile(r"^INSTALL_ORDER (\S+) (entries .*)$")
OVER = re.compile(r"^INSTALL_ORDER (\S+) OVER (.*)$")


def judge(path, status_path, monitors):
    """Return the run's summaries by instance and its failures."""
    failures = []
    text = path.read_text(errors="replace") if path.is_file() else ""
    if not text:
        return {}, ["no log"]
    status = status_path.read_text().strip() if status_path.is_file() else "missing"
    if status != "0":
        failures.append(f"simulator exit status {status}")
    if "BENCH FAIL" in text or not re.search(r"^BENCH PASS$", text, re.M):
        failures.append("testbench verdict not PASS")

    summaries = {}
    for line in text.splitlines():
        over = OVER.match(line)
        if over:
            failures.append(f"{over.group(1)}: {over.group(2)}")
            continue
        match = SUMMARY.match(line)
        if not match:
            if line.startswith("INSTALL_ORDER"):
                failures.append(f"unparsed line: {line}")
            continue
        words = match.group(2).split()
        if words[0::2] != FIELDS or not all(value.isdigit() for value in words[1::2]):
            failures.append(f"unparsed line: {line}")
            continue
        summaries[match.group(1)] = dict(zip(FIELDS, (int(value) for value in words[1::2])))
    if len(summaries) != monitors:
        failures.append(f"{len(summaries)} merge buffer summaries, {monitors} expected")
    for instance, counts in summaries.items():
        if counts["over"] or counts["longest"] > counts["bound"]:
            failures.append(f"{instance}: {counts['over']} waits over the bound of {counts['bound']}")
    return summaries, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--logs", required=True, type=pathlib.Path, help="folder of run logs")
    parser.add_argument("--runs", required=True, type=pathlib.Path, help="file of 'bench plusargs' lines")
    parser.add_argument("--report", type=pathlib.Path)
    args = parser.parse_args()

    runs = [line.split(maxsplit=1) for line in args.runs.read_text().splitlines() if line.strip()]
    if not runs:
        raise SystemExit("install order: no runs listed")

    lines = [f"{'run':<28} {'installs':>8} {'waits':>7} {'longest':>7} {'bound':>5}  where"]
    failed = []
    longest_all = 0
    for bench, plusargs in runs:
        name = bench + "_" + plusargs.lstrip("+").replace(" +", ",").replace("=", "_")
        print(f"install order: reading {name}.log")
        summaries, failures = judge(args.logs / f"{name}.log", args.logs / f"{name}.status", MONITORS[bench])
        installs = sum(counts["installs"] for counts in summaries.values())
        waits = sum(counts["waits"] for counts in summaries.values())
        where, worst = "", None
        if summaries:
            where, worst = max(summaries.items(), key=lambda item: item[1]["longest"])
            longest_all = max(longest_all, worst["longest"])
            where = (f"{where.split('.u_install_order_monitor')[0]} entry {worst['entry']} cycle {worst['cycle']}"
                     if worst["longest"] else "")
        lines.append(f"{bench + ' ' + plusargs:<28} {installs:>8} {waits:>7} "
                     f"{worst['longest'] if worst else '-':>7} {worst['bound'] if worst else '-':>5}  {where}".rstrip())
        for failure in failures:
            failed.append(f"{bench} {plusargs}: {failure}")

    if longest_all == 0 and not failed:
        failed.append("no entry saw another entry installed while it waited, so the order was not exercised")
    lines += failed
    lines.append("install order: " + (f"FAIL, {len(failed)} findings" if failed else
                 f"PASS, at most {longest_all} installs ahead of a waiting entry in {len(runs)} runs"))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        args.report.write_text(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
