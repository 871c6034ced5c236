"""The wire arithmetic of the spare-cell ECO stage (flow/lib/wires.tcl),
run in tclsh on hand-made wires: a trim keeps what the routed wire still
has, names what it took away, and names any wire that it added."""
import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
WIRES = ROOT / "flow" / "lib" / "wires.tcl"

# An M3 trunk from (0, 0) to (1000, 0), a via down to M2 at (400, 0) and
# an M2 stub to a pin's VIA12 at (400, 300).
BEFORE = ("{seg M3 0 0 1000 0} {via VIA23 400 0} {seg M2 400 0 400 300} "
          "{via VIA12 400 300} {rect M2 400 300 -10 -10 10 10}")


def tcl(script):
    tclsh = shutil.which("tclsh")
    assert tclsh, "tclsh is not on PATH"
    result = subprocess.run([tclsh], input=f"source {WIRES}\n{script}\n", capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    return result.stdout.strip().splitlines()


def trim(before, after):
    lines = tcl(f"lassign [wire_trim {{{before}}} {{{after}}}] kept removed added\n"
                "puts kept:$kept\nputs removed:$removed\nputs added:$added")
    return [line.split(":", 1)[1] for line in lines]


def test_stub_trimmed_to_the_trunk():
    kept, removed, added = trim(BEFORE, "{seg M3 0 0 1000 0}")
    assert kept == "{seg M3 0 0 1000 0}"
    assert removed == "{via VIA23 400 0} {seg M2 400 0 400 300} {via VIA12 400 300} {rect M2 400 300 -10 -10 10 10}"
    assert added == ""


def test_part_of_a_segment_trimmed():
    kept, removed, added = trim(BEFORE, "{seg M3 0 0 600 0} {via VIA23 400 0} {seg M2 400 0 400 100}")
    assert kept == "{seg M3 0 0 600 0} {via VIA23 400 0} {seg M2 400 0 400 100}"
    assert removed == "{seg M3 600 0 1000 0} {seg M2 400 100 400 300} {via VIA12 400 300} {rect M2 400 300 -10 -10 10 10}"
    assert added == ""


def test_routed_wire_split_on_its_track_adds_nothing():
    kept, removed, added = trim("{seg M3 0 0 1000 0}", "{seg M3 0 0 500 0} {seg M3 500 0 1000 0}")
    assert kept == "{seg M3 0 0 1000 0}"
    assert removed == ""
    assert added == ""


def test_added_wire_is_named():
    # bad input for the stage's trim: the router routed a new M4 jog
    kept, removed, added = trim(BEFORE, "{seg M3 0 0 1000 0} {via VIA34 700 0} {seg M4 700 0 700 200}")
    assert added == "{via VIA34 700 0} {seg M4 700 0 700 200}"


def test_covered_and_uncovered_parts_add_up():
    covered, uncovered = tcl("set tracks [segment_tracks {{seg M2 0 100 300 100} {seg M2 500 100 700 100}}]\n"
                             "puts [covered_parts {seg M2 200 100 600 100} $tracks]\n"
                             "puts [uncovered_parts {seg M2 200 100 600 100} $tracks]")
    assert covered == "{seg M2 200 100 300 100} {seg M2 500 100 600 100}"
    assert uncovered == "{seg M2 300 100 500 100}"
