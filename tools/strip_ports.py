#!/usr/bin/env python3
"""Copy a flat netlist with some output ports of its top turned into inner wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"strip_ports: no module {args.top} in {args.netlist}")
    ports = [name.strip() for name in header.group(1).split(",")]

    body_start = header.end()
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]
    for port in args.port:
        if port not in ports:
            sys.exit(f"strip_ports: {args.top} has no port {port}")
        ports.remove(port)
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
        body, found = declaration.subn(r"\1wire\2", body, count=1)
        if not found:
            sys.exit(f"strip_ports: {port} is not declared as an output of {args.top}")

    new_header = f"module {args.top}({', '.join(ports)});"
    with open(args.output, "w") as out:
        out.write(text[:header.start()] + new_header + body + text[body_end:])


if __name__ == "__main__":
    main()
