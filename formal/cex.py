#!/usr/bin/env python3
"""Print a miter's ports and a few inner signals at each step of a VCD
counterexample written by SBY for formal/DESIGN_mutants.sby.

Usage: cex.py fp32_add|drain_queue|drain_stream TRACE.vcd
Fails if the trace lacks a signal or if its last step does not show what the
check forbids: the two copies' outputs differing while they are compared, or a
drain row out of order at a slice's ports.
"""
import sys

SIGNALS = {
    "fp32_add": ["align_clk", "add_clk", "sum", "addend", "align_loaded", "add_loaded",
                 "u_ref.add_total", "u_ref.add_leading_zeros", "u_mut.add_leading_zeros",
                 "result_ref", "result_mut"],
    "drain_queue": ["clk", "rst_n", "push", "push_row", "pop", "armed", "pushes",
                    "u_ref.write_pointer", "u_ref.read_pointer", "u_ref.count",
                    "valid_ref", "valid_mut", "head_ref", "head_mut"],
    "drain_stream": ["rst_n", "core_rst_n", "armed", "u_drain.state", "u_drain.row",
                     "u_drain.head_cells_m1", "sent_valid", "cmd_drain_valid", "cmd_drain_row",
                     "core_rst_n_q", "expected_row"],
}


def differs(design, last):
    if design == "fp32_add":
        return last["add_loaded"] == "1" and last["result_ref"] != last["result_mut"]
    if design == "drain_stream":
        taken = last["armed"] + last["core_rst_n"] + last["core_rst_n_q"] + last["cmd_drain_valid"]
        return taken == "1111" and last["cmd_drain_row"][-2:] != last["expected_row"][-2:].zfill(2)
    return last["armed"] == "1" and (last["valid_ref"] != last["valid_mut"]
                                     or last["valid_ref"] == "1" and last["head_ref"] != last["head_mut"])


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
    if len(sys.argv) != 3 or sys.argv[1] not in SIGNALS:
        sys.exit(f"usage: cex.py {{{'|'.join(SIGNALS)}}} TRACE.vcd")
    design = sys.argv[1]
    steps = read_vcd(sys.argv[2])
    if not steps:
        sys.exit("cex.py: no steps in trace")
    for number, values in enumerate(steps):
        missing = [s for s in SIGNALS[design] if s not in values]
        if missing:
            sys.exit(f"cex.py: trace lacks {missing}")
        fields = []
        for s in SIGNALS[design]:
            bits = values[s]
            fields.append(f"{s}={bits}" if len(bits) == 1 else f"{s}={int(bits, 2):#x}")
        print(f"step {number}: " + " ".join(fields))
    if not differs(design, steps[-1]):
        sys.exit("cex.py: last step does not show differing outputs under comparison")


if __name__ == "__main__":
    main()
