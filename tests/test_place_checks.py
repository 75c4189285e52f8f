import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "place_checks"


def run(log):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "place_checks.py"), str(CASES / log)],
                          capture_output=True, text=True)


def test_clean_log_passes():
    assert run("clean.log").returncode == 0


def test_faulty_log_fails_on_each_fault():
    result = run("faulty.log")
    assert result.returncode == 1
    assert "names nothing" in result.stdout
    assert "u_tones.interval_q[3]" in result.stdout
    assert "scan_lockup_7_0/VPWR" in result.stdout


def test_log_without_result_fails():
    result = run("cut_short.log")
    assert result.returncode == 1
    assert "did not finish" in result.stdout


def test_missing_log_fails():
    assert run("absent.log").returncode == 1
