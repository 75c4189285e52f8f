#!/bin/sh
# filter bank, FFT, cross product, accumulator and egress together against the python reference
set -u
cd "$(dirname "$0")/../.."
seed=${1:-1}
rtl=${UNIT_RTL:-rtl}
out=${UNIT_OUT:-build/units/back_chain}
length=full
[ "${UNIT_QUICK:-0}" = 1 ] && length=quick
rm -rf "$out"
mkdir -p "$out"

python3 tb/units/back_chain_vectors.py "$out/vectors" "$seed" $length || exit 1

# the seed draws the stimulus, the sink's stalls and gaps, and the start state of the chain and its memories
UNIT_RANDOM_MODULES="pfb fft256 fft_stage_sram fft_stage_reg fft_twiddle fft_twiddle_rom fft_butterfly
  cross_multiplier spectral_accumulator spec_egress sram_32x256 sram_32x512 sky130_sram_1kbyte_1rw1r_32x256_8
  sky130_sram_2kbyte_1rw1r_32x512_8" \
tools/unit_sim.sh "$out" back_chain_tb "$seed" \
  tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv \
  $rtl/sram_32x256.sv $rtl/sram_32x512.sv $rtl/clock_gate.sv \
  $rtl/pfb.sv $rtl/fft_butterfly.sv $rtl/fft_twiddle_rom.sv $rtl/fft_twiddle.sv $rtl/fft_stage_sram.sv \
  $rtl/fft_stage_reg.sv $rtl/fft256.sv $rtl/cross_multiplier.sv $rtl/spectral_accumulator.sv $rtl/spec_egress.sv \
  tb/units/back_chain_tb.sv +vectors="$out/vectors"
status=$?

sh tb/units/verdict.sh "$out/sim.log" $status
