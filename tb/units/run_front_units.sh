#!/bin/sh
# front-end unit test: the directed run, then the one-phase model cases
set -u
cd "$(dirname "$0")/../.."
rtl=${UNIT_RTL:-rtl}
out=${UNIT_OUT:-build/units/front_units}
seed=${1:-1}
runs="directed tones segments workload"
if [ "${UNIT_QUICK:-0}" = 1 ]; then
  runs="directed"
fi
files=$(sed "s|^rtl/|$rtl/|" tb/units/front_units.f)

# the seed draws the stimulus and the contents of both macro types at the start
failed=0
for run in $runs; do
  case=
  if [ $run != directed ]; then
    case=+case=tests/cases/$run
  fi
  UNIT_RANDOM_MODULES="sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8" \
    sh tools/unit_sim.sh $out/$run front_units_tb $seed $files $case
  status=$?
  last=$(tail -n 1 $out/$run/sim.log 2> /dev/null)
  if [ $status -eq 0 ] && [ "$last" = "UNIT PASS" ] && ! grep -q "^ERROR\|^UNIT FAIL" $out/$run/sim.log; then
    echo "pass front_units $run seed $seed"
  else
    echo "FAIL front_units $run seed $seed (exit $status, last line: $last)"
    failed=1
  fi
done
exit $failed
