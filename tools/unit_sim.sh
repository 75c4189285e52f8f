#!/bin/sh
# unit testbench in the simulator: tools/unit_sim.sh OUT TOP SEED [FILE | OPTION | +PLUSARG]...
# four states, the kit's cell models as libraries; exits with the simulator's status
# UNIT_RANDOM_MODULES: modules whose registers and memories start from values drawn by the seed, in two states
set -u
out=$1
top=$2
seed=$3
shift 3
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$out"
random_start=
for module in ${UNIT_RANDOM_MODULES:-}; do
  random_start="$random_start --two-state-module $module"
done
[ -n "$random_start" ] && random_start="--two-state=random:$seed$random_start"
timeout "${UNIT_TIMEOUT:-900}" poppy sim -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps \
  -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
  --top "$top" --seed "$seed" --threads "${UNIT_THREADS:-2}" $random_start "$@" > "$out/sim.log" 2> "$out/sim.err"
status=$?
cat "$out/sim.log"
[ $status -eq 0 ] || echo "simulator exit $status, messages in $out/sim.err"
exit $status
