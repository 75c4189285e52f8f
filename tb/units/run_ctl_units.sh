#!/bin/sh
# control path unit test: AXI slave, registers, status, memory windows
set -u
cd "$(dirname "$0")/../.."
rtl=${UNIT_RTL:-rtl}
out=${UNIT_OUT:-build/units/ctl_units}
seed=${1:-1}
transfers=40000
if [ "${UNIT_QUICK:-0}" = 1 ]; then
  transfers=2000
fi

# the seed draws the stimulus and the macro contents at the start
UNIT_RANDOM_MODULES=sky130_sram_1kbyte_1rw1r_32x256_8 sh tools/unit_sim.sh $out ctl_units_tb $seed \
  tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv $rtl/sram_32x256.sv $rtl/clock_gate.sv $rtl/clock_mux.sv \
  $rtl/reset_sync.sv $rtl/rev_code.sv $rtl/dp_status.sv $rtl/mem_window.sv $rtl/cfg_regs.sv $rtl/cfg_axil.sv \
  tb/units/ctl_units_tb.sv +transfers=$transfers
status=$?

last=$(tail -n 1 $out/sim.log 2> /dev/null)
if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "^MISS\|^BENCH FAIL" $out/sim.log; then
  echo "pass ctl_units seed $seed"
  exit 0
fi
echo "FAIL ctl_units seed $seed (exit $status, last line: $last)"
exit 1
