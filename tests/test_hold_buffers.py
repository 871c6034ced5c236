import json
import os
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "hold_buffers.tcl"

ENVIRONMENT = {name: value for name, value in os.environ.items()
               if not name.startswith("HOLD_") and name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}

COMPONENTS = [
    "    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 0 0 ) N ;",
    "    - hold2 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 270 0 ) N ;",
    "    - eco_hold3 BUFx2_ASAP7_75t_R + PLACED ( 540 0 ) N ;",
    "    - eco_buffer4 BUFx2_ASAP7_75t_R + PLACED ( 810 0 ) N ;",
    "    - u_regs.value$_DFF_P_ SDFHx1_ASAP7_75t_L",
    "      + PLACED ( 1080 0 ) N ;",
]

ECO_REPORT = """change list eco/tern_cfl.changes
hold allowance 1 ps
rounds 1
fill cells removed 2, added 2

line\tkind\ttarget\tvalue\tcells\thold_fast_ps\thold_slow_ps\tsetup_slow_ps\tresult
4\thold\tu_regs.value$_DFF_P_/SI\t6\tBUFx2_ASAP7_75t_R\t-2.1 -> 17.6\t2.3 -> 40.9\t815.8 -> 779.1\tapplied
5\tbuffer\tu_regs.value$_DFF_P_/D\tBUFx2_ASAP7_75t_R\tBUFx2_ASAP7_75t_R\t20.0 -> 31.0\t40.0 -> 52.0\t300.0 -> 290.0\tapplied

new_instance\tmaster\tx_um\ty_um\tfrom_pin_um\tline
eco_hold3\tBUFx2_ASAP7_75t_R\t0.54\t0.0\t0.45\t4
eco_buffer4\tBUFx2_ASAP7_75t_R\t0.81\t0.0\t0.44\t5

resized_instance\tfrom\tto\tline

nets touched 0
"""

# Each mode's pass is replaced by this stand-in, which writes the rows of
# its plan, so that the merge and the checks run without the timer.
PASS = """#!/usr/bin/env python3
import json, os, sys, time
plan = json.load(open(os.environ["FAKE_PLAN"]))[os.environ["HOLD_PASS"]]
time.sleep(plan.get("sleep", 0))
if plan.get("exit"):
    sys.exit(plan["exit"])
root = os.path.splitext(os.environ["HOLD_ROWS"])[0]
columns = ["buffer", "stage", "mode", "class", "crossing", "endpoint", "startpoint", "launch_branch",
           "capture_branch", "endpoints", "mixed", "slack_ps", "skew_ps", "nominal_skew_ps", "derate_ps",
           "uncertainty_ps", "crpr_ps", "hold_time_ps", "data_ps", "buffers_ps"]
with open(root + ".tsv", "w") as rows:
    print("\\t".join(columns), file=rows)
    for buffer, (stage, kind, slack) in plan["rows"].items():
        row = dict.fromkeys(columns, "-")
        row.update(buffer=buffer, stage=stage, mode=os.environ["HOLD_PASS"], **{"class": kind},
                   endpoint=buffer + "_end/SI", endpoints="0" if slack == "-" else "1", mixed="0")
        if slack != "-":
            row.update({column: "1.00" for column in columns[12:]}, slack_ps=slack, startpoint="start/QN")
        print("\\t".join(row[column] for column in columns), file=rows)
with open(root + ".links.tsv", "w") as links:
    print("endpoint\\tmode\\tclass\\tcrossing\\tstartpoint\\thold_buffers\\tslack_ps\\tskew_ps\\tnominal_skew_ps", file=links)
with open(root + ".layout.tsv", "w") as layout:
    print("figure\\tvalue\\nplaced_cells\\t40\\ncell_area_um2\\t100.0\\nutilization_pct\\t50.0", file=layout)
"""

PLAN = {
    "func": {"rows": {"hold1": ["flow", "b", "20.00"], "hold2": ["flow", "e", "25.00"],
                      "eco_hold3": ["eco", "untimed", "-"]}},
    "shift": {"rows": {"hold1": ["flow", "untimed", "-"], "hold2": ["flow", "untimed", "-"],
                       "eco_hold3": ["eco", "d", "30.00"]}},
}


def write_def(path, components):
    lines = ["VERSION 5.8 ;", "DESIGN tern_cfl ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"COMPONENTS {sum(line.lstrip().startswith('- ') for line in components)} ;",
             *components, "END COMPONENTS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")
    return path


def count(tmp_path, plan=PLAN, components=COMPONENTS, settings=None):
    for mode in ("func", "shift"):
        (tmp_path / f"tern_cfl_{mode}.sdc").write_text("")
    (tmp_path / "7_eco.spef").write_text("*SPEF \"IEEE 1481-1998\"\n")
    (tmp_path / "eco.rpt").write_text(ECO_REPORT)
    (tmp_path / "plan.json").write_text(json.dumps(plan))
    tool = tmp_path / "pass.py"
    tool.write_text(PASS)
    tool.chmod(0o755)
    environment = dict(ENVIRONMENT,
                       HOLD_DEF=str(write_def(tmp_path / "7_eco.def", components)),
                       HOLD_SPEF=str(tmp_path / "7_eco.spef"),
                       HOLD_SDC=f"{tmp_path / 'tern_cfl_func.sdc'} {tmp_path / 'tern_cfl_shift.sdc'}",
                       HOLD_REPAIRED_DEF=str(write_def(tmp_path / "5_1_grt.def", COMPONENTS[:2])),
                       HOLD_ECO_REPORT=str(tmp_path / "eco.rpt"),
                       HOLD_REPORT=str(tmp_path / "hold_buffers.rpt"),
                       HOLD_ROWS=str(tmp_path / "hold_buffers.tsv"),
                       HOLD_TOOL=str(tool), FAKE_PLAN=str(tmp_path / "plan.json"))
    environment.update(settings or {})
    result = subprocess.run(["openroad", "-no_init", "-exit", str(SCRIPT)], cwd=ROOT, env=environment,
                            capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def test_flow_and_eco_cells_are_counted(tmp_path):
    status, output = count(tmp_path)
    assert status == 0, output
    assert "FAIL" not in output
    assert ("summary: hold cells 3 (flow 2, ECO 1) of 40 placed cells, "
            "a 0, b 1, c 0, d 1, e 1, untimed 0") in output
    report = (tmp_path / "hold_buffers.rpt").read_text()
    assert "hold cells 3, flow 2, ECO 1" in report
    assert "checked flow cells as in 5_1_grt.def (2)" in report
    assert "checked ECO cells as in eco.rpt (1)" in report


def renamed(old, new):
    return [line.replace(old, new) for line in COMPONENTS]


def drop(plan, mode, buffer):
    plan = json.loads(json.dumps(plan))
    del plan[mode]["rows"][buffer]
    return plan


@pytest.mark.parametrize("change, message", [
    (dict(settings={"HOLD_SPEF": "/nonexistent/7_eco.spef"}), "cannot read /nonexistent/7_eco.spef"),
    (dict(components=renamed("- hold2 ", "- spare2 ")), "1 missing (hold2)"),
    (dict(components=renamed("- eco_hold3 ", "- eco_hold7 ")), "1 missing (eco_hold3), 1 extra (eco_hold7)"),
    (dict(settings={"HOLD_ECO_REPORT": ""}), "no ECO report"),
    (dict(components=COMPONENTS + ["    PLACED ( 0 0 ) N ;"]), "cannot parse a component line"),
    (dict(settings={"HOLD_LOGS": "LOG"}), "the logs report 1 inserted"),
    (dict(plan=drop(PLAN, "shift", "hold2")), "the shift pass classed 2 hold cells"),
    (dict(plan=dict(PLAN, func={"exit": 3})), "the func pass failed"),
    (dict(plan=dict(PLAN, shift={"sleep": 30}), settings={"HOLD_PASS_LIMIT": "2"}),
     "the shift pass timed out after 2 s"),
])
def test_bad_input_fails(tmp_path, change, message):
    settings = change.get("settings", {})
    if settings.get("HOLD_LOGS") == "LOG":
        log = tmp_path / "route.log"
        log.write_text("[INFO RSZ-0032] Inserted 1 hold buffers.\n")
        settings = dict(settings, HOLD_LOGS=str(log))
    status, output = count(tmp_path, **dict(change, settings=settings))
    assert status != 0
    assert "FAIL hold_buffers: " in output
    assert message in output, output


def test_short_def_fails(tmp_path):
    path = write_def(tmp_path / "short.def", COMPONENTS)
    path.write_text(path.read_text().replace("COMPONENTS 5 ;", "COMPONENTS 6 ;"))
    status, output = count(tmp_path, settings={"HOLD_REPAIRED_DEF": str(path)})
    assert status != 0
    assert "declares 6 components and holds 5" in output
