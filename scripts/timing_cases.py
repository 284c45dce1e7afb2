#!/usr/bin/env python3
"""Bad inputs for the cross-level checks, each made from a good one"""

import argparse
import re
import sys


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        sys.exit(f"timing_cases: {path}: {error.strerror}")


def third_stage(text, bit):
    """Put one more register between the second pass-through stage and pass_out[bit]"""
    port = f"pass_out[{bit}]"
    driver = re.search(r"\.(\w+)\(" + re.escape(port) + r"\)", text)
    second = re.search(r"\\u_pass_through\.north_q\[" + str(bit) + r"\]\S*\s+\(\.CLK\(([^)]+)\)", text)
    if not driver or not second:
        sys.exit(f"timing_cases: no driver of {port} or no second stage of bit {bit}")
    wire = f"pass_extra_{bit}"
    text = text.replace(driver.group(0), f".{driver.group(1)}({wire})", 1)
    cell = (f" DFFHQNx1_ASAP7_75t_R pass_extra_stage_{bit} (.CLK({second.group(1)}),\n"
            f"    .D({wire}),\n    .QN({port}));\nendmodule")
    text = re.sub(r"^ wire ", f" wire {wire};\n wire ", text, count=1, flags=re.M)
    return re.sub(r"^endmodule", lambda _: cell, text, count=1, flags=re.M)


def late_clock(text, copy, buffers):
    """Feed one slice copy's clock pin through a chain of buffers"""
    match = re.search(r"avc_slice " + re.escape(copy) + r" \(\.clk\(([^)]+)\)", text)
    if not match:
        sys.exit(f"timing_cases: no clock pin of {copy}")
    nets = [match.group(1)] + [f"late_clock_{copy}_{index}" for index in range(buffers)]
    text = text.replace(match.group(0), f"avc_slice {copy} (.clk({nets[-1]})", 1)
    cells = "".join(f" BUFx2_ASAP7_75t_R late_clock_buffer_{copy}_{index} (.A({nets[index]}),\n"
                    f"    .Y({nets[index + 1]}));\n" for index in range(buffers))
    text = re.sub(r"^ wire ", "".join(f" wire {net};\n" for net in nets[1:]) + " wire ", text, count=1, flags=re.M)
    return re.sub(r"^endmodule", lambda _: cells + "endmodule", text, count=1, flags=re.M)


def slvt_def(text):
    """Swap every RVT and LVT cell of the COMPONENTS section for its SLVT twin"""
    head, rest = text.split("\nCOMPONENTS", 1)
    body, tail = rest.split("\nEND COMPONENTS", 1)
    body = re.sub(r"(\S+_ASAP7_75t_)(R|L)\b", r"\1SL", body)
    return f"{head}\nCOMPONENTS{body}\nEND COMPONENTS{tail}"


def tight_budget(text, budget):
    """Claim a narrower spine budget than the slice was closed against"""
    text, count = re.subn(r"^set spine_budget \S+$", f"set spine_budget {budget}", text, flags=re.M)
    if count != 1:
        sys.exit("timing_cases: no spine_budget line")
    return text


def main():
    parser = argparse.ArgumentParser(description="Write a bad input for a cross-level check")
    parser.add_argument("case", choices=["third-stage", "late-clock", "slvt-def", "tight-budget"])
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--bit", type=int, default=5)
    parser.add_argument("--copy", default="u_slice5")
    parser.add_argument("--buffers", type=int, default=8)
    parser.add_argument("--budget", type=float, default=100)
    args = parser.parse_args()
    text = read(args.input)
    if args.case == "third-stage":
        text = third_stage(text, args.bit)
    elif args.case == "late-clock":
        text = late_clock(text, args.copy, args.buffers)
    elif args.case == "slvt-def":
        text = slvt_def(text)
    else:
        text = tight_budget(text, f"{args.budget:g}")
    with open(args.output, "w") as channel:
        channel.write(text)
    print(f"timing_cases: wrote {args.output} ({args.case}) from {args.input}")


if __name__ == "__main__":
    main()
