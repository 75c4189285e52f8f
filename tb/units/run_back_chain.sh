#!/bin/sh
# filter bank, FFT, cross product, accumulator and egress together against the python reference
set -e
cd "$(dirname "$0")/../.."
out=build/back/chain
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
seed=${1:-1}
mkdir -p $out
python3 tb/units/back_chain_vectors.py $out/vectors "$seed"
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
  --x-initial unique --x-assign unique --Mdir $out/obj --top-module back_chain_tb -o back_chain_tb \
  $cells/primitives.v $cells/sky130_fd_sc_hd.v \
  tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv \
  rtl/sram_32x256.sv rtl/sram_32x512.sv rtl/clock_gate.sv \
  rtl/pfb.sv rtl/fft_butterfly.sv rtl/fft_twiddle_rom.sv rtl/fft_twiddle.sv rtl/fft_stage_sram.sv \
  rtl/fft_stage_reg.sv rtl/fft256.sv rtl/cross_multiplier.sv rtl/spectral_accumulator.sv rtl/spec_egress.sv \
  tb/units/back_chain_tb.sv > $out/build.log 2>&1
$out/obj/back_chain_tb +vectors=$out/vectors +verilator+rand+reset+2 +verilator+seed+$seed | tee $out/sim.log
tail -1 $out/sim.log | grep -q "BENCH PASS"
