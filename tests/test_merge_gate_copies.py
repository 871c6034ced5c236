import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "tools" / "merge_gate_copies.py"

NETLIST = """module top (clk, en, se, d0, d1, q0, q1);
 input clk;
 input en;
 input se;
 input d0;
 input d1;
 output q0;
 output q1;
 wire gclk;
 wire gclk_s1_0;
 wire en_buffered;
 ICGx1_ASAP7_75t_L \\u_gate  (.ENA(en),
    .GCLK(gclk),
    .SE(se),
    .CLK(clk));
 BUFx2_ASAP7_75t_R en_buffer (.A(en),
    .Y(en_buffered));
 ICGx1_ASAP7_75t_L \\u_gate_s1_0  (.ENA(ENABLE),
    .GCLK(gclk_s1_0),
    .SE(se),
    .CLK(clk));
 DFFHQNx1_ASAP7_75t_L r0 (.CLK(gclk),
    .D(d0),
    .QN(q0));
 DFFHQNx1_ASAP7_75t_L r1 (.CLK(gclk_s1_0),
    .D(d1),
    .QN(q1));
endmodule
"""


def run(tmp_path, enable):
    source = tmp_path / "in.v"
    source.write_text(NETLIST.replace("ENABLE", enable))
    output = tmp_path / "out.v"
    result = subprocess.run([sys.executable, str(SCRIPT), str(source), str(output)],
                            capture_output=True, text=True)
    return result, output


def test_copy_on_a_buffered_enable_is_merged(tmp_path):
    result, output = run(tmp_path, "en_buffered")
    assert result.returncode == 0, result.stderr
    text = output.read_text()
    assert "u_gate_s1_0 " not in text
    assert "r1 (.CLK(gclk)" in text


def test_copy_on_another_enable_fails(tmp_path):
    result, output = run(tmp_path, "d1")
    assert result.returncode != 0
    assert "takes ENA from d1" in result.stderr
    assert not output.exists()
