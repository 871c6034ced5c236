import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "def_wires.py"

# three routed nets, a supply net and three cells, one of them fill
BEFORE = """VERSION 5.8 ;
DESIGN tern_cfl ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 3 ;
    - u_a\\[0\\] DFFHQNx1_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - u_b BUFx2_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - FILLER_0_1 DECAPx2_ASAP7_75t_L + SOURCE DIST + PLACED ( 8000 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 4000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 20000 0 ) ;
END SPECIALNETS
NETS 3 ;
    - din ( PIN din ) ( u_b A ) + USE SIGNAL
      + ROUTED M2 ( 0 4000 ) ( 5000 * )
      NEW M2 ( 5000 4000 ) VIA12 ;
    - n1 ( u_b Y ) ( u_a\\[0\\] D ) + USE SIGNAL
      + ROUTED M2 ( 5100 1200 ) ( 1100 * )
      NEW M3 ( 1100 1200 ) ( * 1500 ) ;
    - n2 ( u_a\\[0\\] QN ) + USE SIGNAL ;
END NETS
END DESIGN
"""


def write(path, text):
    path.write_text(text)
    return path


def run(before, after, *options):
    return subprocess.run([sys.executable, str(SCRIPT), str(before), str(after), *options],
                          capture_output=True, text=True)


# an ECO: a buffer in front of u_a[0]/D, fill moved out of its way
AFTER = (BEFORE
         .replace("COMPONENTS 3 ;", "COMPONENTS 4 ;")
         .replace("    - FILLER_0_1 DECAPx2_ASAP7_75t_L + SOURCE DIST + PLACED ( 8000 1080 ) N ;\n",
                  "    - eco_hold1 BUFx2_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;\n"
                  "    - ECO_FILLER_0_1 DECAPx1_ASAP7_75t_L + SOURCE DIST + PLACED ( 9000 1080 ) N ;\n")
         .replace("NETS 3 ;", "NETS 4 ;")
         .replace("( u_b Y ) ( u_a\\[0\\] D )", "( u_b Y ) ( eco_hold1 A )")
         .replace("( 1100 * )\n      NEW M3 ( 1100 1200 ) ( * 1500 ) ;", "( 2100 * ) ;")
         .replace("    - n2 (", "    - eco_net1 ( eco_hold1 Y ) ( u_a\\[0\\] D ) + USE SIGNAL\n"
                  "      + ROUTED M2 ( 2200 1200 ) ( 1100 * ) ;\n    - n2 ("))


def test_identical_layouts_pass(tmp_path):
    before = write(tmp_path / "a.def", BEFORE)
    allowed = write(tmp_path / "allowed.nets", "# nothing may change\n")
    result = run(before, before, "--allowed", allowed)
    assert result.returncode == 0, result.stdout
    assert "nets changed: 0 (0 with other wires), added: 0, removed: 0, unchanged: 3" in result.stdout
    assert "def_wires: PASS" in result.stdout


def test_eco_inside_the_allowed_nets_passes(tmp_path):
    before = write(tmp_path / "a.def", BEFORE)
    after = write(tmp_path / "b.def", AFTER)
    allowed = write(tmp_path / "allowed.nets", "n1\neco_net1\n")
    result = run(before, after, "--allowed", allowed)
    assert result.returncode == 0, result.stdout
    assert "changed net: n1 (pins, wires)" in result.stdout
    assert "added net: eco_net1" in result.stdout
    assert "added component: eco_hold1 BUFx2_ASAP7_75t_R" in result.stdout
    assert "components added: 1 cells, 1 fill" in result.stdout
    assert "components removed: 0 cells, 1 fill" in result.stdout
    assert "def_wires: PASS every change is on the 2 allowed nets, 2 nets unchanged" in result.stdout


def test_segment_order_is_not_a_change(tmp_path):
    before = write(tmp_path / "a.def", BEFORE)
    swapped = BEFORE.replace("+ ROUTED M2 ( 5100 1200 ) ( 1100 * )\n      NEW M3 ( 1100 1200 ) ( * 1500 ) ;",
                             "+ ROUTED M3 ( 1100 1200 ) ( * 1500 )\n      NEW M2 ( 5100 1200 ) ( 1100 * ) ;")
    assert swapped != BEFORE
    result = run(before, write(tmp_path / "b.def", swapped), "--allowed", write(tmp_path / "none", ""))
    assert result.returncode == 0, result.stdout


def test_wire_moved_outside_the_list_fails(tmp_path):
    before = write(tmp_path / "a.def", BEFORE)
    after = write(tmp_path / "b.def", AFTER.replace("( 0 4000 ) ( 5000 * )", "( 0 4000 ) ( 5054 * )"))
    allowed = write(tmp_path / "allowed.nets", "n1\neco_net1\n")
    result = run(before, after, "--allowed", allowed)
    assert result.returncode == 1
    assert "changed outside the allowed list: din" in result.stdout
    assert "def_wires: FAIL 1 nets outside the 2 allowed ones changed" in result.stdout


def test_without_a_list_changes_are_only_reported(tmp_path):
    result = run(write(tmp_path / "a.def", BEFORE), write(tmp_path / "b.def", AFTER))
    assert result.returncode == 0, result.stdout
    assert "nets changed: 1 (1 with other wires), added: 1, removed: 0, unchanged: 2" in result.stdout


def test_removed_net_outside_the_list_fails(tmp_path):
    after = AFTER.replace("    - n2 ( u_a\\[0\\] QN ) + USE SIGNAL ;\n", "")
    result = run(write(tmp_path / "a.def", BEFORE), write(tmp_path / "b.def", after),
                 "--allowed", write(tmp_path / "allowed.nets", "n1\neco_net1\n"))
    assert result.returncode == 1
    assert "removed net: n2" in result.stdout


def test_special_net_change_fails(tmp_path):
    after = AFTER.replace("( 20000 0 ) ;", "( 19000 0 ) ;")
    result = run(write(tmp_path / "a.def", BEFORE), write(tmp_path / "b.def", after),
                 "--allowed", write(tmp_path / "allowed.nets", "n1\neco_net1\n"))
    assert result.returncode == 1
    assert "changed special net: VDD (wires)" in result.stdout


def test_moved_cell_is_reported(tmp_path):
    after = BEFORE.replace("PLACED ( 5000 1080 )", "PLACED ( 5054 1080 )")
    result = run(write(tmp_path / "a.def", BEFORE), write(tmp_path / "b.def", after))
    assert result.returncode == 0
    assert "moved component: u_b BUFx2_ASAP7_75t_R" in result.stdout


def test_unknown_allowed_net_fails(tmp_path):
    result = run(write(tmp_path / "a.def", BEFORE), write(tmp_path / "b.def", AFTER),
                 "--allowed", write(tmp_path / "allowed.nets", "n1\neco_net1\nn9\n"))
    assert result.returncode == 1
    assert "allowed net in neither DEF: n9" in result.stdout


@pytest.mark.parametrize("text, message", [
    (BEFORE.replace("END NETS\n", ""), "inside NETS"),
    (BEFORE.replace("    - n2 ( u_a\\[0\\] QN ) + USE SIGNAL ;", "    n2 ( u_a\\[0\\] QN ) + USE SIGNAL ;"),
     "cannot read 'n2"),
    (BEFORE.replace("( u_a\\[0\\] QN )", "( u_a\\[0\\] QN"), "connection that cannot be read"),
    (BEFORE.replace("NETS 3 ;", "NETS 4 ;").replace("END NETS", "    - din ( PIN din ) ;\nEND NETS"),
     "lists din twice"),
    (BEFORE[:BEFORE.index("NETS 3 ;")] + "END DESIGN\n", "no NETS section"),
])
def test_unreadable_def_fails(tmp_path, text, message):
    result = run(write(tmp_path / "a.def", BEFORE), write(tmp_path / "b.def", text))
    assert result.returncode == 2
    assert message in result.stdout


def test_unreadable_list_fails(tmp_path):
    result = run(write(tmp_path / "a.def", BEFORE), write(tmp_path / "b.def", AFTER),
                 "--allowed", write(tmp_path / "allowed.nets", "n1 eco_net1\n"))
    assert result.returncode == 2
    assert "one net name a line" in result.stdout


def test_missing_file_fails(tmp_path):
    result = run(tmp_path / "none.def", write(tmp_path / "b.def", AFTER))
    assert result.returncode == 2
    assert "missing file" in result.stdout


# a neighbour that the router moved on M2 alone, and one that it moved on M3
NEIGHBOUR_M2 = AFTER.replace("+ ROUTED M2 ( 0 4000 ) ( 5000 * )", "+ ROUTED M2 ( 0 4000 ) ( 4900 * )")
NEIGHBOUR_M3 = AFTER.replace("+ ROUTED M2 ( 0 4000 ) ( 5000 * )\n      NEW M2 ( 5000 4000 ) VIA12",
                             "+ ROUTED M2 ( 0 4000 ) ( 5000 * )\n      NEW M3 ( 5000 4000 ) ( * 4100 )\n"
                             "      NEW M2 ( 5000 4000 ) VIA12")


def test_neighbour_moved_on_the_layers_passes(tmp_path):
    result = run(write(tmp_path / "a.def", BEFORE), write(tmp_path / "b.def", NEIGHBOUR_M2),
                 "--allowed", write(tmp_path / "allowed.nets", "n1\neco_net1\n"), "--neighbours-on", "M2", "VIA12")
    assert result.returncode == 0, result.stdout
    assert "moved neighbour: din (M2)" in result.stdout
    assert "and 1 neighbours moved on M2 VIA12" in result.stdout


def test_neighbour_moved_on_another_layer_fails(tmp_path):
    result = run(write(tmp_path / "a.def", BEFORE), write(tmp_path / "b.def", NEIGHBOUR_M3),
                 "--allowed", write(tmp_path / "allowed.nets", "n1\neco_net1\n"), "--neighbours-on", "M2", "VIA12")
    assert result.returncode == 1
    assert "changed outside the allowed list: din" in result.stdout


def test_neighbour_with_new_pins_fails(tmp_path):
    moved = NEIGHBOUR_M2.replace("- din ( PIN din ) ( u_b A )", "- din ( PIN din ) ( eco_hold1 A )")
    result = run(write(tmp_path / "a.def", BEFORE), write(tmp_path / "b.def", moved),
                 "--allowed", write(tmp_path / "allowed.nets", "n1\neco_net1\n"), "--neighbours-on", "M2", "VIA12")
    assert result.returncode == 1
    assert "changed outside the allowed list: din" in result.stdout
