"""Raw reports of the flat sessions and the judged reports written from them"""

import os
import sys

COPIES = [f"u_slice{index}" for index in range(8)]

# Rows that every flat session writes while it loads the design, with their least field counts
LOAD_FIELDS = {"session": 3, "read": 4, "copies": 9, "annotation": 3, "unannotated": 2, "clocks": 2,
               "derates": 3, "end": 1}


class Unreadable(Exception):
    """An input that a check cannot read"""


def read_raw(path, fields):
    """Rows of a session's raw report, each a list of tab-separated fields.

    fields maps each known first field to the least number of fields of its row.
    A row with another first field, or too few fields, makes the report unreadable,
    and so does a report that stops before its end row.
    """
    try:
        with open(path) as channel:
            lines = channel.read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    rows = []
    for number, line in enumerate(lines, 1):
        row = line.split("\t")
        if row[0] not in fields or len(row) < fields[row[0]]:
            raise Unreadable(f"{path}:{number}: unparsed line: {line[:100]}")
        rows.append(row)
    if not rows or rows[-1] != ["end"]:
        raise Unreadable(f"{path}: the session stopped before its end")
    return rows


def read_session(path, fields, needed):
    """Rows of a flat session's raw report by their first field, with the design as loaded"""
    by_key = {}
    for row in read_raw(path, dict(LOAD_FIELDS, **fields)):
        by_key.setdefault(row[0], []).append(row[1:])
    for key in ["session", "read", "copies", "annotation", "clocks", "derates"] + needed:
        if key not in by_key:
            raise Unreadable(f"{path}: no {key} rows")
    if by_key["copies"][0] != COPIES:
        raise Unreadable(f"{path}: copies {' '.join(by_key['copies'][0])}")
    return by_key


def judge_loading(verdict, by_key, path):
    """Print what a session read, and judge that every copy has its own parasitics"""
    mode, corner = by_key["session"][0]
    verdict.line()
    verdict.line(f"{mode} at {corner}, clocks {by_key['clocks'][0][0]}")
    reads = {"netlist": [], "spef": [], "sdc": []}
    for kind, level, file in by_key["read"]:
        reads.setdefault(kind, []).append((level, file))
        if level == "avc_top" or kind == "netlist":
            verdict.line(f"  read {kind} of {level}: {file}")
    for file in sorted(set(file for level, file in reads["spef"] if level != "avc_top")):
        verdict.line(f"  read spef of the slice: {file}")
    verdict.line(f"  {by_key['derates'][0][0]} library cell derates from {by_key['derates'][0][1]}")
    if not all(reads.values()):
        raise Unreadable(f"{path}: a netlist, parasitics or constraints read is missing")
    spef_paths = [level for level, _ in reads["spef"] if level != "avc_top"]
    verdict.judge(spef_paths == COPIES, f"slice parasitics read under the paths {' '.join(spef_paths)}")
    counts = {row[0]: row[1] for row in by_key["annotation"]}
    if any(level not in counts for level in ["avc_top"] + COPIES):
        raise Unreadable(f"{path}: no annotation count for some level")
    verdict.judge(all(counts[level] == "0" for level in ["avc_top"] + COPIES),
                  "loaded drivers without parasitics: "
                  + ", ".join(f"{level} {counts[level]}" for level in ["avc_top"] + COPIES))
    for row in by_key.get("unannotated", [])[:3]:
        verdict.line(f"        for example {row[0]}")
    return mode, corner


def time_ps(text, where):
    """A time from a raw report; None where the timer found no path"""
    if text == "none":
        return None
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{where}: {text} is no time")


class Verdict:
    """Lines of a judged report, printed as they come and written at the end"""

    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.lines = []
        self.misses = []

    def line(self, text=""):
        print(text)
        self.lines.append(text)

    def judge(self, passed, text):
        self.line(f"  {'pass' if passed else 'MISS'}  {text}")
        if not passed:
            self.misses.append(text)
        return passed

    def finish(self, error=None):
        """Write the report and give the exit status: 2 when it could not run, 1 on a miss"""
        if error is not None:
            self.line(f"{self.name}: FAIL, cannot run: {error}")
            status = 2
        elif self.misses:
            self.line(f"{self.name}: FAIL, {len(self.misses)} misses")
            status = 1
        else:
            self.line(f"{self.name}: PASS")
            status = 0
        os.makedirs(os.path.dirname(os.path.abspath(self.path)), exist_ok=True)
        with open(self.path, "w") as channel:
            channel.write("\n".join(self.lines) + "\n")
        print(f"{self.name}: report in {self.path}")
        return status


def run(verdict, body):
    """Run a check's body and leave with the verdict's status"""
    try:
        body()
    except (Unreadable, ValueError, KeyError, IndexError) as error:
        sys.exit(verdict.finish(error))
    sys.exit(verdict.finish())
