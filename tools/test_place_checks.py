import subprocess
import sys
from pathlib import Path

CHECK = Path(__file__).resolve().parent / "place_checks.py"

CLEAN = """Warning: There are 2 unconstrained endpoints.
  u_core_reset.stage_q[0]$_DFF_P_/D
  u_ctl_reset.stage_q[0]$_DFF_P_/D
macros: 10 checked
supplies: 0 unconnected supply pins
place checks: 0 failures
"""

FAULTY = """[WARNING STA-9730] constraints/flow.sdc line 15, set_output_delay names nothing, so it does nothing.
Warning: There are 3 unconstrained endpoints.
  u_core_reset.stage_q[0]$_DFF_P_/D
  u_ctl_reset.stage_q[0]$_DFF_P_/D
  u_tones.interval_q[3]$_DFF_PP0_/SCE
FAIL supply pin scan_lockup_7_0/VPWR is not connected
macros: 10 checked
supplies: 1 unconnected supply pins
place checks: 1 failures
"""

CUT_SHORT = """Warning: There are 0 unconstrained endpoints.
macros: 10 checked
"""


def run(tmp_path, text, name="check.log"):
    log = tmp_path / name
    if text is not None:
        log.write_text(text)
    return subprocess.run([sys.executable, str(CHECK), str(log)], capture_output=True, text=True)


def test_clean_log_passes(tmp_path):
    assert run(tmp_path, CLEAN).returncode == 0


def test_faulty_log_fails_on_each_fault(tmp_path):
    result = run(tmp_path, FAULTY)
    assert result.returncode == 1
    assert "names nothing" in result.stdout
    assert "u_tones.interval_q[3]" in result.stdout
    assert "scan_lockup_7_0/VPWR" in result.stdout


def test_log_without_result_fails(tmp_path):
    result = run(tmp_path, CUT_SHORT)
    assert result.returncode == 1
    assert "did not finish" in result.stdout


def test_missing_log_fails(tmp_path):
    assert run(tmp_path, None).returncode == 1
