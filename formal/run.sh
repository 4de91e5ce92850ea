#!/bin/sh
# Usage: formal/run.sh TASK pass|fail OUT_DIR HARD_LIMIT_S
set -u

task=$1
expect=$2
out=$3
limit=$4
fail() { echo "FAIL $task: $*" >&2; exit 1; }

for tool in sby yosys yosys-abc yosys-smtbmc z3 python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
case $expect in pass|fail) ;; *) fail "expectation is '$expect', not pass or fail" ;; esac

# The drain queue's proofs run k-induction on z3, the others ABC's PDR. Each checks one assertion,
# top.label, on the outputs; the drain queue's other assertions are lemmas for the induction, and
# the pacer's lemma spares PDR from counting the lag up frame by frame. engine is the .sby line.
case $task in
  m90|m97|neg_i2) sby=fp32_add_mutants design=fp32_add top=fp32_add_miter label=equal engine="abc pdr" ;;
  m25|m25_free|neg_row0) sby=drain_queue_mutants design=drain_queue top=drain_queue_miter label=equal engine="smtbmc z3" ;;
  stream|stream_dropped|stream_min_contributors) sby=drain_stream design=drain_stream top=drain_stream_check label=in_order engine="abc pdr" ;;
  pacer|pacer_m109|pacer_m9|pacer_m22|pacer_m22_free|pacer_m5) sby=credit_pacer design=credit_pacer top=credit_pacer_check label=same_credit engine="abc pdr -l" ;;
  *) fail "no proof has a task $task" ;;
esac

here=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$here")
out=$(mkdir -p "$out" && cd "$out" && pwd)
rm -f "$out/$task.pass" "$out/$task.fail"

# The .sby files read the mutants from build/formal/src. The drain stream's proof and the
# pacer's own task have none.
[ "$out" = "$root/build/formal" ] || fail "OUT_DIR must be build/formal, as named in $sby.sby"
if [ "$design" != drain_stream ] && [ "$task" != pacer ]; then
  mkdir -p "$out/src"
  python3 "$here/mutate.py" "$task" "$root/rtl/inr_$design.sv" "$out/src/$task.sv" || fail "mutant not written"
fi

(cd "$here" && timeout -k 10 "$limit" sby -f -d "$out/$task" "$sby.sby" "$task") \
  > "$out/$task.log" 2>&1
rc=$?
log=$out/$task/logfile.txt
[ "$rc" -ne 124 ] && [ "$rc" -ne 137 ] || fail "killed after ${limit}s ($out/$task.log)"
[ -f "$log" ] || fail "no SBY log ($out/$task.log)"
if grep -qi yices "$log"; then fail "yices appears in $log"; fi
case $engine in
  "abc pdr"*) grep -q "starting process.*yosys-abc.*; pdr " "$log" || fail "ABC's pdr did not run ($log)" ;;
  *) grep -q "starting process.*yosys-smtbmc -s z3 " "$log" || fail "smtbmc did not run on z3 ($log)" ;;
esac
last=$(tail -n 1 "$log")

if [ "$expect" = pass ]; then
  [ "$rc" -eq 0 ] || fail "sby exit $rc: $last"
  case $last in *"] DONE (PASS, rc=0)") ;; *) fail "last log line is not DONE (PASS, rc=0): $last" ;; esac
  if [ "$engine" != "smtbmc z3" ]; then
    grep -q "engine_0: Property proved\." "$log" || fail "PDR did not say Property proved ($log)"
    grep -q "summary: engine_0 ($engine) returned PASS$" "$log" || fail "engine did not return PASS ($log)"
    verdict="Property proved"
  else
    grep -q "summary: engine_0 (smtbmc z3) returned pass for basecase$" "$log" || fail "base case did not pass ($log)"
    grep -q "summary: engine_0 (smtbmc z3) returned pass for induction$" "$log" || fail "induction did not pass ($log)"
    grep -q "summary: successful proof by k-induction\.$" "$log" || fail "no proof by k-induction ($log)"
    verdict="successful proof by k-induction"
  fi
  [ "$(cut -d' ' -f1 "$out/$task/status")" = PASS ] || fail "status file is not PASS"
  { grep "$verdict" "$log"; grep "Elapsed clock time" "$log"; echo "$last"; } > "$out/$task.pass"
else
  [ "$rc" -eq 2 ] || fail "sby exit $rc, expected 2 (counterexample): $last"
  case $last in *"] DONE (FAIL, rc=2)") ;; *) fail "last log line is not DONE (FAIL, rc=2): $last" ;; esac
  if [ "$engine" != "smtbmc z3" ]; then
    grep -q "summary: engine_0 ($engine) returned FAIL$" "$log" || fail "engine did not return FAIL ($log)"
  else
    grep -q "summary: engine_0 (smtbmc z3) returned FAIL for basecase$" "$log" || fail "base case did not fail ($log)"
  fi
  grep -q "Solver: z3$" "$log" || fail "the counterexample was not found or replayed on z3 ($log)"
  grep -q "Assert failed in $top: $label$" "$log" || fail "z3 did not confirm the failed assertion ($log)"
  # A counterexample to a lemma alone shows no output that differs.
  if grep "failed assertion" "$log" | grep -qv "failed assertion $top\.$label "; then
    fail "an assertion other than $label failed ($log)"
  fi
  [ "$(cut -d' ' -f1 "$out/$task/status")" = FAIL ] || fail "status file is not FAIL"
  # cex.py has no table for the pacer, whose traces run to some 240 steps. Its record keeps the
  # step at which z3 saw the assertion fail.
  if [ "$design" = credit_pacer ]; then
    grep "failed assertion $top\.$label " "$log" > "$out/$task.cex" || fail "no failed assertion in $log"
  else
    python3 "$here/cex.py" "$design" "$out/$task/engine_0/trace.vcd" > "$out/$task.cex" || fail "counterexample not read"
  fi
  { cat "$out/$task.cex"; grep "Elapsed clock time" "$log"; echo "$last"; } > "$out/$task.fail"
fi
cat "$out/$task.$expect"
