#!/bin/sh
# Usage: SIMULATE="COMMAND" [TESTS="TEST[:CASE] ..."] [FAULT="REGEX"] run_tests.sh SOURCE_DIR WORK_DIR FRAMES_DIR [--must-fail]
# COMMAND simulates WORK_DIR/files.f with top frame_start_tb. TESTS defaults
# to settings, busy and aborted, each with all its cases. With --must-fail
# every entry must fail on SOURCE_DIR's RTL, and its result line must match
# FAULT if that is given.
set -u
source=$1
source_dir=$(cd "$source" && pwd)
work=$2
frames=$(cd "$3" && pwd)
must_fail=${4:-}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
tests=${TESTS:-settings busy aborted}

if [ -z "${SIMULATE:-}" ]; then
  echo "FAIL  frame start: no simulator command"
  exit 1
fi
mkdir -p "$work"
{
  sed "s|^|$source_dir/|" "$root/rtl/files.f"
  ls "$source_dir"/tb/models/*.v
  echo "$here/frame_start_tb.sv"
} > "$work/files.f"

status=0
for test in $tests; do
  case $test in
    *:*) options="+test=${test%%:*} +case=${test#*:}" ;;
    *) options="+test=$test" ;;
  esac
  log=$work/$(echo "$test" | tr : _).log
  $SIMULATE $options +frames=$frames > "$log" 2>&1
  result=$?
  line=$(grep -E "^(PASS|FAIL)  frame start" "$log" | tail -1)
  [ -n "$line" ] || line="FAIL  frame start $test: no result line in $log"

  # A pass needs both the exit status and the bench's own line.
  if [ $result -eq 0 ] && [ "${line#PASS}" != "$line" ]; then
    passed=1
  else
    passed=0
  fi

  if [ "$must_fail" = "--must-fail" ]; then
    if [ $passed -eq 0 ] && [ "${line#FAIL}" != "$line" ] && ! echo "$line" | grep -q "no result line" \
       && echo "$line" | grep -Eq "${FAULT:-.}"; then
      echo "PASS  $test fails on $source, as it must: ${line#FAIL  }"
    elif [ $passed -eq 0 ] && [ -n "${FAULT:-}" ]; then
      echo "FAIL  $test fails on $source, but not on the fault it tests: $line"
      status=1
    else
      echo "FAIL  $test does not fail on $source: $line"
      status=1
    fi
  else
    echo "$line"
    [ $passed -eq 1 ] || status=1
  fi
done
exit $status
