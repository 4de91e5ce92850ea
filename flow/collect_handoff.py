import argparse
import hashlib
import json
import os
import shutil
import sys
from pathlib import Path

SIGNOFF_CORNERS = {"ss": "SS", "tt": "TT", "ff": "FF"}


class HandoffError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def key(path):
    return os.path.normpath(str(path))


# SIGN-OFF RUN
# A run records the sum of every input it read. Its parasitics belong to the layout only if the DEF that
# it read is the one handed off, and every other handed-off file that it names must match as well (the
# partitions' views in the top's run).
def check_signoff_run(run, name, level, definition, sources):
    report = run / "report.json"
    if not report.is_file():
        raise HandoffError(f"{run}: no report.json, so no sign-off run of {level} to take parasitics from")
    record = json.loads(report.read_text())
    inputs = {key(path): value for path, value in record.get("inputs", {}).items()}
    definition = key(definition)
    if definition not in inputs:
        raise HandoffError(f"{run}: the run did not read {definition}, so its parasitics are of another layout")
    if record.get("name", name) != name:
        raise HandoffError(f"{run}: the run is of {record['name']}, not of {name}")
    for path in [definition] + sources:
        recorded = inputs.get(key(path))
        if recorded is None:
            continue
        current = sha256(path)
        if recorded != current:
            raise HandoffError(
                f"{run}: the run read {key(path)} with sha256 {recorded[:16]}, the file now has {current[:16]}, "
                f"so its parasitics and timing summaries are of an older layout. Sign off {name} again "
                f"(make signoff), or use HANDOFF_PARASITICS=flow for a stand-in")
    return record.get("verdict", "unknown")


def pairs(entries, option):
    table = {}
    for entry in entries:
        name, _, value = entry.partition("=")
        if not value:
            raise HandoffError(f"{option} {entry}: expected LEVEL=VALUE")
        table[name] = value
    return table


# PLAN
# Every handed-off file as (destination, source), and the notes that go into SOURCES.
# A level's layout is given as the path of its final files without the suffix, and its partition views lie
# beside them. Its sign-off run is given as the run's folder, whose name is the configuration's with a dot
# where the configuration's name has a dash.
def plan(args, with_generated):
    layouts = pairs(args.layout, "--layout")
    runs = pairs(args.run, "--run")
    views = Path(args.views)
    levels = args.partition + [args.top]
    files = []
    notes = [f"revision {args.revision}"]
    definitions = {}

    missing = [level for level in levels if level not in layouts or level not in runs]
    if missing:
        raise HandoffError("no --layout or --run for " + ", ".join(missing))
    for level in levels:
        layout = Path(layouts[level])
        folder = layout.parent
        files.append((f"gds/{level}.gds", layout.with_name(layout.name + ".gds")))
        files.append((f"netlist/{level}.v", layout.with_name(layout.name + ".v")))
        if with_generated:
            for mode in args.mode:
                files.append((f"sdc/{level}.{mode}.sdc", views / "sdc" / f"{level}.{mode}.sdc"))
        if level in args.partition:
            files.append((f"lef/{level}.lef", folder / f"{level}.lef"))
            for corner in args.corner:
                files.append((f"lib/{level}.{corner}.lib", folder / f"{level}.{corner}.lib"))
        elif with_generated:
            files.append((f"lef/{level}.lef", views / f"{level}.lef"))
            for corner in args.corner:
                files.append((f"lib/{level}.{corner}.lib", views / f"{level}.{corner}.lib"))
        definitions[level] = layout.with_name(layout.name + ".def")

    missing = [str(source) for _, source in files if not source.is_file()]
    missing += [str(path) for path in definitions.values() if not path.is_file()]
    if missing:
        raise HandoffError("missing inputs:\n  " + "\n  ".join(sorted(set(missing))))

    stale = []
    for level in levels:
        if args.parasitics == "signoff":
            run = Path(runs[level])
            try:
                verdict = check_signoff_run(run, run.name.replace(".", "-"), level, definitions[level],
                                            [source for _, source in files])
            except HandoffError as error:
                stale.append(str(error))
                continue
            notes.append(f"{level}: parasitics and timing summaries from the sign-off run {run}, verdict {verdict}")
            for corner in args.corner:
                files.append((f"spef/{level}.{corner}.spef",
                              run / "parasitics" / f"{SIGNOFF_CORNERS[corner]}.spef"))
            netlist = run / "layout" / "final.v"
            if netlist.is_file():
                files.append((f"netlist/{level}.signoff.v", netlist))
            timing = {(mode, corner): run / "timing" / mode / SIGNOFF_CORNERS[corner]
                      for mode in args.mode for corner in args.corner}
        else:
            spef = Path(layouts[level] + ".spef")
            notes.append(f"{level}: STAND-IN, the layout flow's own extraction {spef} for every corner, "
                         f"with timing summaries written on it; not the sign-off extraction")
            for corner in args.corner:
                files.append((f"spef/{level}.{corner}.spef", spef))
            timing = {(mode, corner): Path(args.timing) / level / mode / corner
                      for mode in args.mode for corner in args.corner} if with_generated else {}
        for (mode, corner), folder in timing.items():
            reports = {report.name: report for report in folder.glob("*.rpt")}
            for needed in ("setup.rpt", "hold.rpt"):
                reports.setdefault(needed, folder / needed)
            for name, report in sorted(reports.items()):
                files.append((f"timing/{level}/{mode}/{corner}/{name}", report))

    if stale:
        raise HandoffError("\n  ".join(["sign-off runs that do not fit the layout:"] + stale))
    missing = [str(source) for _, source in files if not source.is_file()]
    if missing:
        raise HandoffError("missing inputs:\n  " + "\n  ".join(sorted(set(missing))))
    if with_generated:
        notes.append(f"{args.top}: LEF and Liberty written from its final database with the partitions' "
                     f"views, on the layout flow's extraction, as the partitions' own")
        notes.append("sdc: each level's constraints as the timer wrote them back on its routed layout, in "
                     "standard commands, with the port budgets against a register clock pin of that layout")
    return files, notes


# COLLECT
# The folder is written beside its final place and renamed once complete, after the old one is removed, so
# that a failed run leaves no folder that looks whole. Each copy is summed against its source. With
# --partial the folder keeps its .partial name, for checks that must pass before it is renamed.
def collect(args):
    out = Path(args.out)
    partial = out.with_name(out.name + ".partial")
    shutil.rmtree(out, ignore_errors=True)
    shutil.rmtree(partial, ignore_errors=True)
    files, notes = plan(args, with_generated=True)
    partial.mkdir(parents=True)

    sums = {}
    for destination, source in files:
        target = partial / destination
        target.parent.mkdir(parents=True, exist_ok=True)
        before = sha256(source)
        shutil.copyfile(source, target)
        sums[destination] = sha256(target)
        if sums[destination] != before:
            raise HandoffError(f"{source} changed while it was copied")

    width = max(len(destination) for destination, _ in files)
    lines = notes + [""] + [f"{destination:<{width}}  {source}" for destination, source in sorted(files)]
    (partial / "SOURCES").write_text("\n".join(lines) + "\n")
    sums["SOURCES"] = sha256(partial / "SOURCES")

    manifest = "".join(f"{sums[name]}  {name}\n" for name in sorted(sums))
    (partial / "MANIFEST").write_text(manifest)
    if args.partial:
        print(f"handoff: {args.revision}, {len(sums)} files in {partial}, to be checked")
        return
    partial.rename(out)
    print(f"handoff: {args.revision}, {len(sums)} files in {out}")
    for note in notes[1:]:
        print(f"handoff: {note}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=("check", "collect"))
    parser.add_argument("--revision", required=True)
    parser.add_argument("--layout", action="append", default=[])
    parser.add_argument("--run", action="append", default=[])
    parser.add_argument("--views", required=True)
    parser.add_argument("--timing", required=True)
    parser.add_argument("--parasitics", choices=("signoff", "flow"), required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", action="append", default=[])
    parser.add_argument("--corner", action="append", default=[])
    parser.add_argument("--mode", action="append", default=[])
    parser.add_argument("--partial", action="store_true")
    args = parser.parse_args()
    try:
        if args.action == "check":
            plan(args, with_generated=False)
            print(f"handoff: inputs of {args.revision} present ({args.parasitics} parasitics)")
        else:
            collect(args)
    except HandoffError as error:
        print(f"handoff: {args.revision}: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
