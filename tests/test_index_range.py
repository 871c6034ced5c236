import os
import re
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]

# an outer make must not pass its settings on
ENVIRONMENT = {name: value for name, value in os.environ.items() if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}

RANGE_CHECK = "    assign out_of_range = head_index >= 10'(SLOTS);\n"
ERROR_COUNT = "    assign index_error = pending & (entry_index[write_slot] >= 10'(SLOTS));\n"


def index_range(tmp_path, *settings):
    result = subprocess.run(
        ["make", "--no-print-directory", "check-index-range", f"BUILD_DIR={tmp_path / 'build'}",
         f"OWN_DIR={tmp_path / 'checks'}", *settings],
        cwd=ROOT, env=ENVIRONMENT, capture_output=True, text=True, timeout=300)
    line = (tmp_path / "checks" / "index_range.result").read_text()
    return result.returncode, line


def test_rtl_at_768_slots_passes(tmp_path):
    status, line = index_range(tmp_path)
    assert status == 0, line
    assert "PASS" in line
    assert "SLOTS 768" in line
    assert "moved nothing" in line
    assert re.search(r"exactly at \d+ reads in traffic \(0 with R \+ 1 on a clk edge\)", line)


@pytest.mark.parametrize("old, new, named", [
    (ERROR_COUNT, ERROR_COUNT.replace("pending &", "pending |"), "INDEX_ERRORS reads"),
    (ERROR_COUNT, ERROR_COUNT.replace(">=", ">"), "INDEX_ERRORS reads"),
    (RANGE_CHECK, RANGE_CHECK.replace(">=", ">"), "does not drain"),
    # late only while the dropped update waits behind an update to a busy bank
    (ERROR_COUNT, "    assign index_error = dequeue & out_of_range;\n", r"INDEX_ERRORS reads \d+ at access edge"),
], ids=["error_on_idle_port", "error_from_769", "range_from_769", "error_at_dequeue"])
def test_index_fault_fails(tmp_path, edited_rtl, old, new, named):
    listing = edited_rtl("cfl_update_in.sv", old, new)

    status, line = index_range(tmp_path, f"INDEX_RANGE_LIST={listing}")
    assert status != 0
    assert "FAIL" in line
    assert re.search(named, line)
