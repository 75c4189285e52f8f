#!/bin/sh
# The tones run on the base RTL, held to the bias of the round revision, must fail at every phase of the bias
# case and nowhere else. Run from the project root; the optional argument is the output folder.
set -u
out=${1:-build/bias_fault}
rm -rf "$out"
mkdir -p "$out"

# design.json with the tones run alone, held to round
python3 - "$out/design.json" <<'PY'
import json
import sys

with open("design.json") as file:
    design = json.load(file)
design["bench"]["plusargs"] = ["+test=tones +bias_revision=round"]
with open(sys.argv[1], "w") as file:
    json.dump(design, file, indent=2)
PY
[ $? -eq 0 ] || { echo "FAIL bias-fault: no design.json for the run"; exit 1; }

make --no-print-directory sim DESIGN_JSON="$out/design.json" SIM_DIR="$out/sim"
status=$?
log="$out/sim/test=tones,bias_revision=round.log"
[ -s "$log" ] || { echo "FAIL bias-fault: no log $log"; exit 1; }

grep -h 'held to the expectations\|^tone phase bias\|^BENCH' "$log"
phases=$(grep -c '^tone phase bias, revision base,' "$log")
misses=$(grep -c '^BENCH ERROR .*(bias measurement): tone phase bias of station' "$log")
errors=$(grep -c '^BENCH ERROR' "$log")
echo "bias-fault: make exit $status, $phases phases measured, $misses outside the round bound, $errors bench errors"

# the bench must fail, at every measured phase, and for no other reason
if [ $status -ne 0 ] && grep -q '^bias case held to the expectations of revision round on revision base$' "$log" &&
   grep -q '^BENCH FAIL tones: ' "$log" && [ "$phases" -ge 8 ] && [ "$misses" -eq "$phases" ] &&
   [ "$errors" -eq "$misses" ]; then
  echo "pass bias-fault"
else
  echo "FAIL bias-fault"
  exit 1
fi
