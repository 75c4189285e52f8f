#!/usr/bin/env python3
import json
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
KIT = "sky130_fd_sc_hd__"

# name, master after synthesis, master in the layout, pins
CELLS = [
    ("input1", None, "buf_1", ".A(scan_en), .X(net1)"),
    ("u_core_reset.q$_DFF_P_", "dfxtp_1", "sdfxtp_1",
     ".D(core_rst_n), .Q(core_q), .SCD(core_rst_n), .SCE(net1), .CLK(core_clk)"),
    ("u_ctl_reset.q$_DFF_P_", "dfxtp_1", "sdfxtp_1",
     ".D(ctl_rst_n), .Q(ctl_q), .SCD(ctl_rst_n), .SCE(net1), .CLK(core_clk)"),
    ("u_unit.data_q$_DFF_PP0_", "dfrtp_1", "sdfrtp_1",
     ".D(_000002_), .Q(data_q), .SCD(flag_q), .SCE(net1), .RESET_B(core_q), .CLK(core_clk)"),
    ("u_unit.flag_q$_DFF_PP0_", "dfrtp_1", "sdfrtp_1",
     ".D(data_q), .Q(flag_q), .SCD(data_q), .SCE(net1), .RESET_B(ctl_q), .CLK(core_clk)"),
    ("_000001_", "inv_1", "inv_2", ".A(flag_q), .Y(_000002_)"),
    ("output1", None, "buf_1", ".A(data_q), .X(data_out)"),
    ("FILLER_0_0", None, "decap_4", ""),
]
PORTS = " input core_clk;\n input core_rst_n;\n input ctl_rst_n;\n input scan_en;\n output data_out;\n"


def netlist(masters):
    pins = {cell[0]: cell[3] for cell in CELLS}
    lines = ["module tiny (core_clk, core_rst_n, ctl_rst_n, scan_en, data_out);", PORTS]
    for name, master in masters:
        escaped = f"\\{name} " if "." in name else name
        lines.append(f" {KIT}{master} {escaped} ({pins[name]});")
    return "\n".join(lines + ["endmodule", ""])


def write_inputs(folder, final_master=None):
    final = [(name, (final_master or after) if name == "_000001_" else after) for name, _, after, _ in CELLS]
    components = "".join(f"    - {name} {KIT}{master} + PLACED ( 0 0 ) N ;\n" for name, master in final)
    definition = f"VERSION 5.8 ;\nDESIGN tiny ;\nCOMPONENTS {len(final)} ;\n{components}END COMPONENTS\nEND DESIGN\n"
    for stage in ("3_place", "4_cts", "5_1_grt", "5_route", "6_final"):
        (folder / f"{stage}.def").write_text(definition)
    (folder / "6_final.v").write_text(netlist(final))
    (folder / "1_synth.v").write_text(netlist([(name, before) for name, before, _, _ in CELLS if before]))
    sizes = {"buf_1": 1.38, "sdfxtp_1": 13.34, "sdfrtp_1": 17.48, "inv_2": 1.38, "decap_4": 1.84}
    (folder / "cells.lef").write_text("".join(f"MACRO {KIT}{master}\n  SIZE {width} BY 2.72 ;\nEND {KIT}{master}\n"
                                              for master, width in sizes.items()))
    rows = "".join(f"{name}\t{KIT}{master}\t1e-6\t1e-6\t0.0\t2e-6\n" for name, master in final)
    (folder / "power.tsv").write_text("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n" + rows)
    figures = {"power_mw": 0.002 * len(final), "clock_power_mw": 0.0, "sequential_power_mw": 0.008,
               "combinational_power_mw": 0.008, "macro_power_mw": 0.0}
    (folder / "power_report.json").write_text(json.dumps({"figures": figures}))
    (folder / "limits.toml").write_text("[power]\nmacro_mw = {}\n")


def run(folder):
    command = [sys.executable, str(ROOT / "scripts" / "layout_census.py"), "--flow", str(folder),
               "--power", str(folder / "power.tsv"), "--power-report", str(folder / "power_report.json"),
               "--lef", str(folder / "cells.lef"), "--limits", str(folder / "limits.toml"),
               "--out", str(folder / "census.rst"), "--json", str(folder / "census.json")]
    return subprocess.run(command, capture_output=True, text=True, timeout=120)


def test_tiny_layout(tmp_path):
    write_inputs(tmp_path)
    result = run(tmp_path)
    assert result.returncode == 0, result.stderr
    report = (tmp_path / "census.rst").read_text()
    for text in ("scan enable", "core reset", "control reset", "**7**"):
        assert text in report


def test_truncated_netlist(tmp_path):
    write_inputs(tmp_path)
    text = (tmp_path / "6_final.v").read_text()
    (tmp_path / "6_final.v").write_text(text[:text.index("output1")])
    result = run(tmp_path)
    assert result.returncode != 0 and "unexpected end of file" in result.stderr, result.stderr


def test_master_not_in_lef(tmp_path):
    write_inputs(tmp_path, final_master="inv_16")
    result = run(tmp_path)
    assert result.returncode != 0 and "is not in" in result.stderr and "inv_16" in result.stderr, result.stderr


if __name__ == "__main__":
    failures = 0
    for test in (test_tiny_layout, test_truncated_netlist, test_master_not_in_lef):
        with tempfile.TemporaryDirectory() as folder:
            try:
                test(Path(folder))
                print(f"PASS {test.__name__}")
            except AssertionError as error:
                failures += 1
                print(f"FAIL {test.__name__}: {error}")
    print(f"{3 - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)
