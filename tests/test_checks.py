#!/usr/bin/env python3
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = "tests/cases"
OUT = "build/checks/test"
CELL_LIBRARY = "$(SC_LIB_DIR)/sky130_fd_sc_hd__{}.lib"


def make(target, **settings):
    command = ["make", "--no-print-directory", "-C", str(ROOT), target, "THREADS=2"]
    command += [f"{name}={value}" for name, value in settings.items()]
    result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    return result.returncode, result.stdout + result.stderr


def timing_settings(layout, folder):
    # the cases hold kit cells only, at the corners' own libraries
    return {"CHECK_LAYOUT": f"{CASES}/{layout}", "CHECK_MACRO_LEFS": "",
            "CHECK_LIBS_slow": CELL_LIBRARY.format("ss_100C_1v60"),
            "CHECK_LIBS_fast": CELL_LIBRARY.format("ff_n40C_1v95"),
            "CLOCK_DIR": f"{OUT}/{folder}", "RESERVE_DIR": f"{OUT}/{folder}"}


def expect(failures, name, code, output, passes, present=(), absent=()):
    print(f"--- {name}\n{output}")
    if passes and code != 0:
        failures.append(f"{name}: failed where it should pass")
    if not passes and code == 0:
        failures.append(f"{name}: passed where it should fail")
    for text in present:
        if text not in output:
            failures.append(f"{name}: no line with '{text}'")
    for text in absent:
        if text in output:
            failures.append(f"{name}: a line with '{text}'")


def main():
    failures = []

    # scan shift
    for case, passes in (("good", True), ("stuck_reset", False)):
        code, output = make("scan-sim", SCAN_NETLIST=f"{CASES}/scan_shift/{case}.v", SCAN_TOP="scan_case",
                            SCAN_DIR=f"{OUT}/scan_{case}")
        expect(failures, f"scan-sim {case}", code, output, passes,
               present=["chain 3 has 3 registers and 0 lockup latches, inverted",
                        "chain 4 has 3 registers and 1 lockup latch"])
        if output.count(", 0 wrong") != (8 if passes else 7):
            failures.append(f"scan-sim {case}: the wrong chains are not exactly those with a fault")
    if "chain 5 length 3, 201 bits compared, 0 wrong" in output:
        failures.append("scan-sim stuck_reset: chain 5 shifted although a register of it is held in reset")
    code, output = make("scan-sim", SCAN_NETLIST=f"{CASES}/scan_shift/missing.v", SCAN_DIR=f"{OUT}/scan_missing")
    expect(failures, "scan-sim missing", code, output, False, present=["no netlist"])

    # unknown control outputs
    code, output = make("xcheck", XCHECK_TOP="xcheck_no_ctl_reset_tb",
                        XCHECK_FILES=f"tb/xcheck_tb.sv {CASES}/xcheck/no_ctl_reset.sv", XCHECK_DIR=f"{OUT}/xcheck")
    expect(failures, "xcheck no_ctl_reset", code, output, False, present=["cfg_bresp unknown", "FAIL xcheck"])

    # clock trees
    common = {"CLOCK_MODES": "case", "CHECK_SDC_case": f"{CASES}/clock_report/clocks.sdc"}
    code, output = make("clock-report", **common, **timing_settings("clock_report/balanced.def", "clock_balanced"))
    expect(failures, "clock-report balanced", code, output, True,
           present=["pass clock_report case slow", "pass clock_report case fast", "0 over the limit of 0.500 ns"])
    code, output = make("clock-report", **common, **timing_settings("clock_report/unbalanced.def", "clock_unbalanced"))
    expect(failures, "clock-report unbalanced", code, output, False,
           present=["ctl_clk has no clock tree", "FAIL clock_report case slow", "FAIL clock_report case fast"])
    if "core_clk tree (core_clk), 8 sinks" not in output or output.count("(limit 0.300): FAIL") != 2:
        failures.append("clock-report unbalanced: the skew of core_clk did not fail at both corners")
    code, output = make("clock-report", **common, **timing_settings("clock_report/missing.def", "clock_missing"))
    expect(failures, "clock-report missing", code, output, False,
           present=["FAIL clock_report case slow", "no layout tests/cases/clock_report/missing.def"])

    # slack reserve
    code, output = make("reserve", CHECK_SDC_func=f"{CASES}/reserve/paths.sdc", CLOCK_PORTS="core_clk",
                        **timing_settings("reserve/paths.def", "reserve"))
    expect(failures, "reserve paths", code, output, False,
           present=["reserve: accumulator: setup slack", "(at least 2.5): FAIL", "(at least 1.0): pass"])

    for failure in failures:
        print(f"TEST FAIL {failure}")
    print("TEST PASS" if not failures else "TEST FAIL")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
