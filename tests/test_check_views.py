import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_views.py"
TOP = "blk"
SIGNALS = ["clk", "clk_reg", "upd_valid", "rec_valid", "reg_ack"]
DELAYS = {"fast": 200.0, "typical": 260.0, "slow": 370.0}


def lib_text(corner, delay, period=900.0):
    pins = []
    for name in SIGNALS:
        body = []
        if name in ("clk", "clk_reg"):
            body.append("clock : true;")
        if name == "clk":
            body.append(f'timing() {{ timing_type : minimum_period; rise_constraint(scalar) {{ values("{period}"); }} }}')
        if name == "rec_valid":
            body.append('timing() { related_pin : "clk"; timing_type : rising_edge; '
                        f'cell_rise(t) {{ values("{delay},{delay + 10}"); }} }}')
        if name == "reg_ack":
            body.append('timing() { related_pin : "clk_reg"; timing_type : rising_edge; '
                        'cell_rise(t) { values("1.0"); } }')
        pins.append(f'    pin("{name}") {{\n      ' + "\n      ".join(body) + "\n    }")
    return (f"library ({TOP}_{corner}) {{\n  cell (\"{TOP}\") {{\n"
            '    pg_pin("VDD") { }\n    pg_pin("VSS") { }\n' + "\n".join(pins) + "\n  }\n}\n")


def write_views(folder, pins=None, lef_size="100 BY 120"):
    folder.mkdir(exist_ok=True)
    names = SIGNALS + ["VDD", "VSS"]
    def_pins = "\n".join(f"- {name} + NET {name} + DIRECTION INPUT ;" for name in names)
    (folder / f"{TOP}.def").write_text(
        f"UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 100000 120000 ) ;\n"
        f"PINS {len(names)} ;\n{def_pins}\nEND PINS\n")
    lef_pins = "\n".join(f"  PIN {name}\n  END {name}" for name in (pins or names))
    (folder / f"{TOP}.lef").write_text(f"MACRO {TOP}\n  CLASS BLOCK ;\n  SIZE {lef_size} ;\n{lef_pins}\nEND {TOP}\n")
    for corner, delay in DELAYS.items():
        (folder / f"{TOP}_{corner}.lib").write_text(lib_text(corner, delay))
    (folder / f"{TOP}_func.sdc").write_text(
        "create_clock -name clk -period 969.7000 [get_ports {clk}]\n"
        "create_clock -name clk_reg -period 5000.0000 [get_ports {clk_reg}]\n")
    (folder / f"{TOP}_shift.sdc").write_text(
        "create_clock -name clk -period 10000.0000 [get_ports {clk}]\n"
        "create_clock -name clk_reg -period 10000.0000 [get_ports {clk_reg}]\n")
    return folder


def run(folder):
    return subprocess.run([sys.executable, str(SCRIPT), str(folder), "--top", TOP], capture_output=True, text=True)


def test_good_views_pass(tmp_path):
    result = run(write_views(tmp_path / "views"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "view check: passed" in result.stdout


def test_fast_model_with_slow_delays_fails(tmp_path):
    folder = write_views(tmp_path / "views")
    shutil.copy(folder / f"{TOP}_slow.lib", folder / f"{TOP}_fast.lib")
    result = run(folder)
    assert result.returncode == 1
    assert "FAIL corner order" in result.stdout


def test_slow_model_over_the_period_fails(tmp_path):
    folder = write_views(tmp_path / "views")
    (folder / f"{TOP}_slow.lib").write_text(lib_text("slow", DELAYS["slow"], period=990.0))
    result = run(folder)
    assert result.returncode == 1
    assert "FAIL slow minimum period" in result.stdout


@pytest.mark.parametrize("change, label", [
    ({"pins": SIGNALS[:-1] + ["VDD", "VSS"]}, "LEF pins"),
    ({"lef_size": "100 BY 121"}, "LEF size"),
])
def test_lef_against_def_fails(tmp_path, change, label):
    result = run(write_views(tmp_path / "views", **change))
    assert result.returncode == 1
    assert f"FAIL {label}" in result.stdout


def test_wrong_shift_clock_fails(tmp_path):
    folder = write_views(tmp_path / "views")
    text = (folder / f"{TOP}_shift.sdc").read_text().replace("-period 10000.0000 [get_ports {clk}]",
                                                             "-period 969.7000 [get_ports {clk}]")
    (folder / f"{TOP}_shift.sdc").write_text(text)
    result = run(folder)
    assert result.returncode == 1
    assert "FAIL shift constraints" in result.stdout


def test_missing_view_fails(tmp_path):
    folder = write_views(tmp_path / "views")
    (folder / f"{TOP}_typical.lib").unlink()
    result = run(folder)
    assert result.returncode == 1
    assert "could not check" in result.stdout
