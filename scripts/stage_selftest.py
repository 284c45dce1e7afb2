#!/usr/bin/env python3
"""Layout stage on a broken input"""

import argparse
import os
import shlex
import shutil
import subprocess
import sys


def run(command, log, environment, limit):
    with open(log, "w") as output:
        try:
            return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                  env=environment, timeout=limit).returncode
        except subprocess.TimeoutExpired:
            return None


def main():
    parser = argparse.ArgumentParser(description="Run a slice layout stage on a copy of the flow with one "
                                     "input broken, and pass only if the stage stops with the expected message")
    parser.add_argument("--name", required=True)
    parser.add_argument("--run", required=True, help="command that runs a layout script")
    parser.add_argument("--stage", required=True, help="script in flow/avc_slice, without .tcl")
    parser.add_argument("--database", required=True, help="database that the stage opens")
    parser.add_argument("--work", required=True)
    parser.add_argument("--sdc", nargs=2, metavar=("CASE", "REPLACES"), help="SDC that stands in for one of constraints/")
    parser.add_argument("--edit", help="script that breaks the database, given as DATABASE")
    parser.add_argument("--expect", required=True, help="text that the stage log must hold")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    name = f"selftest {args.name}"

    # Copy the flow, its tool hooks and constraints, and the database the stage starts from
    work = os.path.abspath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    project = os.path.join(work, "project")
    build = os.path.join(work, "build")
    os.makedirs(os.path.join(build, "reports"))
    for folder in ("flow", "constraints", "tools"):
        shutil.copytree(folder, os.path.join(project, folder))
    database = os.path.join(build, os.path.basename(args.database))
    try:
        shutil.copyfile(args.database, database)
    except OSError as error:
        print(f"{name}: FAIL, cannot copy the database: {error}")
        return 1

    # Break the input
    if args.sdc:
        case, replaced = args.sdc
        if not os.path.isfile(os.path.join(project, replaced)):
            print(f"{name}: FAIL, {replaced} is not in the flow's constraints")
            return 1
        shutil.copyfile(case, os.path.join(project, replaced))
        print(f"{name}: {replaced} replaced by {case}")
    environment = dict(os.environ, SLICE_BUILD=build)
    if args.edit:
        log = os.path.join(work, "edit.log")
        status = run(shlex.split(args.run) + [os.path.abspath(args.edit)], log,
                     dict(environment, DATABASE=database), args.timeout)
        if status != 0:
            print(f"{name}: FAIL, the edit {args.edit} did not run, see {log}")
            return 1
        print(f"{name}: {os.path.basename(database)} broken by {args.edit}")

    # Run the stage, which must stop with the expected message
    print(f"{name}: running the {args.stage} stage")
    log = os.path.join(work, f"{args.stage}.log")
    script = os.path.join(project, "flow", "avc_slice", f"{args.stage}.tcl")
    status = run(shlex.split(args.run) + [script], log, environment, args.timeout)
    text = open(log, errors="replace").read()
    if status is None:
        print(f"{name}: FAIL, the stage ran past {args.timeout} s, see {log}")
        return 1
    if status == 0:
        print(f"{name}: FAIL, the stage passed the broken input, see {log}")
        return 1
    lines = [line for line in text.splitlines() if args.expect in line]
    if not lines:
        print(f"{name}: FAIL, the stage stopped without '{args.expect}', see {log}")
        print("\n".join(text.splitlines()[-10:]))
        return 1
    print(f"{name}: PASS, the stage stopped (exit {status}): {lines[0].strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
