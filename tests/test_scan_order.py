import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
NETLIST = CASES / "scan_small.v"
CHAIN_FILE = CASES / "scan_small_chains.tsv"


def order(*arguments):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "scan_order.py"), *map(str, arguments)],
                            capture_output=True, text=True, timeout=60)
    summary = [line for line in result.stdout.splitlines() if line.startswith("summary: ")]
    return result.returncode, summary[-1] if summary else ""


def edited(tmp_path, source, changes):
    text = source.read_text()
    for old, new in changes:
        assert text.count(old) == 1
        text = text.replace(old, new)
    path = tmp_path / source.name
    path.write_text(text)
    return path


def test_chains_in_file_order(tmp_path):
    status, summary = order(NETLIST, "--chains", CHAIN_FILE, "--same-as", NETLIST)
    assert status == 0, summary
    assert "8 chains of 1 to 5 elements" in summary


def test_other_order_in_file_fails(tmp_path):
    chain_file = edited(tmp_path, CHAIN_FILE, [("\tc6_b\t", "\tc6_x\t"), ("\tc6_c\t", "\tc6_b\t"), ("\tc6_x\t", "\tc6_c\t")])
    status, summary = order(NETLIST, "--chains", chain_file)
    assert status == 1
    assert "chains 6 of 8 differ" in summary


def test_other_netlist_order_fails(tmp_path):
    other = edited(tmp_path, NETLIST, [
        (".SI(c6_a_qn), .QN(c6_b_qn)", ".SI(c6_c_qn), .QN(c6_b_qn)"),
        (".SI(c6_b_qn), .QN(c6_c_qn)", ".SI(c6_a_qn), .QN(c6_c_qn)"),
        (".SI(c6_c_qn), .QN(c6_d_qn)", ".SI(c6_b_qn), .QN(c6_d_qn)"),
    ])
    status, summary = order(NETLIST, "--same-as", other)
    assert status == 1
    assert "chains 6 of 8 differ" in summary


def test_forked_chain_fails(tmp_path):
    forked = edited(tmp_path, NETLIST, [(".SI(c5_a_qn)", ".SI(c7_a_qn)")])
    status, summary = order(forked, "--chains", CHAIN_FILE)
    assert status == 1
    assert "forks" in summary or "ends at" in summary


def test_missing_netlist_fails(tmp_path):
    status, summary = order(tmp_path / "absent.v", "--chains", CHAIN_FILE)
    assert status == 1
    assert "absent.v" in summary


def test_nothing_to_compare_fails():
    status, summary = order(NETLIST)
    assert status == 1
    assert "nothing to compare" in summary
