#!/usr/bin/env python3
"""Scan shift bench of one level's netlist, and the verdict on its log.

bench: writes the testbench, its file list and the expected chains.
judge: reads the simulation log and prints one line per chain.
"""
import argparse
import json
import os
import re
import sys

PERIOD_NS = 10.0
KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
HELD_HIGH = {"scan_en", "test_mode", "rst_n", "presetn"}
SPARE_FLOP = re.compile(r"(^|[./])spare_\d+_flop_")
CLOCKS = {"clk", "pclk"}


def read_chains(path):
    """Chains of one chain file by index, each a dict of clock and elements."""
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "chain" and len(words) == 3:
                current = {"clock": words[2], "elements": []}
                chains[int(words[1])] = current
            elif words[0] == "end" and current is not None:
                current = None
            elif current is not None and words[0] in ("flop", "invert") and len(words) == 2:
                current["elements"].append((words[0], words[1]))
            elif current is not None and words[0] == "block" and len(words) == 4:
                current["elements"].append(("block", words[1], words[2], int(words[3])))
            else:
                sys.exit(f"FAIL {path}:{number}: cannot read '{line.strip()}'")
    if current is not None:
        sys.exit(f"FAIL {path}: the last chain has no end")
    return chains


def expand(elements, blocks, prefix=""):
    """Flops of a chain from scan_in to scan_out, each with its inversions from scan_in through its QN,
    and the inversions of the whole chain."""
    flops = []
    inversions = 0
    for element in elements:
        if element[0] == "flop":
            inversions += 1
            flops.append((prefix + element[1], inversions))
        elif element[0] == "invert":
            inversions += 1
        else:
            _, instance, master, port = element
            if master not in blocks:
                sys.exit(f"FAIL no chain file for partition {master}")
            inner = blocks[master].get(port)
            if inner is None:
                sys.exit(f"FAIL {master} has no chain {port}")
            inner_flops, inner_inversions = expand(inner["elements"], blocks, f"{prefix}{instance}/")
            flops += [(name, count + inversions) for name, count in inner_flops]
            inversions += inner_inversions
    return flops, inversions


def netlist_ports(path, top):
    """Ports of module top in a netlist written by write_verilog, as (direction, width, name)."""
    ports = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == top
            elif inside and line.startswith("endmodule"):
                break
            elif inside:
                match = re.match(r"\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", line)
                if match:
                    direction, high, low, name = match.groups()
                    width = abs(int(high) - int(low)) + 1 if high is not None else 1
                    ports.append((direction, width, name))
    return ports


def reference(path):
    """A hierarchical reference to a flop's QN; every name is escaped, as write_verilog may."""
    return ".".join(f"\\{part} " for part in ["dut"] + path.split("/")) + ".QN"


def write_cells(directory):
    """The kit's cell models for each threshold flavour, renamed from the RVT files."""
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
    os.makedirs(directory, exist_ok=True)
    files = []
    primitives = set()
    for flavour in ("R", "L", "SL"):
        for name in KIT_FILES:
            with open(os.path.join(kit, name)) as handle:
                text = handle.read()
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)

            # Several kit files define the same primitives, so each is kept once.
            def once(match):
                primitive = match.group(1)
                if primitive in primitives:
                    return ""
                primitives.add(primitive)
                return match.group(0)
            text = re.sub(r"(?s)\bprimitive\s+(\w+).*?\bendprimitive\b", once, text)

            # Without specify blocks every clock buffer has no delay, so a flop that is clocked a few
            # events early could pass its new bit on within the same edge. A flop's output waits 10 ps.
            text = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\)", r"buf #(0.01) (\1, \2)", text)
            target = os.path.join(directory, name.replace("_RVT_", f"_{flavour}VT_"))
            with open(target, "w") as handle:
                handle.write(text)
            files.append(target)
    return files


def bench(arguments):
    chains = read_chains(arguments.chains)
    blocks = {}
    for entry in arguments.block:
        master, path = entry.split("=", 1)
        blocks[master] = read_chains(path)
    if not chains:
        sys.exit(f"FAIL {arguments.chains}: no chain")

    expected = {}
    for index, chain in sorted(chains.items()):
        flops, inversions = expand(chain["elements"], blocks)
        if not flops:
            sys.exit(f"FAIL chain {index} holds no flop")
        expected[index] = {"clock": chain["clock"], "flops": flops, "inversions": inversions}

    ports = netlist_ports(arguments.netlist[0], arguments.level)
    if not ports:
        sys.exit(f"FAIL {arguments.netlist[0]}: no module {arguments.level}")
    names = {name for _, _, name in ports}
    for needed in ("scan_in", "scan_out", "scan_en"):
        if needed not in names:
            sys.exit(f"FAIL {arguments.level} has no port {needed}")
    width = next(width for _, width, name in ports if name == "scan_in")
    cycles = max(len(chain["flops"]) for chain in expected.values()) + arguments.extra

    lines = ["`timescale 1ns/1ps", "", "module scan_tb;", ""]
    lines += [f"  logic {clock} = 1'b0;" for clock in sorted(CLOCKS & names)]
    lines += [f"  logic [{width - 1}:0] scan_in = '0;", f"  wire [{width - 1}:0] scan_out;", ""]
    lines += [f"  always #{PERIOD_NS / 2} {clock} = ~{clock};" for clock in sorted(CLOCKS & names)]
    lines += ["", "  // DESIGN", f"  {arguments.level} dut ("]
    connections = []
    for direction, port_width, name in ports:
        if name in ("scan_in", "scan_out") or name in CLOCKS:
            connections.append(f"    .{name}({name})")
        elif direction == "input":
            value = "1'b1" if name in HELD_HIGH else "'0"
            connections.append(f"    .{name}({value})")
        else:
            connections.append(f"    .{name}()")
    lines += [",\n".join(connections), "  );", ""]

    # Each chain's model holds the bits shifted in, newest at 1, and its state is read off the
    # flops' QN pins in chain order.
    for index, chain in sorted(expected.items()):
        flops = chain["flops"]
        length = len(flops)
        parity = "".join(str(count % 2) for _, count in reversed(flops))
        lines.append(f"  // CHAIN {index}: {length} flops")
        lines.append(f"  logic [{length}:1] shifted_{index} = '0;")
        lines.append(f"  wire [{length}:1] state_{index} = {{")
        lines.append(",\n".join(f"    {reference(name)}" for name, _ in reversed(flops)))
        lines.append("  };")
        lines.append(f"  localparam logic [{length}:1] parity_{index} = {length}'b{parity};")
        lines.append(f"  localparam logic out_parity_{index} = 1'b{chain['inversions'] % 2};")
        lines.append("")

    lines += ["  // SHIFT", "  int cycle = 0;", "  int errors = 0;", ""]
    lines.append("  always @(posedge clk) begin")
    lines.append("    cycle <= cycle + 1;")
    for index, chain in sorted(expected.items()):
        length = len(chain["flops"])
        update = f"{{shifted_{index}[{length - 1}:1], scan_in[{index}]}}" if length > 1 else f"scan_in[{index}]"
        lines.append(f"    shifted_{index} <= {update};")
    lines.append("  end")
    lines.append("")
    lines.append("  always @(negedge clk) begin")
    lines.append(f"    if (cycle >= {cycles}) begin")
    lines.append('      $display("SCAN DONE %0d cycles, %0d errors", cycle, errors);')
    lines.append("      $finish;")
    lines.append("    end")
    for index, chain in sorted(expected.items()):
        length = len(chain["flops"])
        lines.append(f"    if (cycle >= {length}) begin")
        lines.append(f"      for (int position = 1; position <= {length}; position++) begin")
        lines.append(f"        if ((state_{index}[position] ^ parity_{index}[position]) !== shifted_{index}[position]) begin")
        lines.append(f'          $display("SCAN MISMATCH chain {index} position %0d cycle %0d state %b", position, cycle, state_{index}[position]);')
        lines.append("          errors++;")
        lines.append("        end")
        lines.append("      end")
        lines.append(f"      if ((scan_out[{index}] ^ out_parity_{index}) !== shifted_{index}[{length}]) begin")
        lines.append(f'        $display("SCAN OUT chain {index} cycle %0d value %b", cycle, scan_out[{index}]);')
        lines.append("        errors++;")
        lines.append("      end")
        lines.append("    end")
    lines.append(f"    scan_in <= {width}'($urandom) ^ ({width}'($urandom) << 32);")
    lines.append("  end")
    lines += ["", "endmodule", ""]

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "scan_tb.sv"), "w") as handle:
        handle.write("\n".join(lines))
    cells = write_cells(os.path.join(arguments.out, "..", "cells"))
    with open(os.path.join(arguments.out, "sources.f"), "w") as handle:
        for path in cells:
            handle.write(f"-v {os.path.abspath(path)}\n")
        handle.write(f"-v {os.path.abspath('tb/fakeram_256x128.sv')}\n")
        for path in arguments.netlist:
            handle.write(os.path.abspath(path) + "\n")
        handle.write(os.path.abspath(os.path.join(arguments.out, "scan_tb.sv")) + "\n")
    summary = {str(index): {"clock": chain["clock"], "length": len(chain["flops"]),
                            "inversions": chain["inversions"], "flops": [name for name, _ in chain["flops"]],
                            "spares": sum(1 for name, _ in chain["flops"] if SPARE_FLOP.search(name))}
               for index, chain in expected.items()}
    with open(os.path.join(arguments.out, "expected.json"), "w") as handle:
        json.dump({"level": arguments.level, "cycles": cycles, "chains": summary}, handle)
    print(f"bench: {arguments.level}, {len(expected)} chains, "
          f"{sum(len(chain['flops']) for chain in expected.values())} flops, {cycles} cycles")


def judge(arguments):
    with open(os.path.join(arguments.bench, "expected.json")) as handle:
        expected = json.load(handle)
    try:
        with open(arguments.log, errors="replace") as handle:
            log = handle.read().splitlines()
    except OSError:
        print(f"FAIL {expected['level']}: no simulation log at {arguments.log}")
        print("SCAN FAIL")
        return 1

    first = {}
    counts = {}
    for line in log:
        match = re.match(r"SCAN (MISMATCH|OUT) chain (\d+) (?:position (\d+) )?cycle (\d+)", line)
        if match:
            kind, index, position, cycle = match.groups()
            counts[index] = counts.get(index, 0) + 1
            if index not in first:
                first[index] = (kind, position, cycle)
    done = [line for line in log if line.startswith("SCAN DONE")]

    passed = 0
    failed = 0
    for index, chain in sorted(expected["chains"].items(), key=lambda item: int(item[0])):
        label = (f"chain {index}: {chain['clock']}, {chain['length']} flops ({chain['spares']} spare), "
                 f"{'inverting' if chain['inversions'] % 2 else 'non-inverting'} ({chain['inversions']} inversions)")
        if index not in counts and done:
            print(f"PASS {label}")
            passed += 1
            continue
        failed += 1
        if index not in counts:
            print(f"FAIL {label}: the simulation did not finish")
            continue
        kind, position, cycle = first[index]
        if kind == "OUT":
            where = f"scan_out from cycle {cycle}"
        else:
            where = f"position {position} ({chain['flops'][int(position) - 1]}) from cycle {cycle}"
        print(f"FAIL {label}: {counts[index]} mismatches, first at {where}")
    if not done:
        failed += 1
        print(f"FAIL {expected['level']}: the log has no closing line, so the run did not end normally")
    spares = {}
    for chain in expected["chains"].values():
        spares[chain["clock"]] = spares.get(chain["clock"], 0) + chain["spares"]
    print("spare flops shifted: " + ", ".join(f"{count} on {clock}" for clock, count in sorted(spares.items())))
    print(f"{passed} passed, {failed} failed")
    print("SCAN PASS" if failed == 0 else "SCAN FAIL")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("bench")
    make.add_argument("--level", required=True)
    make.add_argument("--chains", required=True, help="reference chains, from the stitched layout")
    make.add_argument("--netlist", action="append", required=True, help="the level's netlist first")
    make.add_argument("--block", action="append", default=[], help="MASTER=CHAINS of a partition")
    make.add_argument("--extra", type=int, default=40, help="cycles past the longest chain")
    make.add_argument("--out", required=True)
    verdict = commands.add_parser("judge")
    verdict.add_argument("--bench", required=True)
    verdict.add_argument("log")
    arguments = parser.parse_args()
    if arguments.command == "bench":
        bench(arguments)
        return 0
    return judge(arguments)


if __name__ == "__main__":
    sys.exit(main())
