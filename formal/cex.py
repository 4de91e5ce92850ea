#!/usr/bin/env python3
"""Print the miter's ports and the two adders' totals at each step of a VCD
counterexample written by SBY for formal/fp32_add_mutants.sby.

Usage: cex.py TRACE.vcd
Fails if the trace lacks a signal or if its last step does not show the two
results differing after the pipeline was loaded.
"""
import sys

SIGNALS = ["align_clk", "add_clk", "sum", "addend", "align_loaded", "add_loaded",
           "u_ref.add_total", "u_ref.add_leading_zeros", "u_mut.add_leading_zeros",
           "result_ref", "result_mut"]


def read_vcd(path):
    codes, scope, steps, values = {}, [], {}, {}
    with open(path) as f:
        for line in f:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                name = ".".join(scope[1:] + [words[4]])
                codes.setdefault(words[3], []).append(name)
            elif words[0].startswith("#"):
                # A solver step can span several time stamps: keep the values
                # at the last one of each step.
                if "smt_step" in values:
                    steps[int(values["smt_step"], 2)] = dict(values)
            elif words[0][0] == "b":
                for name in codes.get(words[1], []):
                    values[name] = words[0][1:]
            elif words[0][0] in "01xz" and len(words) == 1:
                for name in codes.get(words[0][1:], []):
                    values[name] = words[0][0]
    if "smt_step" in values:
        steps[int(values["smt_step"], 2)] = dict(values)
    return [steps[number] for number in sorted(steps)]


def main():
    steps = read_vcd(sys.argv[1])
    if not steps:
        sys.exit("cex.py: no steps in trace")
    for number, values in enumerate(steps):
        missing = [s for s in SIGNALS if s not in values]
        if missing:
            sys.exit(f"cex.py: trace lacks {missing}")
        fields = []
        for s in SIGNALS:
            bits = values[s]
            fields.append(f"{s}={bits}" if len(bits) == 1 else f"{s}={int(bits, 2):#x}")
        print(f"step {number}: " + " ".join(fields))
    last = steps[-1]
    if last["add_loaded"] != "1" or last["result_ref"] == last["result_mut"]:
        sys.exit("cex.py: last step does not show loaded, differing results")


if __name__ == "__main__":
    main()
