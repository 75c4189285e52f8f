#!/bin/sh
# fft256 unit test against the python reference
set -u
cd "$(dirname "$0")/../.."
seed=${1:-1}
rtl=${UNIT_RTL:-rtl}
out=${UNIT_OUT:-build/units/fft256}
length=full
[ "${UNIT_QUICK:-0}" = 1 ] && length=quick
rm -rf "$out"
mkdir -p "$out"

python3 tb/units/fft256_vectors.py "$out/vectors" "$seed" $length || exit 1

# the seed draws the stimulus and the start state of the unit and its memories
UNIT_RANDOM_MODULES="fft256 fft_stage_sram fft_stage_reg fft_twiddle fft_twiddle_rom fft_butterfly sram_32x256
  sky130_sram_1kbyte_1rw1r_32x256_8" \
tools/unit_sim.sh "$out" fft256_tb "$seed" \
  tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv $rtl/sram_32x256.sv $rtl/clock_gate.sv \
  $rtl/fft_butterfly.sv $rtl/fft_twiddle_rom.sv $rtl/fft_twiddle.sv $rtl/fft_stage_sram.sv $rtl/fft_stage_reg.sv \
  $rtl/fft256.sv tb/units/fft256_tb.sv +vectors="$out/vectors"
status=$?

sh tb/units/verdict.sh "$out/sim.log" $status
