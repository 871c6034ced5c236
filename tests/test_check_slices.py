import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_slices.py"

HEADER = "gate\tcopy\tbus\tslice\tregisters\tx\ty"

# two stages of one slice, and a narrow bus behind a gate of its own
COPIES = [
    ("u_merge.u_rd_gate.u_cell", "u_merge.u_rd_gate.u_cell_s1_2", "u_merge.rd_payload$_DFF_P_", 1),
    ("u_merge.u_rd_gate.u_cell", "u_merge.u_rd_gate.u_cell_s2_2", "u_merge.rd_payload$_DFF_P_", 2),
    ("u_merge.u_mg_gate.u_cell", "u_merge.u_mg_gate.u_cell_s1_1", "u_merge.mg_payload$_DFF_P_", 1),
    ("u_merge.u_mg_gate.u_cell", "u_merge.u_mg_gate.u_cell_s2_1", "u_merge.mg_payload$_DFF_P_", 2),
    ("u_merge.u_wr_gate.u_cell", "u_merge.u_wr_gate.u_cell_s0_1", "u_merge.wr_index$_DFF_P_", 0),
]


def write_copies(path):
    rows = [HEADER] + [f"{gate}\t{copy}\t{bus}\t{number}\t32\t10.00\t10.00" for gate, copy, bus, number in COPIES]
    path.write_text("\n".join(rows) + "\n")
    return path


def write_def(path, nets):
    lines = ["VERSION 5.8 ;", "DESIGN tern_cfl ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 100000 100000 ) ;"]
    components = [f"- {copy} ICGx1_ASAP7_75t_L + PLACED ( 1000 1000 ) N ;" for _, copy, _, _ in COPIES]
    lines += [f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS"]
    lines.append(f"NETS {len(nets)} ;")
    for net, copies in nets.items():
        pins = " ".join(f"( {copy} CLK )" for copy in copies)
        lines.append(f"- {net} {pins} + USE CLOCK ;")
    lines += ["END NETS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")
    return path


def run(def_file, copies):
    return subprocess.run([sys.executable, str(SCRIPT), str(def_file), "--copies", str(copies)],
                          capture_output=True, text=True)


GOOD = {
    "clk_slice_pipeline_1": ["u_merge.u_rd_gate.u_cell_s1_2", "u_merge.u_mg_gate.u_cell_s1_1"],
    "clk_slice_pipeline_2": ["u_merge.u_rd_gate.u_cell_s2_2", "u_merge.u_mg_gate.u_cell_s2_1"],
    "clknet_leaf_3": ["u_merge.u_wr_gate.u_cell_s0_1"],
}


def test_each_slice_on_one_net_passes(tmp_path):
    result = run(write_def(tmp_path / "good.def", GOOD), write_copies(tmp_path / "copies.tsv"))
    assert result.returncode == 0, result.stdout
    assert "summary: 2 slices, 4 copies, each slice on one clock net" in result.stdout


def test_merge_copy_on_another_net_fails(tmp_path):
    moved = {
        "clk_slice_pipeline_1": ["u_merge.u_rd_gate.u_cell_s1_2"],
        "clk_slice_pipeline_2": ["u_merge.u_rd_gate.u_cell_s2_2", "u_merge.u_mg_gate.u_cell_s2_1",
                                 "u_merge.u_mg_gate.u_cell_s1_1"],
        "clknet_leaf_3": ["u_merge.u_wr_gate.u_cell_s0_1"],
    }
    result = run(write_def(tmp_path / "moved.def", moved), write_copies(tmp_path / "copies.tsv"))
    assert result.returncode == 1
    assert "FAIL pipeline slice 1: copies on 2 nets" in result.stdout
    assert "summary: 1 of 2 slices not on one clock net" in result.stdout


def test_missing_copy_fails(tmp_path):
    nets = {"clk_slice_pipeline_1": ["u_merge.u_rd_gate.u_cell_s1_2"], **{k: v for k, v in GOOD.items()
                                                                            if k != "clk_slice_pipeline_1"}}
    result = run(write_def(tmp_path / "open.def", nets), write_copies(tmp_path / "copies.tsv"))
    assert result.returncode == 1
    assert "has no clock net" in result.stdout


def test_unreadable_copies_fail(tmp_path):
    bad = tmp_path / "copies.tsv"
    bad.write_text("gate\tcopy\n")
    result = run(write_def(tmp_path / "good.def", GOOD), bad)
    assert result.returncode == 1
    assert "summary: could not be read" in result.stdout
