#!/usr/bin/env python3
"""Copies a flat netlist with one output port turned into an internal wire."""

import argparse
import re
import sys


def drop_port(text, top, port):
    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if not header:
        raise ValueError(f"no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        raise ValueError(f"{port} is not a port of {top}")
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;", re.M)
    text, count = declaration.subn(rf"\1wire\2{port};", text, count=1)
    if count != 1:
        raise ValueError(f"no output declaration of {port}")
    return text


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", required=True)
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args(argv)
    with open(args.netlist) as handle:
        text = handle.read()
    try:
        text = drop_port(text, args.top, args.port)
    except ValueError as error:
        sys.exit(f"drop_port: {args.netlist}: {error}")
    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
