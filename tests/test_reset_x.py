import os
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

# an outer make must not pass its settings on
ENVIRONMENT = {name: value for name, value in os.environ.items() if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}


def reset_rtl(tmp_path, *settings):
    result = subprocess.run(
        ["make", "--no-print-directory", "check-reset-rtl", f"BUILD_DIR={tmp_path / 'build'}",
         f"OWN_DIR={tmp_path / 'checks'}", *settings],
        cwd=ROOT, env=ENVIRONMENT, capture_output=True, text=True, timeout=300)
    line = (tmp_path / "checks" / "reset_rtl.result").read_text()
    return result.returncode, line


def test_rtl_has_no_unknown_control_output(tmp_path):
    status, line = reset_rtl(tmp_path)
    assert status == 0, line
    assert "PASS" in line
    assert "no X on upd_ready, rec_valid, reg_ack or scan_out" in line


def test_control_flop_without_reset_fails(tmp_path, edited_rtl):
    listing = edited_rtl("cfl_update_in.sv", "      count <= 2'd0;\n", "")

    status, line = reset_rtl(tmp_path, f"RESET_RTL_LIST={listing}")
    assert status != 0
    assert "FAIL" in line
    assert "unknown samples" in line
