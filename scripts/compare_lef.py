#!/usr/bin/env python3
"""Abstract comparison of two slice LEFs."""

import argparse
import re
import sys


def read_lines(path):
    with open(path, encoding="utf-8") as handle:
        return handle.read().splitlines()


def significant(lines):
    """Lines as a LEF reader sees them: comment lines are dropped, and a
    comment line is all that the generator's header line is."""
    kept = []
    for number, line in enumerate(lines, 1):
        if line.lstrip().startswith("#"):
            continue
        kept.append((number, line))
    return kept


def check_abstract(path, lines):
    """Stop on a file that holds no macro with pins, so that two empty or cut
    files cannot pass as equal."""
    text = "\n".join(line for _, line in lines)
    if not re.search(r"^MACRO \S+", text, re.M) or not re.search(r"^END LIBRARY\s*$", text, re.M):
        raise ValueError(f"{path}: no MACRO or no END LIBRARY")
    pins = re.findall(r"^\s*PIN (\S+)", text, re.M)
    if not pins:
        raise ValueError(f"{path}: the macro has no pins")
    return pins


def compare(reference, candidate):
    with open(reference, "rb") as handle:
        reference_bytes = handle.read()
    with open(candidate, "rb") as handle:
        candidate_bytes = handle.read()
    reference_lines = significant(read_lines(reference))
    candidate_lines = significant(read_lines(candidate))
    pins = check_abstract(reference, reference_lines)
    check_abstract(candidate, candidate_lines)
    print(f"compare_lef: {reference}: {len(reference_lines)} lines, {len(pins)} pins")
    print(f"compare_lef: {candidate}: {len(candidate_lines)} lines")

    if reference_bytes == candidate_bytes:
        print("compare_lef: PASS, the files are equal byte for byte")
        return 0

    differences = []
    for index in range(max(len(reference_lines), len(candidate_lines))):
        ours = reference_lines[index] if index < len(reference_lines) else (None, "<end of file>")
        theirs = candidate_lines[index] if index < len(candidate_lines) else (None, "<end of file>")
        if ours[1] != theirs[1]:
            differences.append((ours, theirs))
    if not differences:
        print("compare_lef: PASS, the files differ in comment lines only")
        return 0

    print(f"compare_lef: FAIL, {len(differences)} lines differ; the first ones:")
    for (ours_number, ours), (theirs_number, theirs) in differences[:10]:
        print(f"  reference line {ours_number}: {ours.strip()}")
        print(f"  candidate line {theirs_number}: {theirs.strip()}")
    return 1


def move_pin(reference, out):
    """Write a copy of the LEF with the first pin's first shape moved north by
    one pin pitch of M4 tracks (0.336 um)."""
    lines = read_lines(reference)
    in_pin = None
    for index, line in enumerate(lines):
        match = re.match(r"^\s*PIN (\S+)", line)
        if match:
            in_pin = match.group(1)
            continue
        rect = re.match(r"^(\s*RECT\s+)([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+)(\s*;.*)$", line)
        if in_pin and rect:
            x0, y0, x1, y1 = (float(value) for value in rect.group(2, 3, 4, 5))
            lines[index] = f"{rect.group(1)}{x0:g} {y0 + 0.336:g} {x1:g} {y1 + 0.336:g}{rect.group(6)}"
            print(f"compare_lef: moved pin {in_pin} from y {y0:g} to {y0 + 0.336:g} in {out}")
            break
    else:
        raise ValueError(f"{reference}: no pin shape to move")
    with open(out, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", help="the frozen abstract")
    parser.add_argument("--candidate", help="the abstract to check")
    parser.add_argument("--move-pin-copy", metavar="LEF", help="write a copy of LEF with one pin moved")
    parser.add_argument("--out", help="where --move-pin-copy writes")
    args = parser.parse_args()
    try:
        if args.move_pin_copy:
            if not args.out:
                parser.error("--move-pin-copy needs --out")
            move_pin(args.move_pin_copy, args.out)
            return 0
        if not args.reference or not args.candidate:
            parser.error("--reference and --candidate are needed")
        return compare(args.reference, args.candidate)
    except (OSError, ValueError) as error:
        print(f"compare_lef: ERROR, {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
