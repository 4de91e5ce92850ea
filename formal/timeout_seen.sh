#!/bin/sh
# Usage: formal/timeout_seen.sh timeout_seen|timeout_seen_clear_wins pass|fail OUT_DIR HARD_LIMIT_S
set -u

task=$1
expect=$2
out=$3
limit=$4
fail() { echo "FAIL $task: $*" >&2; exit 1; }

for tool in sby yosys yosys-abc yosys-smtbmc z3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
case $expect in pass|fail) ;; *) fail "expectation is '$expect', not pass or fail" ;; esac
# A refuted twin may fail on its labels alone.
case $task in
  timeout_seen|timeout_seen_clear_wins) top=inr_apb_regs labels="set_wins" ;;
  timeout_seen_queue|timeout_seen_queue_late) top=inr_event_queue labels="written not_written" ;;
  *) fail "timeout_seen.sby has no task $task" ;;
esac

here=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$here")
out=$(mkdir -p "$out" && cd "$out" && pwd)
rm -f "$out/$task.pass" "$out/$task.fail"
[ "$out" = "$root/build/formal" ] || fail "OUT_DIR must be build/formal, as named in timeout_seen.sby"

# The twins give the clear priority over a set in the same cycle, and raise timeout_written a
# cycle after the record's write. Exactly one line of the patched copy must change.
rtl=$root/build/eco/timeout_status/src/rtl/$top.sv
[ -f "$rtl" ] || fail "no patched copy of $top ($rtl)"
twin=$out/src/$task.sv
case $task in
  timeout_seen_clear_wins)
    mkdir -p "$out/src"
    sed 's/else if (timeout_written) begin/else if (timeout_written \&\& !(write_select[STATUS] \&\& wdata_q[1])) begin/' \
      "$rtl" > "$twin" ;;
  timeout_seen_queue_late)
    mkdir -p "$out/src"
    sed 's/^  assign timeout_written = rec_valid_q & rec_q.timeout;/  logic late; always_ff @(posedge clk) late <= rec_valid_q \& rec_q.timeout; assign timeout_written = late;/' \
      "$rtl" > "$twin" ;;
  *) twin= ;;
esac
if [ -n "$twin" ]; then
  [ "$(diff "$rtl" "$twin" | grep -c '^>')" -eq 1 ] || fail "the edit of $top did not change exactly one line"
fi

(cd "$here" && timeout -k 10 "$limit" sby -f -d "$out/$task" timeout_seen.sby "$task") > "$out/$task.log" 2>&1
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
  grep -q "Solver: z3$" "$log" || fail "the counterexample was not found or replayed on z3 ($log)"
  pattern=$(echo "$labels" | sed 's/ /\\|/g')
  grep -q "Assert failed in $top: u_[a-z_]*\.\($pattern\)$" "$log" || fail "z3 did not confirm a failed $labels ($log)"
  if grep "failed assertion" "$log" | grep -qv "\.\($pattern\) at "; then
    fail "an assertion other than $labels failed ($log)"
  fi
  [ "$(cut -d' ' -f1 "$out/$task/status")" = FAIL ] || fail "status file is not FAIL"
  { grep -e "Assert failed" -e "failed assertion" "$log"; grep "Elapsed clock time" "$log"; echo "$last"; } > "$out/$task.fail"
fi
cat "$out/$task.$expect"
