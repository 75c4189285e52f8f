#!/bin/sh
# the SRAM model's collision check fires on a write and a read of one word in one cycle, within the first
# edges after the ports are deselected, and stays quiet on the same accesses to two words
set -u
out=${1:-build/sram_collision}
model=tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv
bench=tests/sram_collision/sram_collision_tb.sv
message="port 0 writes and port 1 reads address"
failed=0

tools/unit_sim.sh "$out/collide" sram_collision_tb 1 "$model" "$bench" +collide > /dev/null
hits=$(cat "$out/collide/sim.log" "$out/collide/sim.err" | grep -c "$message 9 in one cycle")
if [ "$hits" -ne 1 ]; then
  echo "FAIL: $hits collision messages for word 9, expected 1 (logs in $out/collide)"
  failed=1
fi
if ! grep -q "collision testbench done, with a collision on word 9" "$out/collide/sim.log"; then
  echo "FAIL: the run with a collision did not reach its end (logs in $out/collide)"
  failed=1
fi

tools/unit_sim.sh "$out/clean" sram_collision_tb 1 "$model" "$bench" > /dev/null
status=$?
hits=$(cat "$out/clean/sim.log" "$out/clean/sim.err" | grep -c "$message")
if [ $status -ne 0 ] || [ "$hits" -ne 0 ] || ! grep -q "collision testbench done, without a collision" "$out/clean/sim.log"; then
  echo "FAIL: the run without a collision gave exit $status and $hits collision messages (logs in $out/clean)"
  failed=1
fi

[ $failed -eq 0 ] && echo "PASS: the collision was flagged once, and the run without it was clean"
exit $failed
