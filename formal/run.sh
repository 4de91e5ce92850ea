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

here=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$here")
out=$(mkdir -p "$out" && cd "$out" && pwd)
rm -f "$out/$task.pass" "$out/$task.fail"

# The .sby reads the mutant from build/formal/src.
[ "$out" = "$root/build/formal" ] || fail "OUT_DIR must be build/formal, as named in fp32_add_mutants.sby"
mkdir -p "$out/src"
python3 "$here/mutate.py" "$task" "$root/rtl/inr_fp32_add.sv" "$out/src/$task.sv" || fail "mutant not written"

(cd "$here" && timeout -k 10 "$limit" sby -f -d "$out/$task" fp32_add_mutants.sby "$task") \
  > "$out/$task.log" 2>&1
rc=$?
log=$out/$task/logfile.txt
[ "$rc" -ne 124 ] && [ "$rc" -ne 137 ] || fail "killed after ${limit}s ($out/$task.log)"
[ -f "$log" ] || fail "no SBY log ($out/$task.log)"
if grep -qi yices "$log"; then fail "yices appears in $log"; fi
grep -q "starting process.*yosys-abc.*; pdr " "$log" || fail "ABC's pdr did not run ($log)"
last=$(tail -n 1 "$log")

if [ "$expect" = pass ]; then
  [ "$rc" -eq 0 ] || fail "sby exit $rc: $last"
  case $last in *"] DONE (PASS, rc=0)") ;; *) fail "last log line is not DONE (PASS, rc=0): $last" ;; esac
  grep -q "engine_0: Property proved\." "$log" || fail "PDR did not say Property proved ($log)"
  grep -q "summary: engine_0 (abc pdr) returned PASS$" "$log" || fail "engine did not return PASS ($log)"
  [ "$(cut -d' ' -f1 "$out/$task/status")" = PASS ] || fail "status file is not PASS"
  { grep "Property proved" "$log"; grep "Elapsed clock time" "$log"; echo "$last"; } > "$out/$task.pass"
else
  [ "$rc" -eq 2 ] || fail "sby exit $rc, expected 2 (counterexample): $last"
  case $last in *"] DONE (FAIL, rc=2)") ;; *) fail "last log line is not DONE (FAIL, rc=2): $last" ;; esac
  grep -q "summary: engine_0 (abc pdr) returned FAIL$" "$log" || fail "engine did not return FAIL ($log)"
  grep -q "Solver: z3$" "$log" || fail "the counterexample was not replayed on z3 ($log)"
  grep -q "Assert failed in fp32_add_miter: equal$" "$log" || fail "z3 did not confirm the failed assertion ($log)"
  [ "$(cut -d' ' -f1 "$out/$task/status")" = FAIL ] || fail "status file is not FAIL"
  python3 "$here/cex.py" "$out/$task/engine_0/trace.vcd" > "$out/$task.cex" || fail "counterexample not read"
  { cat "$out/$task.cex"; grep "Elapsed clock time" "$log"; echo "$last"; } > "$out/$task.fail"
fi
cat "$out/$task.$expect"
