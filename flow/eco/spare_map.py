import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Pair each spare flop that the patch used with its register's name in a synthesized netlist.")
    parser.add_argument("--registers", required=True, help="lines of 'SPARE REGISTER' from the spare patch")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        names = set(re.findall(r"^\s*\w+\s+\\(\S+)\s+\(", handle.read(), re.M))
    lines = []
    with open(args.registers) as handle:
        for line in handle:
            if not line.strip():
                continue
            spare, register = line.split()
            found = sorted(name for name in names if name.startswith(register + "$"))
            if len(found) != 1:
                sys.exit(f"spare map: {len(found)} registers {register} in {args.netlist}, expected one")
            lines.append(f"{spare} {found[0]}\n")
    if not lines:
        sys.exit(f"spare map: no spare flop in {args.registers}")
    with open(args.out, "w") as handle:
        handle.writelines(lines)


if __name__ == "__main__":
    main()
