import argparse
import re
import sys
from collections import defaultdict

ENTRY = re.compile(r"^\s*- (\S+)")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def sections(path):
    """Lines of each section of a DEF, and the units line."""
    found = defaultdict(list)
    name = None
    units = 1000
    with open(path) as handle:
        for line in handle:
            if name is None:
                match = re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|VIAS|NONDEFAULTRULES)\s", line)
                if match:
                    name = match.group(1)
                    continue
                match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                elif re.match(r"^(DIEAREA|ROW|TRACKS|GCELLGRID)\b", line):
                    found["HEADER"].append(line.strip())
                continue
            if line.startswith("END " + name):
                name = None
                continue
            found[name].append(line)
    return found, units


def entries(lines):
    """Statements of a section, keyed by name, each as one line of words."""
    result = {}
    current = None
    for line in lines:
        match = ENTRY.match(line)
        if current is None:
            if not match:
                raise ValueError(f"unparsed line: {line.rstrip()}")
            current = [match.group(1), []]
        current[1].append(line.strip())
        if line.rstrip().endswith(";"):
            result[current[0].replace("\\", "")] = " ".join(current[1])
            current = None
    if current is not None:
        raise ValueError(f"statement of {current[0]} has no end")
    return result


def wiring(statement):
    """Segments and vias of a regular net's routing, as (layer, item) pairs."""
    items = []
    routed = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b", statement, maxsplit=1)
    if len(routed) < 2:
        return items
    body = routed[1].rstrip(" ;")
    for part in re.split(r"\bNEW\b", body):
        words = part.split()
        if not words:
            continue
        layer = words[0]
        rest = " ".join(words[1:])
        rest = re.sub(r"\+ \w+.*$", "", rest)
        points = []
        last = [None, None]
        for x, y, _ in POINT.findall(rest):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            points.append((x, y))
            last = [x, y]
        tail = POINT.sub("", rest).split()
        rect = re.search(r"RECT\s*\(([^)]*)\)", rest)
        vias = [word for word in tail if word.startswith("VIA") or re.match(r"^[A-Za-z_].*via", word, re.I)]
        for first, second in zip(points, points[1:]):
            items.append((layer, ("wire", first, second)))
        if rect:
            items.append((layer, ("rect", points[0], rect.group(1).split())))
        for via in vias:
            items.append((via, ("via", points[-1])))
        if len(points) == 1 and not rect and not vias:
            items.append((layer, ("point", points[0])))
    return items


def via_layers(name):
    """Cut layers of a via by its name: VIA45 joins M4 and M5 through V4."""
    match = re.match(r"^VIA(\d)(\d)", name)
    return f"V{match.group(1)}" if match else name


def main():
    parser = argparse.ArgumentParser(description="Compare a metal-only ECO's DEF with its start.")
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--held", nargs="+", default=["M5", "M6", "M7", "V4", "V5", "V6"])
    parser.add_argument("--nets", help="file of the nets that the patch may change")
    parser.add_argument("--lengths", nargs="*", default=[], help="nets whose routed length is reported")
    args = parser.parse_args()

    start, units = sections(args.start)
    final, _ = sections(args.final)
    allowed = set()
    if args.nets:
        with open(args.nets) as handle:
            allowed = {line.strip() for line in handle if line.strip()}
    faults = []

    for section in ("HEADER",):
        if start[section] != final[section]:
            faults.append("die, rows or tracks differ")
    for section in ("COMPONENTS", "PINS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES"):
        before = entries(start[section]) if section != "SPECIALNETS" else "".join(start[section])
        after = entries(final[section]) if section != "SPECIALNETS" else "".join(final[section])
        if section == "SPECIALNETS":
            if before != after:
                faults.append("special nets differ")
            print(f"{section.lower()}: {'same' if before == after else 'changed'}")
            continue
        added = sorted(set(after) - set(before))
        removed = sorted(set(before) - set(after))
        changed = sorted(name for name in set(before) & set(after) if before[name] != after[name])
        print(f"{section.lower()}: {len(before)} in the start, {len(added)} added, {len(removed)} removed, "
              f"{len(changed)} changed")
        for name in (added + removed + changed)[:20]:
            print(f"  {section.lower()} differs: {name}")
        if added or removed or changed:
            faults.append(f"{section.lower()} differ")

    before = entries(start["NETS"])
    after = entries(final["NETS"])
    new_nets = sorted(set(after) - set(before))
    gone = sorted(set(before) - set(after))
    print(f"nets: {len(before)} in the start, {len(new_nets)} added, {len(gone)} removed")
    if gone:
        faults.append("nets removed: " + " ".join(gone[:10]))
    held = set(args.held)
    held_changed = []
    low_changed = []
    for name in sorted(set(before) | set(after)):
        old = wiring(before.get(name, ""))
        new = wiring(after.get(name, ""))
        old_held = sorted(item for item in old if via_layers(item[0]) in held)
        new_held = sorted(item for item in new if via_layers(item[0]) in held)
        if old_held != new_held:
            held_changed.append(name)
        old_low = sorted(item for item in old if via_layers(item[0]) not in held)
        new_low = sorted(item for item in new if via_layers(item[0]) not in held)
        connections = lambda text: re.split(r"\+ ", text, maxsplit=1)[0]
        if old_low != new_low or connections(before.get(name, "")) != connections(after.get(name, "")):
            low_changed.append(name)
    print(f"nets with wiring changed on {' '.join(args.held)}: {len(held_changed)}")
    for name in held_changed[:20]:
        print(f"  held wiring differs: {name}")
    if held_changed:
        faults.append("wiring changed on held layers")
    print(f"nets changed below them: {len(low_changed)}")
    for name in low_changed:
        print(f"  changed: {name}{'' if not allowed or name in allowed else '  (not in the patch)'}")
    if allowed and set(low_changed) - allowed:
        faults.append("nets outside the patch changed")

    for name in args.lengths:
        per_layer = defaultdict(float)
        vias = defaultdict(int)
        for layer, item in wiring(after.get(name, "")):
            if item[0] == "wire":
                (x0, y0), (x1, y1) = item[1], item[2]
                per_layer[layer] += (abs(x1 - x0) + abs(y1 - y0)) / units
            elif item[0] == "via":
                vias[via_layers(layer)] += 1
        total = sum(per_layer.values())
        layers = " ".join(f"{layer} {length:.1f}" for layer, length in sorted(per_layer.items()))
        cuts = " ".join(f"{layer} {count}" for layer, count in sorted(vias.items()))
        print(f"length: {name} {total:.1f} um ({layers}; vias {cuts})")

    if faults:
        print("compare: FAIL (" + "; ".join(faults) + ")")
        sys.exit(1)
    print("compare: PASS")


if __name__ == "__main__":
    main()
