#!/bin/sh
# spectral_accumulator and spec_egress unit test
set -u
cd "$(dirname "$0")/../.."
seed=${1:-1}
rtl=${UNIT_RTL:-rtl}
out=${UNIT_OUT:-build/units/accumulator}
length=
[ "${UNIT_QUICK:-0}" = 1 ] && length=+quick
rm -rf "$out"
mkdir -p "$out"

# the seed draws the products, the sink's stalls and gaps, and the start state of both units and the banks
UNIT_RANDOM_MODULES="spectral_accumulator spec_egress sram_32x512 sky130_sram_2kbyte_1rw1r_32x512_8" \
tools/unit_sim.sh "$out" accumulator_tb "$seed" \
  tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv $rtl/sram_32x512.sv $rtl/clock_gate.sv \
  $rtl/spectral_accumulator.sv $rtl/spec_egress.sv tb/units/accumulator_tb.sv $length
status=$?

sh tb/units/verdict.sh "$out/sim.log" $status
