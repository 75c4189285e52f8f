#!/usr/bin/env python3
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "floorplan_check"
# the cases hold no placed cells, so utilization is checked on the full layout in CI instead, and only the scan
# cases have nets
CHECKS = "aspect,keepouts,pins,macros,layers"
SCAN_CHECKS = CHECKS + ",scan"


def run(def_file, checks=CHECKS):
    platform = Path(os.environ["FLOW_HOME"], "platforms", "sky130hd", "lef")
    srams = Path(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_sram_macros", "lef")
    command = [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), "--def", str(def_file),
               "--settings", str(ROOT / "flow" / "config.mk"), "--only", checks,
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

    code, output = run(CASES / "scan_through.def", SCAN_CHECKS)
    print(output)
    if code != 0:
        failures.append("scan_through.def: the check failed on chains through a bufbuf, a delay cell and an antenna load")
    if "16 of 16 scan flip-flops" not in output or "0: 2 (1 inversions)" not in output:
        failures.append("scan_through.def: chain 0 was not traced with its two registers and one inversion")

    code, output = run(CASES / "scan_cut.def", SCAN_CHECKS)
    print(output)
    if code == 0:
        failures.append("scan_cut.def: the check passed a chain cut by a buffer with no output net")
    if "FAIL scan" not in output or "chain 1:" not in output or "no output net: scan_cut_buffer" not in output:
        failures.append("scan_cut.def: the scan check did not name chain 1 and scan_cut_buffer")
    if "Traceback" in output:
        failures.append("scan_cut.def: the check stopped with an exception")
    if any(f"FAIL {check}" in output for check in CHECKS.split(",")):
        failures.append("scan_cut.def: a check other than the scan check failed")

    for failure in failures:
        print(f"TEST FAIL {failure}")
    print("TEST PASS" if not failures else "TEST FAIL")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
