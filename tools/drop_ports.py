#!/usr/bin/env python3
"""Netlist copy without some output ports"""

import argparse
import re
import sys


def drop_ports(text, module, ports):
    header = re.search(r"^module\s+" + re.escape(module) + r"\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        raise ValueError(f"no module {module}")
    end = text.find("endmodule", header.end())
    if end < 0:
        raise ValueError(f"module {module} has no end")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            raise ValueError(f"module {module} has no port {port}")

    # Take the ports out of the header
    kept = [name for name in names if name not in ports]
    new_header = f"module {module} (" + ",\n    ".join(kept) + ");"
    body = text[header.end():end]

    # Keep each port's net as a wire, so that what drives it stays
    for port in ports:
        pattern = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = pattern.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body, count=1)
        if count != 1:
            raise ValueError(f"port {port} of {module} is no output")
    return text[:header.start()] + new_header + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with some output ports turned into wires")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    args = parser.parse_args()
    try:
        text = open(args.netlist).read()
        result = drop_ports(text, args.top, args.port)
        open(args.copy, "w").write(result)
    except (OSError, ValueError) as error:
        print(f"drop_ports: FAIL, {error}")
        return 1
    print(f"drop_ports: {args.copy} has no port {', '.join(args.port)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
