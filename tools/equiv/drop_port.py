#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Turn output ports of a netlist's top module into plain wires.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("--map", help="file of instances to rename, one 'OLD NEW' a line, such as a spare flop that took an RTL register's place")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    header = re.compile(r"\bmodule\s+\\?" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"drop_port: no module {args.top} in {args.netlist}")
    end = text.find("endmodule", match.end())
    names = [name.strip() for name in match.group(1).split(",")]
    body = text[match.end():end]

    for port in args.port:
        if port not in names:
            sys.exit(f"drop_port: {port} is no port of {args.top}")
        names.remove(port)
        # Only a declaration of the port alone is rewritten, so a shared one fails here.
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"(\s*;)", re.M)
        body, count = declaration.subn(r"\1wire\2" + port + r"\3", body)
        if count != 1:
            sys.exit(f"drop_port: {count} declarations of {port} in {args.top}, expected one")

    if args.map:
        with open(args.map) as handle:
            pairs = [line.split() for line in handle if line.strip()]
        for pair in pairs:
            if len(pair) != 2:
                sys.exit(f"drop_port: unparsed line in {args.map}: {' '.join(pair)}")
            old, new = pair
            instance = re.compile(r"^(\s*\w+\s+)\\?" + re.escape(old) + r"(\s+\()", re.M)
            body, count = instance.subn(lambda found: found.group(1) + "\\" + new + " " + found.group(2), body)
            if count != 1:
                sys.exit(f"drop_port: {count} instances {old} in {args.top}, expected one")

    ports = ",\n    ".join(names)
    text = text[:match.start(1)] + ports + text[match.end(1):match.end()] + body + text[end:]
    with open(args.output, "w") as result:
        result.write(text)


if __name__ == "__main__":
    main()
