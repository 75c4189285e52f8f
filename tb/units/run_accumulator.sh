#!/bin/sh
# spectral_accumulator and spec_egress unit test in Verilator, memories start random
set -e
cd "$(dirname "$0")/../.."
out=build/back/accumulator
seed=${1:-1}
mkdir -p $out
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
  --Mdir $out/obj --top-module accumulator_tb -o accumulator_tb \
  tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv rtl/sram_32x512.sv \
  rtl/spectral_accumulator.sv rtl/spec_egress.sv tb/units/accumulator_tb.sv > $out/build.log 2>&1
$out/obj/accumulator_tb +verilator+rand+reset+2 +verilator+seed+$seed | tee $out/sim.log
tail -1 $out/sim.log | grep -q "BENCH PASS"
