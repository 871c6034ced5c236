import math
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_floorplan.py"

CORE = (5.0, 5.0, 232.0, 300.0)
MACRO_W = 33.25
MACRO_H = 84.0
# 92 rows, the least that covers 295 x (1 - 44/48) = 24.58 um
STRIP = 24.84


def pin_track_drop(strip):
    return math.ceil(round(strip / 0.048, 6)) * 0.048


def macro_rows(strip=0.0, drop=None):
    north_y = CORE[3] - (pin_track_drop(strip) if drop is None else drop) - MACRO_H
    columns = [5.0, 66.25, 134.5, 195.75]
    rows = []
    for bank, (left, right) in enumerate([(0, 1), (2, 3)]):
        rows.append((f"u_bank[{bank}].u_low", columns[left], north_y, "FN"))
        rows.append((f"u_bank[{bank}].u_high", columns[right], north_y, "N"))
    for bank, (left, right) in zip((2, 3), [(0, 1), (2, 3)]):
        rows.append((f"u_bank[{bank}].u_low", columns[left], CORE[1], "S"))
        rows.append((f"u_bank[{bank}].u_high", columns[right], CORE[1], "FS"))
    return rows


def write_def(path, orient_override=None, pin_override=None, break_chain=False, strip=0.0, drop=None,
              middle=(), gates=None, lockup=0):
    um = 1000
    lines = ["VERSION 5.8 ;", "DESIGN tern_cfl ;", f"UNITS DISTANCE MICRONS {um} ;",
             f"DIEAREA ( 0 0 ) ( {int(237 * um)} {round((305 - strip) * um)} ) ;"]
    lines.append(f"ROW ROW_0 asap7sc7p5t {int(CORE[0] * um)} {int(CORE[1] * um)} N DO 4204 BY 1 STEP 54 0 ;")
    lines.append(f"ROW ROW_1 asap7sc7p5t {int(CORE[0] * um)} {round((CORE[3] - strip - 0.27) * um)} "
                 "N DO 4204 BY 1 STEP 54 0 ;")
    components = []
    for name, x, y, orient in macro_rows(strip, drop):
        if orient_override and name == orient_override[0]:
            orient = orient_override[1]
        components.append(f"- {name} fakeram7_256x256 + FIXED ( {round(x * um)} {round(y * um)} ) {orient} ;")
    components.append(f"- u_list.u_next[0] fakeregfile_128x64 + FIXED ( {150 * um} {120 * um} ) N ;")
    components.append(f"- u_list.u_next[1] fakeregfile_128x64 + FIXED ( {165 * um} {120 * um} ) N ;")

    # Every chain runs flop_a, the middle flops and flop_b. Middle names
    # each flop's clock gate ("" for none), and gates overrides it for any
    # flop. With lockup, chain 0's first flops run on clk_reg and a lockup
    # latch follows them.
    gate_of = dict(gates or {})
    clock_of = {}
    nets = []
    for chain in range(8):
        names = [f"flop_a{chain}", *(f"flop_m{chain}_{k}" for k in range(len(middle))), f"flop_b{chain}"]
        for position, name in enumerate(names):
            x = 100 + 10 * position / (len(names) - 1)
            components.append(f"- {name} SDFHx1_ASAP7_75t_L + PLACED ( {round(x * um)} {(100 + chain) * um} ) N ;")
            if 0 < position <= len(middle) and middle[position - 1]:
                gate_of.setdefault(name, middle[position - 1])
            clock_of[name] = "clk_reg" if chain == 0 and position < lockup else "clk"
        if chain == 0 and lockup:
            components.append(f"- lockup_0 DLLx1_ASAP7_75t_L + PLACED ( {105 * um} {95 * um} ) N ;")
            clock_of["lockup_0"] = "clk_reg"
            names.insert(lockup, "lockup_0")
        nets.append(f"- scan_in[{chain}] ( PIN scan_in[{chain}] ) ( {names[0]} SI ) ;")
        for position, (before, after) in enumerate(zip(names, names[1:])):
            if break_chain and chain == 3 and position == 0:
                continue
            output = "Q" if before.startswith("lockup") else "QN"
            entry = "D" if after.startswith("lockup") else "SI"
            nets.append(f"- link_{chain}_{position} ( {before} {output} ) ( {after} {entry} ) ;")
        nets.append(f"- scan_out[{chain}] ( {names[-1]} QN ) ( PIN scan_out[{chain}] ) ;")
    sinks = {"clk": [], "clk_reg": []}
    for index, gate in enumerate(sorted(set(gate_of.values()))):
        loads = [name for name, own in gate_of.items() if own == gate]
        components.append(f"- {gate} ICGx1_ASAP7_75t_L + PLACED ( {(112 + 2 * index) * um} {95 * um} ) N ;")
        nets.append(f"- gclk_{gate} ( {gate} GCLK ) " + " ".join(f"( {name} CLK )" for name in loads) + " ;")
        sinks[clock_of[loads[0]]].append(gate)
    for name, clock in clock_of.items():
        if name not in gate_of:
            sinks[clock].append(name)
    for clock, loads in sinks.items():
        if loads:
            nets.append(f"- {clock} ( PIN {clock} ) " + " ".join(f"( {name} CLK )" for name in loads) + " ;")
    pins = []
    placements = {
        "upd_valid": (0, 100), "upd_ready": (0, 110), "rec_valid": (237, 100), "crd_return": (237, 110),
        "reg_req": (118, 305 - strip), "clk": (118, 0), "rst_n": (110, 0),
    }
    if lockup:
        placements["clk_reg"] = (116, 0)
    placements.update({f"scan_in[{c}]": (120 + c, 0) for c in range(8)})
    placements.update({f"scan_out[{c}]": (130 + c, 0) for c in range(8)})
    if pin_override:
        placements[pin_override[0]] = pin_override[1]
    for name, (x, y) in placements.items():
        pins.append(f"- {name} + NET {name} + DIRECTION INPUT + USE SIGNAL "
                    f"+ LAYER M4 ( -10 -10 ) ( 10 10 ) + PLACED ( {int(x * um)} {int(y * um)} ) N ;")
    lines += [f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS"]
    lines += [f"PINS {len(pins)} ;", *pins, "END PINS"]
    lines += [f"NETS {len(nets)} ;", *nets, "END NETS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")
    return path


def run(def_path, flow_dir, *options):
    return subprocess.run([sys.executable, str(SCRIPT), str(def_path), "--flow", str(flow_dir), *options],
                          capture_output=True, text=True)


@pytest.fixture
def flow_dir(tmp_path):
    folder = tmp_path / "flow"
    folder.mkdir()
    (folder / "route.tcl").write_text("set_routing_layers -signal M1-M7 -clock M3-M7\n")
    (folder / "setup.tcl").write_text("set macro_halo 2.16\n")
    return folder


def test_planned_floorplan_passes(tmp_path, flow_dir):
    result = run(write_def(tmp_path / "good.def"), flow_dir)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "floorplan check: passed" in result.stdout


@pytest.mark.parametrize("change, label", [
    ({"orient_override": ("u_bank[0].u_low", "N")}, "macros"),
    ({"orient_override": ("u_bank[2].u_high", "E")}, "macros"),
    ({"pin_override": ("upd_valid", (118, 305))}, "pin sides"),
    ({"pin_override": ("rec_valid", (237, 200))}, "pin band"),
    ({"break_chain": True}, "chains"),
])
def test_bad_floorplan_fails(tmp_path, flow_dir, change, label):
    result = run(write_def(tmp_path / "bad.def", **change), flow_dir)
    assert result.returncode == 1
    assert f"FAIL {label}" in result.stdout


GROUPED = ["gate0"] * 5 + ["gate1"] * 5


@pytest.mark.parametrize("change", [
    {"middle": GROUPED},
    {"middle": ["", "", "gate0", "gate0"], "lockup": 2},
])
def test_chains_by_clock_gate_pass(tmp_path, flow_dir, change):
    result = run(write_def(tmp_path / "good.def", **change), flow_dir)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "ok   chains: 8 chains of" in result.stdout


@pytest.mark.parametrize("change, problem", [
    ({"middle": GROUPED, "gates": {"flop_a3": "gate0"}}, "chain 3 starts on flop_a3, gated by gate0"),
    ({"middle": GROUPED, "gates": {"flop_b5": "gate1"}}, "chain 5 ends on flop_b5, gated by gate1"),
    ({"middle": ["", "gate0", "gate0", ""], "lockup": 2}, "chain 0 leaves lockup_0 into flop_m0_1, gated by gate0"),
    ({"middle": ["", "", "gate0", "gate0"], "lockup": 2, "gates": {"flop_m0_0": "gate_reg"}},
     "chain 0 enters lockup_0 from flop_m0_0, gated by gate_reg"),
    ({"middle": ["gate0", "gate1"] * 5}, "72 links across clock gates, more than 18"),
], ids=["gated head", "gated tail", "gated flop behind the latch", "gated flop ahead of the latch",
        "by location"])
def test_chains_by_clock_gate_fail(tmp_path, flow_dir, change, problem):
    result = run(write_def(tmp_path / "bad.def", **change), flow_dir)
    assert result.returncode == 1
    assert "FAIL chains" in result.stdout
    assert problem in result.stdout


def test_routing_layer_setting_is_read(tmp_path, flow_dir):
    (flow_dir / "route.tcl").write_text("set_routing_layers -signal M1-M9\n")
    result = run(write_def(tmp_path / "good.def"), flow_dir)
    assert result.returncode == 1
    assert "FAIL routing layer setting" in result.stdout


def test_cell_in_keepout_fails(tmp_path, flow_dir):
    path = write_def(tmp_path / "bad.def")
    text = path.read_text().replace("- flop_a0 SDFHx1_ASAP7_75t_L + PLACED ( 100000 100000 )",
                                    "- flop_a0 SDFHx1_ASAP7_75t_L + PLACED ( 39000 50000 )")
    path.write_text(text)
    result = run(path, flow_dir)
    assert result.returncode == 1
    assert "FAIL keep-outs" in result.stdout


def test_missing_def_fails(tmp_path, flow_dir):
    result = run(tmp_path / "absent.def", flow_dir)
    assert result.returncode == 1
    assert "could not check" in result.stdout


def test_revision_b_floorplan_passes(tmp_path, flow_dir):
    base = write_def(tmp_path / "base.def")
    result = run(write_def(tmp_path / "revb.def", strip=STRIP), flow_dir, "--revision", "revb", "--base", str(base))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "north edge 24.84 um (92.00 rows) south" in result.stdout


@pytest.mark.parametrize("change, label", [
    ({"pin_override": ("upd_valid", (0, 101))}, "pins against the base revision"),
    ({"pin_override": ("rst_n", (125, 0))}, "pins against the base revision"),
    ({"pin_override": ("reg_req", (119, 281))}, "pins against the base revision"),
    ({"orient_override": ("u_bank[1].u_high", "FN")}, "macros against the base revision"),
    ({"drop": STRIP}, "macros against the base revision"),
    ({"drop": pin_track_drop(STRIP) + 0.048}, "macros against the base revision"),
    ({"strip": 24.30}, "outline"),
    ({"strip": 24.70}, "outline"),
])
def test_revision_b_against_base_fails(tmp_path, flow_dir, change, label):
    base = write_def(tmp_path / "base.def")
    revb = write_def(tmp_path / "revb.def", **{"strip": STRIP, **change})
    result = run(revb, flow_dir, "--revision", "revb", "--base", str(base))
    assert result.returncode == 1
    assert f"FAIL {label}" in result.stdout


def test_revision_b_north_macros_left_in_place_fail(tmp_path, flow_dir):
    base = write_def(tmp_path / "base.def")
    revb = write_def(tmp_path / "revb.def", strip=STRIP, drop=0.0)
    result = run(revb, flow_dir, "--revision", "revb", "--base", str(base))
    assert result.returncode == 1
    assert "FAIL macros against the base revision" in result.stdout


def test_revision_b_needs_the_base(tmp_path, flow_dir):
    result = run(write_def(tmp_path / "revb.def", strip=STRIP), flow_dir, "--revision", "revb")
    assert result.returncode == 1
    assert "could not check" in result.stdout
