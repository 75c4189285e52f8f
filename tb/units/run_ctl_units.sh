#!/bin/sh
# control path unit test in Verilator: AXI slave, registers, status, memory windows
set -e
cd "$(dirname "$0")/../.."
out=build/ctl/units
seed=${1:-1}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p $out
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --x-initial unique --x-assign unique -DFUNCTIONAL -DUNIT_DELAY= \
  --Mdir $out/obj --top-module ctl_units_tb -o ctl_units_tb \
  -v $cells/primitives.v -v $cells/sky130_fd_sc_hd.v \
  tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv rtl/sram_32x256.sv rtl/clock_gate.sv rtl/clock_mux.sv rtl/reset_sync.sv \
  rtl/dp_status.sv rtl/mem_window.sv rtl/cfg_regs.sv rtl/cfg_axil.sv tb/units/ctl_units_tb.sv > $out/build.log 2>&1
$out/obj/ctl_units_tb +verilator+rand+reset+2 +verilator+seed+$seed | tee $out/sim.log
grep -q "^BENCH PASS" $out/sim.log
