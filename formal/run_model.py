#!/usr/bin/env python3
# Murphi model runner

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

FAULT_LINE = re.compile(r"^  FAULT : 0;$", re.MULTILINE)
FAULT_CONSTANT = re.compile(r"^  (\w+) : (\d+);\s+-- expect: (.+)$", re.MULTILINE)
STATUS_CLEAN = re.compile(r"^\s*No error found\.", re.MULTILINE)
STATUS_ERRORS = re.compile(r"^\s*(\d+) error\(s\) found\.", re.MULTILINE)
EXPLORED = re.compile(r"^\s*(\d+) states, (\d+) rules fired in (\d+)s\.", re.MULTILINE)
ERROR_HEAD = "The following is the error trace for the error:"
COVER = re.compile(r'^\s*cover "(.+)" (hit (\d+) times|not hit)', re.MULTILINE)


def fail(message):
    print(f"model: FAIL {message}", flush=True)
    sys.exit(1)


def run(command, log):
    with open(log, "w") as stream:
        return subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode


def check(args, source, name, fault):
    out_dir = Path(args.out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    label = name if fault == 0 else f"{name} fault {fault}"
    stem = out_dir / (name if fault == 0 else f"{name}_fault{fault}")

    # Set the fault constant in a copy of the model
    text = source.read_text()
    if fault != 0:
        text, count = FAULT_LINE.subn(f"  FAULT : {fault};", text)
        if count != 1:
            fail(f"{label}: no FAULT constant to set in {source}")
    model = stem.with_suffix(".m")
    model.write_text(text)

    # Generate the checker
    print(f"model: {label}: generating", flush=True)
    command = [args.rumur, "--deadlock-detection", "stuttering",
               "--threads", str(args.threads), "--output", str(stem) + ".c", str(model)]
    if run(command, str(stem) + ".rumur.log") != 0:
        fail(f"{label}: model generation failed, see {stem}.rumur.log")

    # Compile it
    print(f"model: {label}: compiling", flush=True)
    command = [args.cc, "-std=c11", "-O2", "-mcx16", "-o", str(stem),
               str(stem) + ".c", "-lpthread"]
    if run(command, str(stem) + ".cc.log") != 0:
        fail(f"{label}: compilation failed, see {stem}.cc.log")

    # Run it within the time limit
    print(f"model: {label}: checking", flush=True)
    log = Path(str(stem) + ".log")
    start = time.monotonic()
    try:
        with open(log, "w") as stream:
            status = subprocess.run([str(stem)], stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=args.time_limit).returncode
    except subprocess.TimeoutExpired:
        fail(f"{label}: ran past {args.time_limit} s, see {log}")
    elapsed = time.monotonic() - start

    # Read the result
    report = log.read_text()
    explored = EXPLORED.search(report)
    if explored is None:
        fail(f"{label}: no state count in {log}")
    states = int(explored.group(1))
    clean = STATUS_CLEAN.search(report) is not None
    errors = STATUS_ERRORS.search(report)
    if clean == (errors is not None):
        fail(f"{label}: no result line in {log}")
    first_error = ""
    if errors is not None:
        lines = report.split(ERROR_HEAD, 1)
        if len(lines) == 2:
            first_error = next((line.strip() for line in lines[1].splitlines() if line.strip()), "")
        else:
            first_error = next((f'cover "{c[0]}" not hit' for c in COVER.findall(report)
                                if c[1] == "not hit"), "")
        if not first_error:
            fail(f"{label}: error without a message in {log}")
    summary = f"{states} states in {elapsed:.0f} s"
    return clean, status, first_error, summary, log


def main():
    parser = argparse.ArgumentParser(description="Check a Murphi model with rumur.")
    parser.add_argument("model")
    parser.add_argument("--faults", action="store_true",
                        help="run every fault variant listed in the model")
    parser.add_argument("--rumur", default="rumur")
    parser.add_argument("--cc", default="gcc")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--time-limit", type=int, default=300)
    parser.add_argument("--out-dir", default="build/model")
    args = parser.parse_args()

    # Find the tools and the model
    for tool in (args.rumur, args.cc):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    source = Path(args.model)
    if not source.is_file():
        fail(f"{source} not found")
    name = source.stem

    # Check the model as written
    if not args.faults:
        clean, status, first_error, summary, log = check(args, source, name, 0)
        if not clean or status != 0:
            fail(f"{name}: {first_error or 'checker exit status ' + str(status)}, "
                 f"{summary}, see {log}")
        print(f"model: PASS {name}: no error, {summary}", flush=True)
        return

    # Check that every fault variant ends as its comment expects
    faults = FAULT_CONSTANT.findall(source.read_text())
    if not faults:
        fail(f"{name}: no fault variants listed")
    missed = []
    for constant, number, expected in faults:
        label = f"{name} fault {number} ({constant})"
        clean, status, first_error, summary, log = check(args, source, name, int(number))
        if expected.strip() == "no error":
            found = clean and status == 0
        else:
            found = not clean and status != 0 and expected.strip() in first_error
        outcome = first_error or "no error"
        if found:
            print(f"model: PASS {label}: {outcome}, as expected, {summary}", flush=True)
        else:
            print(f"model: MISS {label}: {outcome}, expected {expected.strip()}, "
                  f"{summary}, see {log}", flush=True)
            missed.append(label)
    if missed:
        fail(f"{len(missed)} fault variants did not end as expected: {', '.join(missed)}")


if __name__ == "__main__":
    main()
