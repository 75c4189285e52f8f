#!/bin/sh
# planted faults of tb/units/faults.tsv: each row's unit script must fail on its copy of the RTL
set -u
cd "$(dirname "$0")/../.."
base=build/units/faults
rm -rf $base && mkdir -p $base
failed=0
row=0

# each unit must pass on the real RTL first, so that a run that cannot build or start is never counted as caught
for unit in $(grep -v '^#' tb/units/faults.tsv | cut -f1 | sort -u); do
  if ! UNIT_OUT=$base/clean/$unit UNIT_QUICK=1 sh tb/units/run_$unit.sh > $base/clean-$unit.log 2>&1; then
    echo "FAIL: $unit fails on the real RTL (log $base/clean-$unit.log), so no fault can be judged"
    echo "UNIT FAULTS FAIL"
    exit 1
  fi
done

while IFS='	' read -r unit file expression reason; do
  case "$unit" in ''|'#'*) continue ;; esac
  row=$((row + 1))
  dir=$base/$row
  mkdir -p $dir
  cp -r rtl $dir/rtl
  sed -i -e "$expression" $dir/rtl/$file
  if cmp -s rtl/$file $dir/rtl/$file; then
    echo "FAIL fault $row ($unit, $file): the expression changed nothing"
    failed=1
    continue
  fi
  if UNIT_RTL=$dir/rtl UNIT_OUT=$dir/run UNIT_QUICK=1 sh tb/units/run_$unit.sh > $dir/run.log 2>&1; then
    echo "FAIL fault $row ($unit, $file): the bench passed with $reason"
    failed=1
  else
    echo "caught fault $row ($unit, $file): $reason"
  fi
done < tb/units/faults.tsv
if [ $row -eq 0 ]; then echo "FAIL: no fault rows"; failed=1; fi
if [ $failed -eq 0 ]; then echo "UNIT FAULTS PASS ($row caught)"; else echo "UNIT FAULTS FAIL"; fi
exit $failed
