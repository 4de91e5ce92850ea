import argparse
import re
import sys

ENTRY = re.compile(r"^\s*- (\S+)")


def read_lines(path):
    with open(path) as handle:
        return handle.readlines()


# NETS section as (name, lines) entries, with the lines before and after it
def split_nets(lines):
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    entries = []
    current = None
    for line in lines[start + 1:end]:
        match = ENTRY.match(line)
        if current is None:
            if not match:
                raise ValueError(f"unparsed line in NETS: {line.rstrip()}")
            current = (match.group(1), [])
        current[1].append(line)
        if line.rstrip().endswith(";"):
            entries.append(current)
            current = None
    if current is not None:
        raise ValueError(f"net {current[0]} has no end")
    return lines[:start + 1], entries, lines[end:]


def main():
    parser = argparse.ArgumentParser(description="Put the routed nets' wiring into the patched DEF.")
    parser.add_argument("--base", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        names = {line.strip() for line in handle if line.strip()}
    head, base, tail = split_nets(read_lines(args.base))
    _, routed, _ = split_nets(read_lines(args.routed))
    routed = {name.replace("\\", ""): lines for name, lines in routed}

    missing = sorted(names - set(routed))
    if missing:
        sys.exit(f"splice: not in the routed DEF: {' '.join(missing)}")
    out = list(head)
    spliced = 0
    for name, lines in base:
        key = name.replace("\\", "")
        if key in names:
            out.extend(routed[key])
            spliced += 1
        else:
            out.extend(lines)
    out.extend(tail)
    if spliced != len(names):
        sys.exit(f"splice: {spliced} of {len(names)} nets found in the patched DEF")
    with open(args.out, "w") as handle:
        handle.writelines(out)
    print(f"splice: wiring of {spliced} nets taken from the routed DEF")


if __name__ == "__main__":
    main()
