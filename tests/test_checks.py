#!/usr/bin/env python3
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = "tests/cases"
OUT = "build/checks/test"
CELL_LIBRARY = "$(SC_LIB_DIR)/sky130_fd_sc_hd__{}.lib"
SRAM_VIEW = "$(SRAM_DIR)/{}/sky130_sram_1kbyte_1rw1r_8x1024_8{}"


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
            "CHECK_LIBS_typical": CELL_LIBRARY.format("tt_025C_1v80"),
            "CLOCK_DIR": f"{OUT}/{folder}", "RESERVE_DIR": f"{OUT}/{folder}"}


def sram_settings(layout, folder):
    # the kit's own views of the one macro in the cases, so that the tests need no build of the flow
    settings = timing_settings(layout, folder)
    for corner in ("slow", "fast"):
        settings[f"CHECK_LIBS_{corner}"] += f" {SRAM_VIEW.format('lib', '_TT_1p8V_25C.lib')}"
    settings.update({"CHECK_MACRO_LEFS": SRAM_VIEW.format("lef", ".lef"), "SRAM_SLEW_DIR": f"{OUT}/{folder}",
                     "SRAM_SLEW_MODES": "case", "CHECK_SDC_case": f"{CASES}/sram_slew/clocks.sdc",
                     "CLOCK_PORTS": "core_clk"})
    return settings


def failed_pins(folder):
    table = ROOT / OUT / folder / "pins.tsv"
    if not table.is_file():
        return None
    rows = [line.split("\t") for line in table.read_text().splitlines()[1:]]
    return sorted((row[1], row[3]) for row in rows if row[-1] == "FAIL")


def eco_changes(folder):
    table = ROOT / OUT / folder / "cells.tsv"
    if not table.is_file():
        return None
    return sorted(tuple(line.split("\t")[:2]) for line in table.read_text().splitlines()[1:])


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
    common = {"CLOCK_MODES": "case", "CLOCK_CORNERS": "slow fast", "CHECK_SDC_case": f"{CASES}/clock_report/clocks.sdc"}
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

    # slew at the SRAM pins
    code, output = make("sram-slew", **sram_settings("sram_slew/driven.def", "sram_driven"))
    expect(failures, "sram-slew driven", code, output, True,
           present=["pass sram_pin_slew case slow", "pass sram_pin_slew case fast",
                    "1 instances, 34 input pins, 0 over their limit", "clock, 2 pins"])
    if failed_pins("sram_driven") != []:
        failures.append("sram-slew driven: the pin table is missing or holds a failed pin")
    code, output = make("sram-slew", **sram_settings("sram_slew/slow.def", "sram_slow"))
    expect(failures, "sram-slew slow", code, output, False,
           present=["address, 20 pins, worst addr0[3]", "weak_driver/X (sky130_fd_sc_hd__buf_1), 1 over 0.200: FAIL",
                    "FAIL sram_pin_slew case slow", "FAIL sram_pin_slew case fast"])
    if failed_pins("sram_slow") != [("fast", "addr0[3]"), ("slow", "addr0[3]")]:
        failures.append("sram-slew slow: the failed pins are not exactly addr0[3] at both corners")
    code, output = make("sram-slew", **sram_settings("sram_slew/open.def", "sram_open"))
    expect(failures, "sram-slew open", code, output, False,
           present=["u_ram.u_macro/csb1 is not connected", "FAIL sram_pin_slew case slow"])
    settings = sram_settings("clock_report/balanced.def", "sram_none")
    settings.update({"CHECK_SDC_case": f"{CASES}/clock_report/clocks.sdc", "CLOCK_PORTS": "ctl_clk core_clk"})
    code, output = make("sram-slew", **settings)
    expect(failures, "sram-slew none", code, output, False,
           present=["the layout has no SRAM instance", "FAIL sram_pin_slew case slow", "FAIL sram_pin_slew case fast"])

    # an ECO against the layout that it started from
    others = ["FAIL start", "FAIL cells", "FAIL clock-tree", "FAIL new-flops", "FAIL netlists"]
    eco_cases = [
        ("pass", True, ["PASS cells: 3 added, 0 moved, 0 removed, 1 resized", "PASS new-flops: 1 new flip-flops",
                        "decap cells apart from the count: 0 added, 1 removed", "ECO CHECK PASS"], ["FAIL"]),
        ("clock_moved", False, ["FAIL clock-tree", "clkbuf_leaf_0_core_clk (sky130_fd_sc_hd__clkbuf_4) moved"],
         [text for text in others if text != "FAIL clock-tree"]),
        ("over_limit", False, ["FAIL cells", "250 added and 51 moved make 301, over the limit of 300"],
         [text for text in others if text != "FAIL cells"]),
        ("flop_off_leaf", False, ["FAIL new-flops", "eco_case_3/CLK is driven by clkbuf_0_core_clk/X"],
         [text for text in others if text != "FAIL new-flops"]),
        ("stale", False, ["FAIL start", "start.def is not among the inputs"],
         [text for text in others if text != "FAIL start"]),
        ("missing", False, ["cannot read tests/cases/eco_check/missing/6_final.def", "ECO CHECK FAIL"], []),
    ]
    for case, passes, present, absent in eco_cases:
        code, output = make("eco-cells", ECO_CHECK_LAYOUT=f"{CASES}/eco_check/{case}",
                            ECO_CHECK_START=f"{CASES}/eco_check/start", ECO_CHECK_DIR=f"{OUT}/eco_{case}",
                            CHECK_MACRO_LEFS="")
        expect(failures, f"eco-cells {case}", code, output, passes, present, absent)
    if eco_changes("eco_pass") != [("added", "eco_case_1"), ("added", "eco_case_2"), ("added", "eco_case_3"),
                                   ("added", "eco_case_FILLER_0"), ("removed", "FILLER_3"),
                                   ("resized", "out_buffer")]:
        failures.append("eco-cells pass: the table of changes is missing or not the six changes of the case")

    for failure in failures:
        print(f"TEST FAIL {failure}")
    print("TEST PASS" if not failures else "TEST FAIL")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
