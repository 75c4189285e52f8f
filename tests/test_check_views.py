import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPTS = ROOT / "scripts"

NETLIST = """module blk (clk, din, dout);
 input clk;
 input [1:0] din;
 output dout;
 wire unused;
endmodule
"""

SETTINGS = """MIN_ROUTING_LAYER = met1
MAX_ROUTING_LAYER = met4
WEST_PINS = clk din*
EAST_PINS = dout
POWER_NET = VPWR
GROUND_NET = VGND
"""

PINS = [
    "pin clk INPUT SIGNAL met3 0.0 10.0 0.8 10.3",
    "pin din[0] INPUT SIGNAL met3 0.0 20.0 0.8 20.3",
    "pin din[1] INPUT SIGNAL met3 0.0 30.0 0.8 30.3",
    "pin dout OUTPUT SIGNAL met3 99.2 10.0 100.0 10.3",
    "pin VPWR INOUT POWER met5 0.0 40.0 100.0 43.2",
    "pin VGND INOUT GROUND met5 0.0 50.0 100.0 53.2",
]

CORNERS = [("ss_100C_1v60", 100, 1.60, 3.0), ("tt_025C_1v80", 25, 1.80, 2.0), ("ff_n40C_1v95", -40, 1.95, 1.0)]


def liberty(name, temperature, voltage, delay, period=None):
    period = 3 * delay if period is None else period
    return f"""library ({name}) {{
  nom_temperature : {temperature};
  nom_voltage : {voltage};
  cell ("blk") {{
    pin("clk") {{
      timing() {{
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {{
          values("{period}");
        }}
      }}
      timing() {{
        timing_type : max_clock_tree_path;
        cell_rise(template_2) {{
 values("{delay / 2},{delay / 2 + 0.1}");
        }}
      }}
    }}
    pin("dout") {{
      timing() {{
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {{
 values("{delay},{delay + 0.1}",\\
 "{delay + 0.2},{delay + 0.3}");
        }}
      }}
    }}
  }}
}}
"""


def libpins(library):
    return [f"libpin {library} clk input", f"libpin {library} din[0] input", f"libpin {library} din[1] input",
            f"libpin {library} dout output"]


@pytest.fixture
def views(tmp_path):
    files = {"netlist": tmp_path / "blk.v", "settings": tmp_path / "config.mk", "lef": tmp_path / "blk.lef",
             "dump": tmp_path / "dump.txt"}
    files["netlist"].write_text(NETLIST)
    files["settings"].write_text(SETTINGS)
    files["lef"].write_text("VERSION 5.8 ;\nMACRO blk\n  CLASS BLOCK ;\nEND blk\n")
    dump = ["macro blk BLOCK 100.0 60.0"] + PINS + ["obstruction met1 0 0 100 60"]
    libraries = []
    for corner, temperature, voltage, delay in CORNERS:
        path = tmp_path / f"blk_{corner}.lib"
        path.write_text(liberty(f"blk_{corner}", temperature, voltage, delay))
        libraries.append((corner, path))
        dump += [f"library {path} blk_{corner} 1"] + libpins(f"blk_{corner}")
    files["dump"].write_text("\n".join(dump + ["end of views"]) + "\n")
    files["libraries"] = libraries
    return files


def check(files):
    command = [sys.executable, str(SCRIPTS / "check_views.py"), "--dump", str(files["dump"]),
               "--netlist", str(files["netlist"]), "--top", "blk", "--settings", str(files["settings"]),
               "--supply-layer", "met5", "--lef", str(files["lef"]),
               "--liberty"] + [f"{corner}={path}" for corner, path in files["libraries"]]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def edit_dump(files, old, new):
    text = files["dump"].read_text()
    assert old in text
    files["dump"].write_text(text.replace(old, new))


def test_good_views_pass(views):
    code, output = check(views)
    assert code == 0, output
    assert "HANDOFF VIEWS PASS" in output


def test_pin_off_its_edge_fails(views):
    edit_dump(views, "pin dout OUTPUT SIGNAL met3 99.2 10.0 100.0 10.3",
              "pin dout OUTPUT SIGNAL met3 50.0 59.2 50.3 60.0")
    code, output = check(views)
    assert code == 1 and "FAIL edges" in output


def test_pin_on_the_wrong_edge_fails(views):
    edit_dump(views, "pin clk INPUT SIGNAL met3 0.0 10.0 0.8 10.3", "pin clk INPUT SIGNAL met3 99.2 12.0 100.0 12.3")
    code, output = check(views)
    assert code == 1 and "FAIL edges" in output


def test_missing_pin_fails(views):
    edit_dump(views, "pin din[1] INPUT SIGNAL met3 0.0 30.0 0.8 30.3\n", "")
    code, output = check(views)
    assert code == 1 and "FAIL ports" in output and "din[1]" in output


def test_liberty_direction_fails(views):
    edit_dump(views, "libpin blk_tt_025C_1v80 dout output", "libpin blk_tt_025C_1v80 dout input")
    code, output = check(views)
    assert code == 1 and "FAIL ports" in output


def test_signal_on_supply_layer_fails(views):
    edit_dump(views, "pin dout OUTPUT SIGNAL met3", "pin dout OUTPUT SIGNAL met5")
    code, output = check(views)
    assert code == 1 and "FAIL layers" in output


def test_unfinished_read_back_fails(views):
    edit_dump(views, "end of views\n", "")
    code, output = check(views)
    assert code == 1 and "FAIL read" in output


def test_fast_model_with_slow_delays_fails(views):
    corner, path = views["libraries"][2]
    path.write_text(liberty(f"blk_{corner}", -40, 1.95, 1.0, period=9.0))
    code, output = check(views)
    assert code == 1 and "FAIL corners" in output


def test_wrong_corner_library_fails(views):
    corner, path = views["libraries"][1]
    path.write_text(liberty(f"blk_{corner}", 100, 1.60, 2.0))
    code, output = check(views)
    assert code == 1 and "FAIL corners" in output


def test_date_and_path_fail(views):
    views["lef"].write_text("# written 2026-12-24 10:00:00 in /work/main/build\n" + views["lef"].read_text())
    code, output = check(views)
    assert code == 1 and "FAIL clean" in output


def test_missing_model_fails(views):
    views["libraries"][0][1].unlink()
    code, output = check(views)
    assert code == 1 and "HANDOFF VIEWS FAIL" in output


def test_clean_view_drops_stamps_only(tmp_path):
    raw = tmp_path / "raw.lib"
    raw.write_text("/* generated-by: a tool 1.0 */\nlibrary (x) {\n  date : \"today\";\n"
                   "  /* Early times stand in the groups with an sdf_cond. */\n}\n")
    out = tmp_path / "out.lib"
    subprocess.run([sys.executable, str(SCRIPTS / "clean_view.py"), str(raw), str(out)], check=True)
    assert out.read_text() == "library (x) {\n  /* Early times stand in the groups with an sdf_cond. */\n}\n"


def test_model_sdc_drops_driving_cells(tmp_path):
    sdc = tmp_path / "mode.sdc"
    sdc.write_text("create_clock -name clk -period 10 [get_ports {clk}]\n"
                   "set_driving_cell -lib_cell buf_4 -pin {X}\\\n    [get_ports {din}]\n"
                   "set_load 0.01 [get_ports {dout}]\n")
    out = tmp_path / "model.sdc"
    subprocess.run([sys.executable, str(SCRIPTS / "model_sdc.py"), str(sdc), str(out)], check=True)
    assert out.read_text() == ("create_clock -name clk -period 10 [get_ports {clk}]\n"
                               "set_load 0.01 [get_ports {dout}]\n")
