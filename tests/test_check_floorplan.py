#!/usr/bin/env python3
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "floorplan_check"
# the cases hold no cells or nets, so utilization and scan are checked on the full layout in CI instead
CHECKS = "aspect,keepouts,pins,macros,layers"


def run(def_file):
    platform = Path(os.environ["FLOW_HOME"], "platforms", "sky130hd", "lef")
    srams = Path(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_sram_macros", "lef")
    command = [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), "--def", str(def_file),
               "--settings", str(ROOT / "flow" / "config.mk"), "--only", CHECKS,
               "--lef", str(platform / "sky130_fd_sc_hd_merged.lef"), *map(str, sorted(srams.glob("sky130_sram_*.lef")))]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout + result.stderr


def main():
    failures = []

    code, output = run(CASES / "placed.def")
    print(output)
    if code != 0:
        failures.append("placed.def: the check failed on the layout as placed")

    code, output = run(CASES / "moved_pin.def")
    print(output)
    if code == 0:
        failures.append("moved_pin.def: the check passed a pin on the north edge")
    if "FAIL pins" not in output or "samp_tvalid" not in output:
        failures.append("moved_pin.def: the pin check did not name samp_tvalid")
    if any(f"FAIL {check}" in output for check in CHECKS.split(",") if check != "pins"):
        failures.append("moved_pin.def: a check other than the pin check failed")

    for failure in failures:
        print(f"TEST FAIL {failure}")
    print("TEST PASS" if not failures else "TEST FAIL")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
