#!/bin/sh
# front-end unit test in Verilator: the directed run, then the one-phase model cases
set -e
cd "$(dirname "$0")/../.."
out=build/front/units
mkdir -p $out
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --Mdir $out/obj --top-module front_units_tb -o front_units_tb \
  -f tb/units/front_units.f > $out/build.log 2>&1

$out/obj/front_units_tb | tee $out/directed.log
grep -q "^UNIT PASS" $out/directed.log

for name in tones segments workload; do
  $out/obj/front_units_tb +case=tests/cases/$name | tee $out/$name.log
  grep -q "^UNIT PASS" $out/$name.log
done
