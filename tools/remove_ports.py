#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a gate netlist with ports of one module turned into inner wires.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    header = re.compile(r"(\bmodule\s+\\?" + re.escape(args.top) + r"\s*(?:#\s*\(.*?\)\s*)?\()(.*?)(\)\s*;)", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"module {args.top} not found in {args.netlist}")
    end = text.find("endmodule", match.end())
    if end < 0:
        sys.exit(f"module {args.top} has no endmodule")

    # port list of the header
    names = [name.strip() for name in match.group(2).split(",")]
    missing = [port for port in args.port if port not in names]
    if missing:
        sys.exit(f"ports not in {args.top}: {' '.join(missing)}")
    kept = ", ".join(name for name in names if name not in args.port)

    # declarations in the body become wires
    body = text[match.end():end]
    for port in args.port:
        declaration = re.compile(r"^(\s*)output\s+(?:wire\s+)?(\[[^\]]*\]\s*)?\\?" + re.escape(port) + r"(\s*;)", re.M)
        body, count = declaration.subn(lambda found: found.group(1) + "wire " + (found.group(2) or "") + port + found.group(3), body)
        if count != 1:
            sys.exit(f"port {port} is not declared once as an output of {args.top}")

    with open(args.output, "w") as result:
        result.write(text[:match.start()] + match.group(1) + kept + match.group(3) + body + text[end:])


if __name__ == "__main__":
    main()
