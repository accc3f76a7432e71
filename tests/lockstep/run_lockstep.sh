#!/bin/sh
# Usage: SIMULATE="COMMAND" SIMULATE_REFERENCE="COMMAND" run_lockstep.sh REF_DIR NEW_DIR WORK_DIR
# The commands simulate WORK_DIR/files.f and WORK_DIR/reference.f with the
# bench top, from the project root.
set -u
ref=$1
new=$2
work=$3
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
figures="cycles_per_block lanes turnaround_cycles"

if [ -z "${SIMULATE:-}" ] || [ -z "${SIMULATE_REFERENCE:-}" ]; then
  echo "FAIL  lockstep: no simulator command"
  exit 1
fi
if [ ! -d tests/cases ]; then
  echo "FAIL  lockstep: the bench reads tests/cases, which is not in $(pwd)"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"
if ! python3 "$root/scripts/lockstep.py" --ref "$ref" --new "$new" --out "$work"; then
  echo "FAIL  lockstep: no lockstep built of $new against $ref"
  exit 1
fi
runs=$(grep -c . "$work/runs.txt")

# Figures of the reference alone
workload=$(grep -m1 -e "+test=workload " "$work/runs.txt")
if [ -z "$workload" ]; then
  echo "FAIL  lockstep: no workload run in $ref/design.json"
  exit 1
fi
$SIMULATE_REFERENCE $workload > "$work/reference.log" 2>&1 < /dev/null
grep "^FIGURE " "$work/reference.log" > "$work/reference.figures"
for figure in $figures; do
  if ! grep -q "^FIGURE $figure " "$work/reference.figures"; then
    echo "FAIL  lockstep: the reference alone gives no FIGURE $figure (see $work/reference.log)"
    exit 1
  fi
done
if ! grep -qx "BENCH PASS" "$work/reference.log"; then
  echo "FAIL  lockstep: the reference alone fails its workload run (see $work/reference.log)"
  exit 1
fi

# Lockstep runs
passed=0
failed=0
while read -r args; do
  [ -n "$args" ] || continue
  name=$(echo "$args" | sed 's/ *+period_ns=[^ ]*//; s/+//g; s/ /,/g')
  log="$work/$name.log"
  start=$(date +%s)
  $SIMULATE $args > "$log" 2>&1 < /dev/null
  status=$?
  seconds=$(( $(date +%s) - start ))
  summary=$(grep "^LOCKSTEP: " "$log" | tail -1)
  mismatches=$(echo "$summary" | sed -n 's/.* on \([0-9]*\) edges, \([0-9]*\) mismatches$/\2/p')
  edges=$(echo "$summary" | sed -n 's/.* on \([0-9]*\) edges, .*/\1/p')
  reasons=""
  if [ -z "$mismatches" ]; then
    reasons="no LOCKSTEP line"
  elif [ "$mismatches" -ne 0 ]; then
    outputs=$(sed -n 's/^LOCKSTEP OUTPUT \([^:]*\):.*/\1/p' "$log" | tr '\n' ' ')
    reasons="$mismatches mismatches on $edges edges (${outputs% })"
  elif [ "$edges" -eq 0 ]; then
    reasons="no edge compared"
  fi
  grep -qx "BENCH PASS" "$log" || reasons="${reasons:+$reasons, }no BENCH PASS"
  [ $status -eq 0 ] || reasons="${reasons:+$reasons, }simulator exit $status"
  if [ "$args" = "$workload" ]; then
    for figure in $figures; do
      expected=$(grep "^FIGURE $figure " "$work/reference.figures")
      if ! grep -qxF "$expected" "$log"; then
        got=$(grep "^FIGURE $figure " "$log" | head -1)
        reasons="${reasons:+$reasons, }${got:-no FIGURE $figure} against the reference's $expected"
      fi
    done
  fi
  if [ -z "$reasons" ]; then
    passed=$((passed + 1))
    unknown=$(sed -n 's/^LOCKSTEP UNKNOWN \([^:]*\):.*/\1/p' "$log" | tr '\n' ' ')
    echo "PASS  lockstep $name: $edges edges, 0 mismatches${unknown:+, X on both sides on ${unknown% }} (${seconds} s)"
  else
    failed=$((failed + 1))
    echo "FAIL  lockstep $name: $reasons (${seconds} s, see $log)"
    grep "^LOCKSTEP MISMATCH" "$log" | head -3 | sed 's/^/      /'
  fi
done < "$work/runs.txt"

echo "lockstep: $passed passed, $failed failed"
if [ $failed -ne 0 ] || [ $passed -ne "$runs" ] || [ "$runs" -eq 0 ]; then
  echo "FAIL  lockstep of $new against $ref"
  exit 1
fi
echo "PASS  lockstep of $new against $ref on $runs runs"
