#!/bin/sh
# Runs in the real folder, since the checker refuses a path through a symbolic link.
set -u
folder=$(realpath "$1") || exit 1
name=$2
cpus=${3:-0-3}
cd "$folder" || exit 1

rm -f "$name.json" "$name.log"
start=$(date +%s)
taskset -c "$cpus" "${EQCHECK:-eqcheck}" --config "$name.yaml" > "$name.out" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
verdict=$(grep -h 'Verdict:' "$name.out" | tail -n 1 | sed 's/.*Verdict: //')

# Exit 1 is a difference and 2 no answer within the budget. Only 0 passes.
if [ "$status" -ne 0 ]; then
  tail -n 20 "$name.out"
  echo "equiv $folder/$name: exit $status after $seconds s: ${verdict:-no verdict}"
  exit 1
fi
echo "equiv $folder/$name: $seconds s: $verdict"
