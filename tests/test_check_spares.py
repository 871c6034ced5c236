import random
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CHECK = ROOT / "scripts" / "check_spares.py"
MAP = ROOT / "scripts" / "spare_map.py"
sys.path.insert(0, str(ROOT / "scripts"))

from check_floorplan import lef_files  # noqa: E402
from check_spares import ROLES, NearestGrid  # noqa: E402
from deflib import read_def, read_lef  # noqa: E402

# core of 1852 sites by 370 rows from (10, 10) um, rows alternating N and FS
ORIGIN = 10000
SITE = 54
ROW = 270
SITES = 1852
ROWS = 370
WIDTHS = {"NAND2x1_ASAP7_75t_R": 324, "NOR2x1_ASAP7_75t_R": 324, "INVx1_ASAP7_75t_R": 162,
          "AOI22x1_ASAP7_75t_R": 540, "OAI22x1_ASAP7_75t_R": 540, "XOR2x1_ASAP7_75t_R": 648,
          "BUFx2_ASAP7_75t_R": 270, "SDFHx1_ASAP7_75t_L": 1350, "TIELOx1_ASAP7_75t_R": 162,
          "TIEHIx1_ASAP7_75t_R": 162}
ISLANDS = {"spare_i00": (500, 100), "spare_i01": (1200, 100)}


def site(column, row):
    return ORIGIN + SITE * column, ORIGIN + ROW * row, "N" if row % 2 == 0 else "FS"


class Layout:
    def __init__(self, islands=ISLANDS, clock_tree=True):
        self.components = {}
        self.halos = {}
        self.nets = {}
        self.uses = {}
        self.pins = {"clk": "INPUT", "scan_en": "INPUT", "scan_in": "INPUT", "scan_out": "OUTPUT",
                     "upd_valid": "INPUT"}

        for island, (column, row) in islands.items():
            x, y, orient = site(column, row)
            for role in ROLES:
                self.components[f"{island}_{role.name}"] = [role.master, x, y, orient, "FIXED"]
                x += WIDTHS[role.master]
                if role.tie:
                    for pin in role.inputs:
                        self.connect(f"{island}_{role.tie}", f"{island}_{role.name}", pin)
            self.connect(f"{island}_lo", f"{island}_tielo", "L")
            self.connect(f"{island}_hi", f"{island}_tiehi", "H")

        # logic near the islands
        self.place("u_and0", "AND2x2_ASAP7_75t_R", 556, 150)
        self.place("u_far", "INVx1_ASAP7_75t_R", 578, 99)
        self.place("u_reg0", "SDFHx1_ASAP7_75t_L", 1150, 80)
        self.place("u_reg1", "SDFHx1_ASAP7_75t_L", 1000, 120)
        self.place("u_reg2", "SDFHx1_ASAP7_75t_L", 900, 95)
        self.place("u_gate", "ICGx1_ASAP7_75t_R", 900, 97)

        # cells left out of the reach rule, far from every spare
        self.place("u_inbuf", "BUFx2_ASAP7_75t_R", 50, 350)
        self.place("tap_0", "TAPCELL_ASAP7_75t_R", 1800, 10)
        self.place("fill_0", "FILLERxp5_ASAP7_75t_R", 20, 5)
        self.place("decap_0", "DECAPx2_ASAP7_75t_R", 1700, 360)
        self.components["u_list.u_next[0].u_macro"] = ["fakeregfile_128x64", 20000, 60000, "N", "FIXED"]

        flops = ["u_reg0", "u_reg1", "u_reg2", *(f"{island}_flop" for island in islands)]
        if clock_tree:
            self.place("clkbuf_root", "BUFx4_ASAP7_75t_R", 800, 110)
            self.place("clkbuf_far", "BUFx4_ASAP7_75t_R", 1700, 340)
            self.connect("clk", "PIN", "clk")
            self.connect("clk", "clkbuf_root", "A")
            for instance, pin in [("clkbuf_far", "A"), ("u_gate", "CLK"), ("u_reg0", "CLK"),
                                  *((f"{island}_flop", "CLK") for island in islands)]:
                self.connect("clknet_root", instance, pin)
            self.connect("clknet_far", "clkbuf_far", "Y")
            self.connect("clknet_far", "u_reg1", "CLK")
            self.connect("gclk", "u_gate", "GCLK")
            self.connect("gclk", "u_reg2", "CLK")
            self.connect("clknet_root", "clkbuf_root", "Y")
            for net in ("clk", "clknet_root", "clknet_far", "gclk"):
                self.uses[net] = "CLOCK"
        else:
            self.connect("clk", "PIN", "clk")
            for name in flops:
                if name != "u_reg2":
                    self.connect("clk", name, "CLK")
            self.connect("gclk", "u_gate", "GCLK")
            self.connect("gclk", "u_reg2", "CLK")
            self.connect("clk", "u_gate", "CLK")

        # scan chain through the spare flops
        chain = ["u_reg0", *(f"{island}_flop" for island in islands), "u_reg1", "u_reg2"]
        self.connect("scan_in", "PIN", "scan_in")
        self.connect("scan_in", chain[0], "SI")
        for index, (before, after) in enumerate(zip(chain, chain[1:])):
            self.connect(f"chain_{index}", before, "QN")
            self.connect(f"chain_{index}", after, "SI")
        self.connect("scan_out", chain[-1], "QN")
        self.connect("scan_out", "PIN", "scan_out")
        self.connect("scan_en", "PIN", "scan_en")
        for name in flops:
            self.connect("scan_en", name, "SE")

        self.connect("upd_valid", "PIN", "upd_valid")
        self.connect("upd_valid", "u_inbuf", "A")
        self.connect("upd_valid_buf", "u_inbuf", "Y")
        self.connect("upd_valid_buf", "u_and0", "A")
        self.connect("data", "u_and0", "Y")
        for name in ("u_reg0", "u_reg1", "u_reg2"):
            self.connect("data", name, "D")
        self.connect("data", "u_far", "A")

    def place(self, name, master, column, row):
        self.components[name] = [master, *site(column, row), "PLACED"]

    def connect(self, net, instance, pin):
        self.nets.setdefault(net, []).append((instance, pin))

    def disconnect(self, instance, pin):
        for net, connections in self.nets.items():
            self.nets[net] = [c for c in connections if c != (instance, pin)]

    def move(self, name, columns=0, rows=0, dbu=0):
        component = self.components[name]
        component[1] += columns * SITE + dbu
        component[2] += rows * ROW
        component[3] = "N" if (component[2] - ORIGIN) // ROW % 2 == 0 else "FS"

    def remove(self, name):
        del self.components[name]
        for net, connections in self.nets.items():
            self.nets[net] = [c for c in connections if c[0] != name]

    def write(self, path):
        lines = ["VERSION 5.8 ;", "DESIGN tern_cfl ;", "UNITS DISTANCE MICRONS 1000 ;",
                 "DIEAREA ( 0 0 ) ( 120000 120000 ) ;"]
        for row in range(ROWS):
            x, y, orient = site(0, row)
            lines.append(f"ROW ROW_{row} asap7sc7p5t {x} {y} {orient} DO {SITES} BY 1 STEP {SITE} 0 ;")
        lines.append(f"COMPONENTS {len(self.components)} ;")
        for name, (master, x, y, orient, status) in self.components.items():
            halo = f" + HALO {' '.join(map(str, self.halos[name]))}" if name in self.halos else ""
            escaped = name.replace("[", "\\[").replace("]", "\\]")
            lines.append(f"    - {escaped} {master} + {status} ( {x} {y} ) {orient}{halo} ;")
        lines.append("END COMPONENTS")
        lines.append(f"PINS {len(self.pins)} ;")
        for index, (name, direction) in enumerate(self.pins.items()):
            lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL "
                         f"+ LAYER M4 ( -10 -10 ) ( 10 10 ) + PLACED ( {60000 + 1000 * index} 0 ) N ;")
        lines.append("END PINS")
        lines.append(f"NETS {len(self.nets)} ;")
        for net, connections in self.nets.items():
            pins = " ".join(f"( {instance} {pin} )" for instance, pin in connections)
            lines.append(f"    - {net} {pins} + USE {self.uses.get(net, 'SIGNAL')} ;")
        lines += ["END NETS", "END DESIGN"]
        path.write_text("\n".join(lines) + "\n")
        return path


def check(path, *options):
    return subprocess.run([sys.executable, str(CHECK), str(path), *options], capture_output=True, text=True)


def failures(result):
    return [line for line in result.stdout.splitlines() if line.startswith("FAIL")]


def summary(result):
    return result.stdout.splitlines()[-1]


def test_good_layout_passes(tmp_path):
    result = check(Layout().write(tmp_path / "good.def"))
    assert result.returncode == 0, result.stdout
    assert failures(result) == []
    assert "spread: 2 islands, 26 spare cells, 5 logic cells checked" in result.stdout
    assert summary(result).startswith("summary: PASS 2 islands, 26 spare cells, 5 logic cells, worst ")


def test_layout_before_the_clock_tree_passes(tmp_path):
    result = check(Layout(clock_tree=False).write(tmp_path / "placed.def"))
    assert result.returncode == 0, result.stdout


def test_missing_role_fails(tmp_path):
    layout = Layout()
    layout.remove("spare_i01_xor2")
    result = check(layout.write(tmp_path / "bad.def"))
    assert result.returncode == 1
    assert "FAIL island: spare_i01 not whole, without xor2" in failures(result)
    assert summary(result).startswith("summary: FAIL 3 failures (1 island, 2 reach), 2 islands, 25 spare cells")


def test_unknown_spare_name_fails(tmp_path):
    layout = Layout()
    layout.place("spare_i00_nand3", "NAND3xp33_ASAP7_75t_R", 500, 102)
    result = check(layout.write(tmp_path / "bad.def"))
    assert result.returncode == 1
    assert "FAIL island: spare_i00_nand3 does not follow spare_iNN_<role>" in failures(result)


def test_wrong_master_fails(tmp_path):
    layout = Layout()
    layout.components["spare_i00_nand2_1"][0] = "NAND2xp5_ASAP7_75t_R"
    result = check(layout.write(tmp_path / "bad.def"))
    assert result.returncode == 1
    assert ("FAIL master: spare_i00_nand2_1 is NAND2xp5_ASAP7_75t_R, expected NAND2x1_ASAP7_75t_R"
            in failures(result))


def test_sized_flop_passes_and_other_flop_fails(tmp_path):
    layout = Layout()
    layout.components["spare_i00_flop"][0] = "SDFHx2_ASAP7_75t_L"
    for tie in ("tielo", "tiehi"):
        layout.components[f"spare_i00_{tie}"][1] += 1404 - 1350
    assert check(layout.write(tmp_path / "sized.def")).returncode == 0
    layout.components["spare_i00_flop"][0] = "SDFLx1_ASAP7_75t_L"
    result = check(layout.write(tmp_path / "bad.def"))
    assert result.returncode == 1
    assert "FAIL master: spare_i00_flop is SDFLx1_ASAP7_75t_L, expected SDFHx1_ASAP7_75t_L" in failures(result)


def test_input_on_no_tie_fails(tmp_path):
    layout = Layout()
    layout.disconnect("spare_i00_aoi22", "B2")
    result = check(layout.write(tmp_path / "bad.def"))
    assert result.returncode == 1
    assert failures(result) == ["FAIL tie: spare_i00_aoi22 B2 is on no net, expected spare_i00_lo"]


def test_input_on_the_wrong_tie_fails(tmp_path):
    layout = Layout()
    layout.disconnect("spare_i01_oai22", "A1")
    layout.connect("spare_i01_lo", "spare_i01_oai22", "A1")
    result = check(layout.write(tmp_path / "bad.def"))
    assert result.returncode == 1
    assert "FAIL tie: spare_i01_oai22 A1 is on spare_i01_lo, expected spare_i01_hi" in failures(result)


def test_gate_output_in_use_fails(tmp_path):
    layout = Layout()
    layout.connect("used", "spare_i00_inv_1", "Y")
    layout.connect("used", "u_reg2", "SI")
    result = check(layout.write(tmp_path / "bad.def"))
    assert result.returncode == 1
    assert "FAIL output: spare_i00_inv_1 Y drives used" in failures(result)


@pytest.mark.parametrize("net, reason", [
    ("gclk", "gated by u_gate"),
    ("data", "not a USE CLOCK net"),
])
def test_flop_off_the_ungated_clock_fails(tmp_path, net, reason):
    layout = Layout()
    layout.disconnect("spare_i01_flop", "CLK")
    layout.connect(net, "spare_i01_flop", "CLK")
    result = check(layout.write(tmp_path / "bad.def"))
    assert result.returncode == 1
    assert f"FAIL flop: spare_i01_flop CLK is on {net}, {reason}" in failures(result)


def test_flop_on_another_port_before_the_tree_fails(tmp_path):
    layout = Layout(clock_tree=False)
    layout.disconnect("spare_i01_flop", "CLK")
    layout.connect("upd_valid", "spare_i01_flop", "CLK")
    result = check(layout.write(tmp_path / "bad.def"))
    assert result.returncode == 1
    assert ("FAIL flop: spare_i01_flop CLK is on upd_valid, traced to the block pin upd_valid, not clk"
            in failures(result))


def test_flop_out_of_the_chain_fails(tmp_path):
    layout = Layout()
    layout.disconnect("spare_i00_flop", "SI")
    layout.connect("spare_i00_lo", "spare_i00_flop", "SI")
    result = check(layout.write(tmp_path / "bad.def"))
    assert result.returncode == 1
    assert "FAIL flop: spare_i00_flop SI is on spare_i00_lo, not in a scan chain" in failures(result)


def test_spare_off_the_site_grid_fails(tmp_path):
    layout = Layout()
    layout.move("spare_i01_buf", dbu=27)
    result = check(layout.write(tmp_path / "bad.def"))
    assert result.returncode == 1
    assert any(line.startswith("FAIL place: spare_i01_buf at (78.175, 37.000) N is off the site grid of row ROW_100")
               for line in failures(result)), result.stdout


def test_spare_in_the_wrong_orientation_fails(tmp_path):
    layout = Layout()
    layout.components["spare_i00_buf"][3] = "FN"
    result = check(layout.write(tmp_path / "bad.def"))
    assert result.returncode == 1
    assert any("spare_i00_buf at" in line and "is FN in row ROW_100, which is N" in line
               for line in failures(result)), result.stdout


def test_spare_not_fixed_fails(tmp_path):
    layout = Layout()
    layout.components["spare_i00_xor2"][4] = "PLACED"
    result = check(layout.write(tmp_path / "bad.def"))
    assert result.returncode == 1
    assert failures(result) == ["FAIL place: spare_i00_xor2 is PLACED, expected FIXED"]


def test_spare_on_a_macro_fails(tmp_path):
    layout = Layout()
    layout.components["u_list.u_next[0].u_macro"][1:3] = [74000, 30000]
    result = check(layout.write(tmp_path / "bad.def"))
    assert result.returncode == 1
    on_macro = [line for line in failures(result) if "lies on macro u_list.u_next[0].u_macro" in line]
    assert len(on_macro) == 13


def test_spare_in_a_macro_halo_fails(tmp_path):
    layout = Layout()
    layout.components["u_list.u_next[0].u_macro"][1:3] = [83000, 30000]
    layout.halos["u_list.u_next[0].u_macro"] = (5000, 0, 0, 0)
    result = check(layout.write(tmp_path / "bad.def"))
    assert result.returncode == 1
    assert any(line.startswith("FAIL place: spare_i01_tiehi") and "or its halo" in line
               for line in failures(result)), result.stdout


def test_spare_overlapping_a_cell_fails(tmp_path):
    layout = Layout()
    layout.place("u_extra", "INVx1_ASAP7_75t_R", 524, 100)
    result = check(layout.write(tmp_path / "bad.def"))
    assert result.returncode == 1
    assert "FAIL place: spare_i00_inv_0 overlaps u_extra (INVx1_ASAP7_75t_R)" in failures(result)


def test_logic_cell_30um_from_the_nearest_flop_fails(tmp_path):
    layout = Layout()
    layout.move("spare_i00_flop", columns=1, rows=110)
    result = check(layout.write(tmp_path / "bad.def"))
    assert result.returncode == 1
    assert failures(result) == ["FAIL reach: u_far (INVx1_ASAP7_75t_R) at (41.29, 36.87) is beyond 25 um "
                                "of a spare: flop 30.02 um"]
    assert "flop 30.02" in result.stdout.splitlines()[-2]


def test_radius_option_is_applied(tmp_path):
    result = check(Layout().write(tmp_path / "good.def"), "--radius", "5")
    assert result.returncode == 1
    assert "(limit 5 um)" in summary(result)


def test_layout_without_spares_fails(tmp_path):
    result = check(Layout(islands={}).write(tmp_path / "bare.def"))
    assert result.returncode == 1
    assert failures(result) == ["FAIL island: no spare cells in the DEF"]
    assert summary(result).startswith("summary: FAIL no spare cells")


def test_missing_def_fails(tmp_path):
    result = check(tmp_path / "absent.def")
    assert result.returncode == 1
    assert "could not check spares" in result.stdout
    assert summary(result).startswith("summary: FAIL")


def test_unreadable_def_fails(tmp_path):
    path = tmp_path / "broken.def"
    path.write_text("VERSION 5.8 ;\nDIEAREA ( 0 0 ) ( 1000 1000 ) ;\nROW ROW_0 asap7sc7p5t 0 0 N DO ;\n")
    result = check(path)
    assert result.returncode == 1
    assert summary(result).startswith("summary: FAIL could not read the layout")


def test_missing_lef_fails(tmp_path):
    result = check(Layout().write(tmp_path / "good.def"), "--lef", str(tmp_path / "absent.lef"))
    assert result.returncode == 1
    assert summary(result).startswith("summary: FAIL could not read the layout")


def test_spare_map_lists_every_spare(tmp_path):
    output = tmp_path / "spares.tsv"
    result = subprocess.run([sys.executable, str(MAP), str(Layout().write(tmp_path / "good.def")), "-o", str(output)],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    lines = output.read_text().splitlines()
    assert lines[0].startswith("# generated by scripts/spare_map.py")
    assert lines[1].split("\t") == ["name", "island", "kind", "master", "x_um", "y_um", "orient", "pins"]
    rows = [line.split("\t") for line in lines[2:]]
    assert len(rows) == 26
    assert [row[0] for row in rows[:13]] == [f"spare_i00_{role.name}" for role in ROLES]
    assert rows[0] == ["spare_i00_nand2_0", "spare_i00", "nand2_0", "NAND2x1_ASAP7_75t_R", "37.000", "37.000", "N",
                       "A=spare_i00_hi B=spare_i00_hi"]
    assert rows[19] == ["spare_i01_aoi22", "spare_i01", "aoi22", "AOI22x1_ASAP7_75t_R", "76.420", "37.000", "N",
                        "A1=spare_i01_lo A2=spare_i01_lo B1=spare_i01_lo B2=spare_i01_lo"]
    assert rows[23][7] == "D=spare_i01_lo"
    assert rows[25][2:4] == ["tiehi", "TIEHIx1_ASAP7_75t_R"] and rows[25][7] == "-"


def test_spare_map_refuses_a_broken_island(tmp_path):
    layout = Layout()
    layout.remove("spare_i00_flop")
    output = tmp_path / "spares.tsv"
    result = subprocess.run([sys.executable, str(MAP), str(layout.write(tmp_path / "bad.def")), "-o", str(output)],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "spare_i00 not whole, without flop" in result.stdout
    assert not output.exists()


def test_spare_map_refuses_a_layout_without_spares(tmp_path):
    output = tmp_path / "spares.tsv"
    result = subprocess.run([sys.executable, str(MAP), str(Layout(islands={}).write(tmp_path / "bare.def")),
                             "-o", str(output)], capture_output=True, text=True)
    assert result.returncode == 1
    assert not output.exists()


def test_nearest_grid_matches_a_full_search():
    generator = random.Random(7)
    spares = [(generator.uniform(0, 200), generator.uniform(0, 300)) for _ in range(40)]
    grid = NearestGrid(25.0)
    for point in spares:
        grid.add(point)
    for _ in range(2000):
        x, y = generator.uniform(-20, 220), generator.uniform(-20, 320)
        expected = min(abs(x - a) + abs(y - b) for a, b in spares)
        assert grid.nearest((x, y)) == pytest.approx(expected)
    assert NearestGrid(25.0).nearest((0.0, 0.0)) == float("inf")


def test_reader_keeps_rows_net_uses_and_pin_directions(tmp_path):
    design = read_def(Layout().write(tmp_path / "good.def"))
    assert (design.site_rows[1].orient, design.site_rows[1].site, design.site_rows[1].step_x) == ("FS", "asap7sc7p5t",
                                                                                                  0.054)
    assert design.rows[1] == (10.0, 10.27, 10.0 + 1852 * 0.054, 10.54)
    assert design.net_uses["clknet_root"] == "CLOCK" and design.net_uses["data"] == "SIGNAL"
    library = read_lef(lef_files())
    assert library.sites["asap7sc7p5t"] == (0.054, 0.27)
    assert library.masters["fakeregfile_128x64"].cls == "BLOCK"
    assert library.masters["ICGx1_ASAP7_75t_R"].pins["GCLK"] == "OUTPUT"
    assert "width" not in library.masters


# spares of island 0 built into a small function, as a metal-only ECO leaves them
ECO_FUNCTIONS = {"spare_i00_nand2_0": "eco select_n", "spare_i00_inv_0": "eco select",
                 "spare_i00_aoi22": "eco keep_n", "spare_i00_flop": "eco flag_n"}


def eco_layout():
    layout = Layout()
    for name, pins in [("spare_i00_nand2_0", ("A", "B")), ("spare_i00_inv_0", ("A",)),
                       ("spare_i00_aoi22", ("A1", "B1", "B2")), ("spare_i00_flop", ("D",)), ("u_far", ("A",))]:
        for pin in pins:
            layout.disconnect(name, pin)
    layout.connect("data", "spare_i00_nand2_0", "A")
    layout.connect("upd_valid_buf", "spare_i00_nand2_0", "B")
    layout.connect("eco_select_n", "spare_i00_nand2_0", "Y")
    layout.connect("eco_select_n", "spare_i00_inv_0", "A")
    layout.connect("eco_select_n", "spare_i00_aoi22", "B1")
    layout.connect("eco_select", "spare_i00_inv_0", "Y")
    layout.connect("eco_select", "spare_i00_flop", "D")
    layout.connect("data", "spare_i00_aoi22", "A1")
    layout.connect("spare_i00_hi", "spare_i00_aoi22", "B2")
    layout.connect("eco_keep_n", "spare_i00_aoi22", "Y")
    layout.connect("eco_keep_n", "u_far", "A")
    return layout


def write_used(path, layout, functions=ECO_FUNCTIONS):
    lines = ["spare\tmaster\tx_um\ty_um\tfunction"]
    for name, function in functions.items():
        master, x, y = layout.components[name][:3] if name in layout.components else ("NAND2x1_ASAP7_75t_R", 0, 0)
        lines.append(f"{name}\t{master}\t{x / 1000:g}\t{y / 1000:g}\t{function}")
    path.write_text("\n".join(lines) + "\n")
    return path


def check_eco(tmp_path, layout, functions=ECO_FUNCTIONS):
    used = write_used(tmp_path / "used.tsv", layout, functions)
    return check(layout.write(tmp_path / "eco.def"), "--used", str(used))


def test_eco_layout_with_its_used_spares_passes(tmp_path):
    layout = eco_layout()
    assert check(layout.write(tmp_path / "eco.def")).returncode == 1
    result = check_eco(tmp_path, layout)
    assert result.returncode == 0, result.stdout
    assert failures(result) == []
    assert summary(result).startswith("summary: PASS 2 islands, 26 spare cells, 4 used, 5 logic cells, "
                                      "reach of free spares ")
    assert summary(result).endswith("(reported, not held on an ECO layout)")


def test_reach_of_free_spares_is_reported_and_not_held(tmp_path):
    result = check_eco(tmp_path, eco_layout())
    assert result.returncode == 0, result.stdout
    assert "reach: 2 logic cells lie beyond 25 um of a free spare of some kind, 4 spares used" in result.stdout
    assert "largest distance to the nearest free spare (um): " in result.stdout
    assert "reach of free spares 52.41 um (flop)" in summary(result)


def test_used_spare_not_in_the_def_fails(tmp_path):
    result = check_eco(tmp_path, eco_layout(), {**ECO_FUNCTIONS, "spare_i02_nand2_0": "eco extra"})
    assert result.returncode == 1
    assert failures(result) == ["FAIL used: spare_i02_nand2_0 is listed as used but is not a spare cell of the DEF"]


def test_used_spare_listed_with_another_master_fails(tmp_path):
    layout = eco_layout()
    path = write_used(tmp_path / "used.tsv", layout)
    path.write_text(path.read_text().replace("INVx1_ASAP7_75t_R", "INVx2_ASAP7_75t_R"))
    result = check(layout.write(tmp_path / "eco.def"), "--used", str(path))
    assert result.returncode == 1
    assert failures(result) == ["FAIL used: spare_i00_inv_0 is listed as INVx2_ASAP7_75t_R, "
                                "the DEF has INVx1_ASAP7_75t_R"]


def test_used_spare_listed_at_another_place_fails(tmp_path):
    layout = eco_layout()
    path = write_used(tmp_path / "used.tsv", layout)
    path.write_text(path.read_text().replace("spare_i00_inv_0\tINVx1_ASAP7_75t_R\t38.296\t",
                                             "spare_i00_inv_0\tINVx1_ASAP7_75t_R\t38.35\t"))
    result = check(layout.write(tmp_path / "eco.def"), "--used", str(path))
    assert result.returncode == 1
    assert failures(result) == ["FAIL used: spare_i00_inv_0 is listed at (38.350, 37.000), "
                                "the DEF has it at (38.296, 37.000)"]


def test_used_tie_cell_fails(tmp_path):
    result = check_eco(tmp_path, eco_layout(), {**ECO_FUNCTIONS, "spare_i00_tiehi": "eco high"})
    assert result.returncode == 1
    assert failures(result) == ["FAIL used: spare_i00_tiehi is listed as used but is a tie cell"]


def test_used_flop_still_tied_fails(tmp_path):
    layout = eco_layout()
    layout.disconnect("spare_i00_flop", "D")
    layout.connect("spare_i00_lo", "spare_i00_flop", "D")
    result = check_eco(tmp_path, layout)
    assert result.returncode == 1
    assert failures(result) == ["FAIL used: spare_i00_flop is listed as used (eco flag_n) "
                                "but every input is still on spare_i00_lo"]


def test_used_flop_out_of_the_chain_fails(tmp_path):
    layout = eco_layout()
    layout.disconnect("spare_i00_flop", "SI")
    layout.connect("spare_i00_lo", "spare_i00_flop", "SI")
    result = check_eco(tmp_path, layout)
    assert result.returncode == 1
    assert failures(result) == ["FAIL flop: spare_i00_flop SI is on spare_i00_lo, not in a scan chain"]


def test_spare_left_off_the_list_fails(tmp_path):
    functions = {name: function for name, function in ECO_FUNCTIONS.items() if name != "spare_i00_inv_0"}
    result = check_eco(tmp_path, eco_layout(), functions)
    assert result.returncode == 1
    assert failures(result) == ["FAIL tie: spare_i00_inv_0 A is on eco_select_n, expected spare_i00_lo",
                                "FAIL output: spare_i00_inv_0 Y drives eco_select"]


def test_used_spare_on_another_islands_tie_passes_and_logic_does_not(tmp_path):
    layout = eco_layout()
    layout.disconnect("spare_i00_aoi22", "B2")
    layout.connect("spare_i01_hi", "spare_i00_aoi22", "B2")
    assert check_eco(tmp_path, layout).returncode == 0
    layout.connect("spare_i01_hi", "u_far", "B")
    result = check_eco(tmp_path, layout)
    assert failures(result) == ["FAIL tie: spare_i01_hi also reaches u_far B"]


@pytest.mark.parametrize("text, reason", [
    (None, "No such file"),
    ("name\tmaster\tx_um\ty_um\tfunction\n", "columns are name master x_um y_um function"),
    ("spare\tmaster\tx_um\ty_um\tfunction\n", "lists no used spares"),
    ("spare\tmaster\tx_um\ty_um\tfunction\nspare_i00_inv_0\tINVx1_ASAP7_75t_R\t37.648\t37\t\n",
     "line 2: expected 5 columns"),
])
def test_unreadable_used_list_fails(tmp_path, text, reason):
    path = tmp_path / "used.tsv"
    if text is not None:
        path.write_text(text)
    result = check(eco_layout().write(tmp_path / "eco.def"), "--used", str(path))
    assert result.returncode == 1
    assert summary(result).startswith("summary: FAIL could not read the used spares")
    assert reason in result.stdout


def spare_map(tmp_path, layout, functions=ECO_FUNCTIONS):
    output = tmp_path / "spares.tsv"
    result = subprocess.run([sys.executable, str(MAP), str(layout.write(tmp_path / "eco.def")), "-o", str(output),
                             "--used", str(write_used(tmp_path / "used.tsv", layout, functions))],
                            capture_output=True, text=True)
    return result, output


def test_spare_map_marks_the_used_spares(tmp_path):
    result, output = spare_map(tmp_path, eco_layout())
    assert result.returncode == 0, result.stdout + result.stderr
    lines = output.read_text().splitlines()
    assert lines[0].endswith(f"with the used spares of {tmp_path / 'used.tsv'}")
    assert lines[1].split("\t")[-2:] == ["pins", "function"]
    rows = {row[0]: row for row in (line.split("\t") for line in lines[2:])}
    assert len(rows) == 26
    assert rows["spare_i00_aoi22"][7:] == ["A1=data A2=spare_i00_lo B1=eco_select_n B2=spare_i00_hi", "eco keep_n"]
    assert rows["spare_i00_flop"][8] == "eco flag_n"
    assert rows["spare_i00_nand2_1"][8] == "free" and rows["spare_i01_flop"][8] == "free"
    assert rows["spare_i00_tielo"][8] == "-"


def test_spare_map_without_the_list_is_unchanged(tmp_path):
    output = tmp_path / "plain.tsv"
    subprocess.run([sys.executable, str(MAP), str(eco_layout().write(tmp_path / "eco.def")), "-o", str(output)],
                   check=True, capture_output=True)
    assert output.read_text().splitlines()[1].split("\t")[-1] == "pins"


@pytest.mark.parametrize("functions, change, message", [
    ({**ECO_FUNCTIONS, "spare_i02_inv_0": "eco extra"}, None,
     "spare_i02_inv_0 is listed as used but is not a spare cell of the DEF"),
    ({name: function for name, function in ECO_FUNCTIONS.items() if name != "spare_i00_nand2_0"}, None,
     "spare_i00_nand2_0 is not listed as used but has left its tie net: A=data B=upd_valid_buf"),
    ({**ECO_FUNCTIONS, "spare_i01_buf": "eco delay"}, None,
     "spare_i01_buf is listed as used (eco delay) but every input is still on spare_i01_lo"),
])
def test_spare_map_refuses_a_list_that_does_not_match(tmp_path, functions, change, message):
    result, output = spare_map(tmp_path, eco_layout(), functions)
    assert result.returncode == 1
    assert f"FAIL {message}" in result.stdout.splitlines()
    assert not output.exists()
