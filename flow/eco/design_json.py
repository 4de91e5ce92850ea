#!/usr/bin/env python3
"""Design file of a revision: the base's, with its sources, bench and model taken from the patched copy."""
import argparse
import json

MOVED = ("rtl/", "tb/", "model/")


def moved(value, source):
    if isinstance(value, str):
        return source + "/" + value if value.startswith(MOVED) else value
    if isinstance(value, list):
        return [moved(item, source) for item in value]
    if isinstance(value, dict):
        return {key: moved(item, source) for key, item in value.items()}
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="designs/<level>.json")
    parser.add_argument("output", help="designs/<level>.<revision>.json")
    parser.add_argument("--source", required=True, help="the patched copy, such as build/eco/<revision>/src")
    parser.add_argument("--run", action="append", default=[], help="a bench run that the revision adds")
    args = parser.parse_args()
    with open(args.base) as handle:
        design = json.load(handle)
    design = moved(design, args.source.rstrip("/"))
    plusargs = design.get("bench", {}).get("plusargs")
    if plusargs is not None:
        plusargs += [f"+test={run}" for run in args.run if f"+test={run}" not in plusargs]
    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
