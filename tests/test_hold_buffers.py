import os
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "hold_buffers.tcl"

ENVIRONMENT = {name: value for name, value in os.environ.items()
               if not name.startswith("HOLD_") and name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}

FLOP = "SDFHx1_ASAP7_75t_L"
HOLD = "HB1xp67_ASAP7_75t_R"
MERGE_FLOP = "u_merge.rd_payload[0]$_DFF_P_"

# a small layout with a hold cell of each class and one of the ECO stage
CELLS = {
    "tie_low": ("TIELOx1_ASAP7_75t_R", {"L": "low"}),
    "u_gate": ("ICGx1_ASAP7_75t_R", {"CLK": "clk", "ENA": "enable", "SE": "scan_en", "GCLK": "gated_clk"}),
    "r_in": (FLOP, {"CLK": "clk", "D": "in_held", "SE": "scan_en", "SI": "low", "QN": "q_in"}),
    "r_a": (FLOP, {"CLK": "clk", "D": "eco_d", "SE": "scan_en", "SI": "a_si", "QN": "q_a"}),
    "r_b": (FLOP, {"CLK": "gated_clk", "D": "low", "SE": "scan_en", "SI": "b_si", "QN": "q_b"}),
    "r_e": (FLOP, {"CLK": "clk", "D": "e_d", "SE": "scan_en", "SI": "low", "QN": "q_e"}),
    MERGE_FLOP: (FLOP, {"CLK": "clk", "D": "m_d", "SE": "scan_en", "SI": "low", "QN": "q_m"}),
    "spare_i00_flop": (FLOP, {"CLK": "clk", "D": "low", "SE": "scan_en", "SI": "s_si"}),
    "u_macro": ("fakeregfile_128x64", {"wclk": "clk", "rclk": "clk", "wen_in": "c_wen"}),
    "hold1": (HOLD, {"A": "in_a", "Y": "in_held"}),
    "hold2": (HOLD, {"A": "q_in", "Y": "m_d"}),
    "hold3": (HOLD, {"A": "q_in", "Y": "a_si"}),
    "hold4": (HOLD, {"A": "q_a", "Y": "b_si"}),
    "hold5": (HOLD, {"A": "q_b", "Y": "s_si"}),
    "hold6": (HOLD, {"A": "q_a", "Y": "c_wen"}),
    "hold7": (HOLD, {"A": "q_a", "Y": "e_d"}),
    "hold8": (HOLD, {"A": "q_e", "Y": "out_y"}),
    "eco_hold9": (HOLD, {"A": "q_m", "Y": "eco_d"}),
}
PORTS = {"clk": "INPUT", "scan_en": "INPUT", "enable": "INPUT", "in_a": "INPUT", "out_y": "OUTPUT"}
CONSTRAINTS = {
    "func": "create_clock -name clk -period 1000 [get_ports clk]\n"
            "set_input_delay 0 -clock clk [get_ports in_a]\n",
    "shift": "create_clock -name clk -period 10000 [get_ports clk]\n",
}

ECO_REPORT = """change list eco/tern_cfl.changes
hold allowance 1 ps
rounds 1
fill cells removed 2, added 2

line\tkind\ttarget\tvalue\tcells\thold_fast_ps\thold_slow_ps\tsetup_slow_ps\tresult
4\thold\tr_a/D\t6\tHB1xp67_ASAP7_75t_R\t-2.1 -> 17.6\t2.3 -> 40.9\t815.8 -> 779.1\tapplied
5\tbuffer\tr_e/D\tBUFx2_ASAP7_75t_R\tBUFx2_ASAP7_75t_R\t20.0 -> 31.0\t40.0 -> 52.0\t300.0 -> 290.0\tapplied

new_instance\tmaster\tx_um\ty_um\tfrom_pin_um\tline
eco_hold9\tHB1xp67_ASAP7_75t_R\t0.54\t0.0\t0.45\t4
eco_buffer10\tBUFx2_ASAP7_75t_R\t0.81\t0.0\t0.44\t5

resized_instance\tfrom\tto\tline

nets touched 0
"""


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def spef_name(name):
    return "".join("\\" + char if char in ".[]$" else char for char in name)


def components(cells):
    return [f"    - {def_name(name)} {master} + PLACED ( {2160 * index} 0 ) N ;"
            for index, (name, (master, _)) in enumerate(cells.items())]


def connections(cells):
    nets = {}
    for port in PORTS:
        nets.setdefault(port, []).append(("PIN", port))
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            nets.setdefault(net, []).append((name, pin))
    return nets


def layout(tmp_path, cells, lines=None, declared=None):
    nets = connections(cells)
    sections = [f"PINS {len(PORTS)} ;"]
    sections += [f"    - {port} + NET {port} + DIRECTION {direction} + USE SIGNAL ;"
                 for port, direction in PORTS.items()]
    sections += ["END PINS", f"NETS {len(nets)} ;"]
    sections += [f"    - {net} " + " ".join(f"( {def_name(name)} {pin} )" for name, pin in ends) + " ;"
                 for net, ends in nets.items()]
    sections += ["END NETS"]
    lines = components(cells) if lines is None else lines
    path = tmp_path / "7_eco.def"
    path.write_text("\n".join([
        "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN tern_cfl ;",
        "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 100000 100000 ) ;",
        f"COMPONENTS {len(lines) if declared is None else declared} ;", *lines, "END COMPONENTS",
        *sections, "END DESIGN"]) + "\n")
    return path


def parasitics(path, cells):
    lines = ['*SPEF "ieee 1481-1999"', '*DESIGN "tern_cfl"', '*DATE ""', '*VENDOR ""', '*PROGRAM ""',
             '*VERSION ""', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :",
             "*BUS_DELIMITER []", "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "",
             "*PORTS"]
    lines += [f"{port} {direction[0]}" for port, direction in PORTS.items()]
    outputs = {"L", "GCLK", "QN", "Y"}
    for net, ends in connections(cells).items():
        names = [pin if name == "PIN" else f"{spef_name(name)}:{pin}" for name, pin in ends]
        lines += ["", f"*D_NET {net} 0.0005", "*CONN"]
        for (name, pin), spef in zip(ends, names):
            if name == "PIN":
                lines.append(f"*P {spef} {PORTS[pin][0]}")
            else:
                lines.append(f"*I {spef} {'O' if pin in outputs else 'I'}")
        lines += ["*CAP"] + [f"{index} {name} 0.0001" for index, name in enumerate(names, 1)]
        lines += ["*RES"] + [f"{index} {names[0]} {name} 10" for index, name in enumerate(names[1:], 1)]
        lines += ["*END"]
    path.write_text("\n".join(lines) + "\n")
    return path


def count(tmp_path, cells=CELLS, lines=None, declared=None, settings=None):
    sdc_files = []
    for mode, text in CONSTRAINTS.items():
        sdc = tmp_path / f"small_{mode}.sdc"
        sdc.write_text(text)
        sdc_files.append(str(sdc))
    (tmp_path / "eco.rpt").write_text(ECO_REPORT)
    flow_cells = {name: cell for name, cell in cells.items() if not name.startswith("eco_")}
    repaired = tmp_path / "5_1_grt.def"
    repaired.write_text("\n".join([f"COMPONENTS {len(flow_cells)} ;", *components(flow_cells),
                                   "END COMPONENTS"]) + "\n")
    environment = dict(ENVIRONMENT,
                       HOLD_DEF=str(layout(tmp_path, cells, lines, declared)),
                       HOLD_SPEF=str(parasitics(tmp_path / "7_eco.spef", cells)),
                       HOLD_SDC=" ".join(sdc_files),
                       HOLD_REPAIRED_DEF=str(repaired),
                       HOLD_ECO_REPORT=str(tmp_path / "eco.rpt"),
                       HOLD_REPORT=str(tmp_path / "hold_buffers.rpt"),
                       HOLD_ROWS=str(tmp_path / "hold_buffers.tsv"))
    environment.update(settings or {})
    result = subprocess.run(["openroad", "-no_init", "-exit", str(SCRIPT)], cwd=ROOT, env=environment,
                            capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout + result.stderr


def test_every_class_is_counted(tmp_path):
    status, output = count(tmp_path)
    assert status == 0, output
    assert "FAIL" not in output
    assert ("summary: hold cells 9 (flow 8, ECO 1), "
            "a 1, b 1, s 1, c 1, d 1, m 1, e 2, untimed 1") in output
    rows = [line.split("\t") for line in (tmp_path / "hold_buffers.tsv").read_text().splitlines()[1:]]
    assert {row[0]: row[3] for row in rows} == {
        "hold1": "d", "hold2": "m", "hold3": "a", "hold4": "b", "hold5": "s", "hold6": "c",
        "hold7": "e", "hold8": "untimed", "eco_hold9": "e"}
    report = (tmp_path / "hold_buffers.rpt").read_text()
    assert "hold cells 9, flow 8, ECO 1" in report
    assert "checked flow cells as in 5_1_grt.def (8)" in report
    assert "checked ECO cells as in eco.rpt (1)" in report
    assert [line.split() for line in report.splitlines() if line.startswith(("d ", "m "))][-2:] == [
        ["d", "in_a", "1"], ["m", "r_in", "1"]]
    # in_a has an input delay in func alone
    assert ["d", "input", "port", "1", "0", "1"] in [line.split() for line in report.splitlines()]


def renamed(old, new):
    return [line.replace(f"- {old} ", f"- {new} ") for line in components(CELLS)]


@pytest.mark.parametrize("change, message", [
    (dict(settings={"HOLD_SPEF": "/nonexistent/7_eco.spef"}), "cannot read /nonexistent/7_eco.spef"),
    (dict(lines=renamed("hold2", "spare2")), "1 missing (hold2)"),
    (dict(lines=renamed("eco_hold9", "eco_hold7")), "1 missing (eco_hold9), 1 extra (eco_hold7)"),
    (dict(settings={"HOLD_ECO_REPORT": ""}), "no ECO report"),
    (dict(lines=components(CELLS) + ["    PLACED ( 0 0 ) N ;"]), "cannot parse a component line"),
    (dict(declared=len(CELLS) + 1), f"declares {len(CELLS) + 1} components and holds {len(CELLS)}"),
    (dict(cells=dict(CELLS, hold10=(HOLD, {"A": "q_e"}))), "cannot class hold10, which drives no pin"),
    (dict(settings={"HOLD_PASS_LIMIT": "1"}), "the func pass timed out after 1 s"),
])
def test_bad_input_fails(tmp_path, change, message):
    status, output = count(tmp_path, **change)
    assert status != 0
    assert "FAIL hold_buffers: " in output
    assert message in output, output


def test_failing_pass_fails(tmp_path, monkeypatch):
    monkeypatch.setitem(CONSTRAINTS, "shift", CONSTRAINTS["shift"] + "set_scan_budget 10\n")
    status, output = count(tmp_path)
    assert status != 0
    assert "FAIL hold_buffers: the shift pass failed: " in output, output
    assert 'invalid command name "set_scan_budget"' in output
