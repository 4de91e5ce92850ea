#!/usr/bin/env python3
"""Write a mutant of an RTL module as the same module with _mut added to its name.

Usage: mutate.py NAME SOURCE OUTPUT

Each mutant re-states in RTL one change that the sign-off mutation check made
to Yosys's netlist.

The adder's mutants (rtl/inr_fp32_add.sv) sit in the leading-zero loop

    for (int i = 0; i <= 27; i++)
      if (total[i]) leading_zeros = 5'(27 - i);

which Yosys builds as one $mux per index i (S = total[i], B = 27 - i, A = the
value left by index i - 1), with the low muxes narrowed by wreduce: the mux of
i = 0 is 2 bits wide and its output drives bits {1, 0, 0} of the 3-bit A pin of
the mux of i = 1; bits 4 and 3 are constant 1 below i = 12 and i = 4.

The drain queue's mutants (rtl/inr_drain_queue.sv) hold one bit of entry 1's
17-bit register {row, n, k} at 0 on pin Q. Only the read multiplexer takes Q,
so the mutant keeps the register and clears the bit where it is read.

The credit pacer's mutants (rtl/inr_credit_pacer.sv) come from three draws of
the sign-off mutation check, the slice's, the drain_priority slice's and the
revision tops', and keep their numbers in those draws. They change the else
value of the lag's payoff, the ~pace term of repay, the !rst_n term of the
lag's clear and bit 0 of the beat count. pacer_m22_free is the lag's clear
again, proved without the slice's reset rules.

Each patch must match exactly once, or the script fails: if the RTL changes,
the proof stops instead of checking something else.
"""
import sys

LOOP_IF = "      if (total[i]) begin\n"
LOOP_SET = "        leading_zeros = 5'(27 - i);\n"
ENTRY_READ = "    assign entries[i] = entry;\n"
LAG_PAYOFF = "      drain_lag <= drain_lag > 8'd6 ? drain_lag - 8'd6 : 8'd0;\n"
REPAY = "  assign repay = ~departure & ~pace & credit_debt != 4'd0;\n"
LAG_CLEAR = "    if (!rst_n || !drain_pending) begin\n"
EIGHTH_BEAT = "  assign eighth_beat = beat_issue & beat_count == 3'd7;\n"

MUTANTS = {
    # Survivor 90: bit 0 of the constant B = 2'b01 of the i = 0 mux inverted.
    # That bit is bits 1 and 0 of the full count, so 27 becomes 24 whenever
    # total[0] is the leading one.
    "m90": ("inr_fp32_add", LOOP_SET,
            "        leading_zeros = (i == 0) ? 5'd24 : 5'(27 - i);"
            "  // MUTANT 90\n"),
    # Survivor 97: bit 2 of pin A of the i = 1 mux (the count left by i = 0)
    # stuck at 1. 28 (5'b11100) is unchanged, 27 (5'b11011) becomes 31.
    "m97": ("inr_fp32_add", LOOP_IF,
            "      if (i == 1) leading_zeros[2] = 1'b1;  // MUTANT 97\n"
            + LOOP_IF),
    # Negative case, survivor 90's change one index up: bit 0 of the constant
    # B = 3'b001 of the i = 2 mux inverted, so 25 becomes 24 whenever total[2]
    # is the leading one. A subtraction can leave total = 4, so this one must
    # change an output.
    "neg_i2": ("inr_fp32_add", LOOP_SET,
               "        leading_zeros = (i == 2) ? 5'd24 : 5'(27 - i);"
               "  // MUTANT neg_i2\n"),
    # Survivor 25: bit 9 (row bit 1) of entry 1. m25_free is the same mutant,
    # proved without the drain stream's rule, where it must fail.
    "m25": ("inr_drain_queue", ENTRY_READ,
            "    assign entries[i] = (i == 1) ? {entry[16:10], 1'b0, entry[8:0]} : entry;"
            "  // MUTANT 25\n"),
    "m25_free": ("inr_drain_queue", ENTRY_READ,
                 "    assign entries[i] = (i == 1) ? {entry[16:10], 1'b0, entry[8:0]} : entry;"
                 "  // MUTANT 25\n"),
    # Negative case, one bit lower: bit 8 (row bit 0) of entry 1, which is 1
    # in every row that entry 1 receives, so this one must change an output.
    "neg_row0": ("inr_drain_queue", ENTRY_READ,
                 "    assign entries[i] = (i == 1) ? {entry[16:9], 1'b0, entry[7:0]} : entry;"
                 "  // MUTANT neg_row0\n"),
    # Slice draw, survivor 109: bit 3 of pin A (the else value 8'd0) of the
    # payoff's $mux inverted, so a drain that issues at a lag of 6 or less
    # leaves a lag of 8.
    "pacer_m109": ("inr_credit_pacer", LAG_PAYOFF,
                   "      drain_lag <= drain_lag > 8'd6 ? drain_lag - 8'd6 : 8'd8;"
                   "  // MUTANT 109\n"),
    # drain_priority slice draw, survivor 9: pace stuck at 1 in ~pace, so
    # repay is never asserted and held credits never return.
    "pacer_m9": ("inr_credit_pacer", REPAY,
                 "  assign repay = ~departure & ~1'b1 & credit_debt != 4'd0;  // MUTANT 9\n"),
    # Revision tops' draw, survivor 22: !rst_n stuck at 0 in the lag's clear,
    # so only an empty drain queue clears the lag.
    "pacer_m22": ("inr_credit_pacer", LAG_CLEAR,
                  "    if (1'b0 || !drain_pending) begin  // MUTANT 22\n"),
    "pacer_m22_free": ("inr_credit_pacer", LAG_CLEAR,
                       "    if (1'b0 || !drain_pending) begin  // MUTANT 22\n"),
    # drain_priority slice draw of release 2.4, survivor 5: bit 0 of the beat
    # count stuck at 0 on pin Q. The count's only other reader is its own
    # increment, so holding that bit at 0 where the eighth beat is found gives
    # the same outputs: the eighth beat is never found, and every beat counts.
    "pacer_m5": ("inr_credit_pacer", EIGHTH_BEAT,
                 "  assign eighth_beat = beat_issue & {beat_count[2:1], 1'b0} == 3'd7;  // MUTANT 5\n"),
}


def replace_once(text, old, new, what):
    count = text.count(old)
    if count != 1:
        sys.exit(f"mutate.py: {what} {old.strip()!r} found {count} times, expected once")
    return text.replace(old, new)


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in MUTANTS:
        sys.exit(f"usage: mutate.py {{{'|'.join(MUTANTS)}}} SOURCE OUTPUT")
    name, source, output = sys.argv[1:]
    with open(source) as f:
        text = f.read()
    module, old, new = MUTANTS[name]
    text = replace_once(text, old, new, "line")
    text = replace_once(text, f"module {module} (\n", f"module {module}_mut (\n", "header")
    with open(output, "w") as f:
        f.write(f"// Generated by formal/mutate.py {name} from {source}; do not edit.\n")
        f.write(text)


if __name__ == "__main__":
    main()
