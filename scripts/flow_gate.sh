#!/usr/bin/env bash
# usage: flow_gate.sh DEF SDC LOG
# the timer only warns on an unmatched query or an unconstrained endpoint,
# so any warning in the log fails the gate
set -u
def=$1
sdc=$2
log=$3
mkdir -p "$(dirname "$log")"
for file in "$def" "$sdc"; do
  [ -f "$file" ] || { echo "flow gate: missing $file"; exit 1; }
done

GATE_DEF=$def GATE_SDC=$sdc openroad -exit -no_init "$(dirname "$0")/flow_gate.tcl" > "$log" 2>&1
status=$?
grep "^FAIL" "$log"
grep -E "^Warning|\[(WARNING|ERROR) " "$log"
warnings=$?
summary=$(grep "^flow gate:" "$log")
if [ -z "$summary" ]; then
  echo "flow gate: no summary in $log (exit $status)"
  exit 1
fi
echo "$summary"
[ "$status" -eq 0 ] && [ "$warnings" -ne 0 ]
