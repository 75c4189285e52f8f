#!/bin/sh
# The segments run on copies of the step2m RTL with one planted fault each must fail with the error that names
# the fault, and pass on the copy without a fault. Run from the project root; the optional argument is the output
# folder. The sources of step2m are made first (make eco-src REVISION=step2m).
set -u
out=${1:-build/clamp_fault}
src=build/eco/step2m/src
rm -rf "$out"
mkdir -p "$out"

make --no-print-directory eco-src REVISION=step2m > "$out/eco.log" 2>&1 \
  || { cat "$out/eco.log"; echo "FAIL clamp-fault: no sources of step2m"; exit 1; }
grep -q "CODE(4'd3)" "$src/rtl/cfg_regs.sv" || { echo "FAIL clamp-fault: $src is not step2m"; exit 1; }

# plant NAME FILE SED: a copy of the RTL with one edit, which must change exactly one line
plant() {
  mkdir -p "$out/$1/rtl"
  cp "$src"/rtl/*.sv "$out/$1/rtl/"
  [ -z "$2" ] && return 0
  sed -i "$3" "$out/$1/rtl/$2"
  changed=$(diff "$src/rtl/$2" "$out/$1/rtl/$2" | grep -c '^>')
  [ "$changed" -eq 1 ] || { echo "FAIL clamp-fault: fault $1 changed $changed lines of $2"; exit 1; }
}

plant none "" ""
plant b_sets_bit5 corr_slice.sv 's/\.delay_clamp(delay_clamp_a),/.delay_clamp(delay_clamp_a || delay_clamp_b),/'
plant no_irq_bit12 cfg_regs.sv 's/ || (status\[12\] \&\& irq_enable\[5\]);/;/'
plant clear_without_strobe_bit12 cfg_regs.sv 's/clear_clamp_b <= clear \&\& reg_wdata\[12\] \&\& reg_wstrb\[1\];/clear_clamp_b <= clear \&\& reg_wdata[12];/'
plant clear_beats_set_bit12 dp_status.sv \
  's/sticky_clamp_b <= sticky_clamp_b && !(status_clear\[12\] && clear_clamp_b_ready) || delay_clamp_b;/sticky_clamp_b <= (sticky_clamp_b || delay_clamp_b) \&\& !(status_clear[12] \&\& clear_clamp_b_ready);/'

# run NAME: the segments run on that copy, log in $out/NAME/sim
run() {
  python3 - "$src/design.json" "$out/$1" <<'PY'
import json
import sys

source, folder = sys.argv[1], sys.argv[2]
with open(source) as file:
    design = json.load(file)
prefix = source.rsplit("/", 1)[0] + "/rtl/"
design["files"] = [folder + "/rtl/" + name[len(prefix):] if name.startswith(prefix) else name for name in design["files"]]
design["bench"]["plusargs"] = ["+test=segments"]
with open(folder + "/design.json", "w") as file:
    json.dump(design, file, indent=2)
PY
  [ $? -eq 0 ] || { echo "FAIL clamp-fault: no design.json for $1"; exit 1; }
  make --no-print-directory sim DESIGN_JSON="$out/$1/design.json" SIM_DIR="$out/$1/sim" > "$out/$1/make.log" 2>&1
  status=$?
  log="$out/$1/sim/test=segments.log"
  [ -s "$log" ] || { echo "FAIL clamp-fault: no log $log"; exit 1; }
}

failed=0
run none
if [ $status -eq 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ]; then echo "pass clamp-fault none: the segments run passes"
else echo "FAIL clamp-fault none: the segments run fails without a fault (log $log)"; failed=1; fi

# expect NAME PATTERN: the run fails, and PATTERN is among its errors
expect() {
  run "$1"
  errors=$(grep -c '^BENCH ERROR' "$log")
  grep -h '^BENCH ERROR' "$log" | head -3
  if [ $status -ne 0 ] && grep -q '^BENCH FAIL segments: ' "$log" && grep -q "^BENCH ERROR .*$2" "$log"; then
    echo "pass clamp-fault $1: $errors bench errors"
  else
    echo "FAIL clamp-fault $1: the fault was not found (make exit $status, $errors bench errors, log $log)"
    failed=1
  fi
}

expect b_sets_bit5 'after record 8 clamped the delay of station B alone, expected clamp bits 00001000'
expect no_irq_bit12 'cfg_irq stayed low after a clamp of station B with IRQ_ENABLE\[5\] set'
expect clear_without_strobe_bit12 'the clamp bits after a clear with the strobe of byte 1 low (080) reads 00000000, expected 00001000'
expect clear_beats_set_bit12 'DELAY_CLAMP_B after its clear at positions -2 to 3: -2:1 -1:1 0:0 '
[ $errors -eq 1 ] || { echo "FAIL clamp-fault clear_beats_set_bit12: $errors errors, expected the sweep's alone"; failed=1; }

exit $failed
