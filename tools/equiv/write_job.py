#!/usr/bin/env python3
import argparse
import json
import sys


def quoted(names):
    return "[" + ", ".join(f"'{name}'" for name in names) + "]"


def main():
    parser = argparse.ArgumentParser(description="Write the job file of one equivalence proof.")
    parser.add_argument("job")
    parser.add_argument("--design", required=True, help="designs/<level>.json, for the clocks")
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True, help="the reference, relative to the run folder")
    parser.add_argument("--netlist", required=True, help="the netlist, relative to the run folder")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="an input held at 0")
    parser.add_argument("--hints", action="append", default=[], help="a folder of synthesis stages, relative to the run folder")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, required=True, help="wall-clock seconds")
    parser.add_argument("--name", required=True, help="stem of the report and log")
    args = parser.parse_args()

    with open(args.design) as design:
        clocks = [clock["port"] for clock in json.load(design).get("clocks", [])]
    if not clocks:
        sys.exit(f"write_job: {args.design} names no clock")
    if not args.liberty:
        sys.exit("write_job: no library given")

    boxes = args.reference + ".boxes"
    lines = [
        "input_paths:",
        f"  - {quoted([args.reference, boxes])}",
        f"  - {quoted([args.netlist, boxes])}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.liberty)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
    ]
    # The pulse guard takes one clock. With two, the crossings are left to the constraints.
    if len(clocks) > 1:
        lines.append("control_rule: off")
    if args.constant:
        lines.append("constants: {" + ", ".join(f"{name}: 0" for name in args.constant) + "}")
    if args.hints:
        lines.append(f"hints: {quoted(args.hints)}")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        f"report_json: {args.name}.json",
        f"log_file: {args.name}.log",
    ]

    with open(args.job, "w") as job:
        job.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
