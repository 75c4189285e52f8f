#!/bin/sh
# fft256 unit test: vectors from the python reference, simulation in Verilator
set -e
cd "$(dirname "$0")/../.."
out=build/back/fft256
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
seed=${1:-1}
mkdir -p $out
python3 tb/units/fft256_vectors.py $out/vectors "$seed"
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
  --Mdir $out/obj --top-module fft256_tb -o fft256_tb \
  $cells/primitives.v $cells/sky130_fd_sc_hd.v \
  tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv rtl/sram_32x256.sv rtl/clock_gate.sv \
  rtl/fft_butterfly.sv rtl/fft_twiddle_rom.sv rtl/fft_twiddle.sv rtl/fft_stage_sram.sv rtl/fft_stage_reg.sv \
  rtl/fft256.sv tb/units/fft256_tb.sv > $out/build.log 2>&1
$out/obj/fft256_tb +vectors=$out/vectors | tee $out/sim.log
tail -1 $out/sim.log | grep -q "BENCH PASS"
