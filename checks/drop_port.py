#!/usr/bin/env python3
"""Copies a flat netlist with one output port turned into an internal wire.

With --rename, instances also take the names that a reference netlist gives their registers: each
line of the file names an instance and the register it holds (a spare flop that an ECO put to use,
say), and the reference must hold exactly one instance of that register. The proof then pairs the
register by its name.
"""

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


def register_names(path):
    names = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()
            if len(words) != 2:
                raise ValueError(f"{path}:{number}: expected an instance and a register")
            names[words[0]] = words[1]
    return names


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def rename(text, names, reference):
    for instance, register in names.items():
        found = sorted(set(re.findall(rf"^\s*\S+\s+\\?({re.escape(register)}\$\S*)\s", reference, re.M)))
        if len(found) != 1:
            raise ValueError(f"the reference holds {len(found)} instances of register {register}")
        pattern = re.compile(rf"^(\s*\S+\s+){re.escape(escaped(instance).rstrip())}(\s*\()", re.M)
        text, count = pattern.subn(lambda match: match.group(1) + escaped(found[0]) + match.group(2).lstrip(), text)
        if count != 1:
            raise ValueError(f"{count} instances named {instance}")
    return text


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", required=True)
    parser.add_argument("--rename", help="file of instance and register names")
    parser.add_argument("--reference", help="netlist that names the registers, with --rename")
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args(argv)
    if bool(args.rename) != bool(args.reference):
        sys.exit("drop_port: --rename and --reference go together")
    with open(args.netlist) as handle:
        text = handle.read()
    try:
        text = drop_port(text, args.top, args.port)
        if args.rename:
            with open(args.reference) as handle:
                text = rename(text, register_names(args.rename), handle.read())
    except ValueError as error:
        sys.exit(f"drop_port: {args.netlist}: {error}")
    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
