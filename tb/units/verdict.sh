#!/bin/sh
# unit bench verdict: tb/units/verdict.sh LOG STATUS
log=$1
status=$2
if [ "$status" != 0 ]; then
  echo "UNIT FAIL: the simulator exited with $status"
  exit 1
fi
if [ ! -s "$log" ]; then
  echo "UNIT FAIL: no bench output in $log"
  exit 1
fi
if grep -q "BENCH FAIL" "$log"; then
  echo "UNIT FAIL: the bench reports a failure"
  exit 1
fi
if [ "$(tail -n 1 "$log")" != "BENCH PASS" ]; then
  echo "UNIT FAIL: the last line of $log is not BENCH PASS"
  exit 1
fi
echo "UNIT PASS"
