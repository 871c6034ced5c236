# Settings that both revisions share, with and without an ECO. Each
# configuration adds its design, limits, files and grid feed points.

[[mode]]
name = "func"
sdc = ["constraints/tern_cfl_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tern_cfl_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# scan_out in func: the shift budget's share (20%) of the clk period
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.194]

# scan ports in shift: 20% of the 10 ns period for the tester's channel
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 2.0]

# functional ports keep their functional budgets while shifting
[[timing.port]]
name = ["upd_*"]
modes = ["shift"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]

[[timing.port]]
name = ["rec_*"]
modes = ["shift"]
output_ns = [0.0, 0.440]

[[timing.port]]
name = ["crd_*"]
modes = ["shift"]
input_ns = [0.0, 0.485]

[[timing.port]]
name = ["reg_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# resets in shift, where test_mode bypasses the synchronizers
[[timing.port]]
name = ["rst_n", "rst_reg_n"]
modes = ["shift"]
input_ns = [0.0, 2.0]

# reset synchronizers are bypassed by test_mode while shifting
[[crossing]]
scheme = "other"
from = ["rst_n", "rst_reg_n"]
modes = ["shift"]
reason = "test_mode = 1 passes each reset pin straight to its domain, so that the tester controls reset"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_reg_n"]
modes = ["func"]
reason = "both resets are asynchronous pins, each taken through two plain flops in every domain that it resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_port.request", "u_regs.ack"]
reason = "four-phase register handshake: request into clk, acknowledge back into clk_reg"

[[crossing]]
scheme = "qualified"
from = ["u_port.access_write", "u_port.access_word", "u_port.access_wdata", "u_regs.read_hold"]
reason = "access fields and read data are held by the four-phase protocol and used only behind the synchronized request or acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the eight chains stitched after the first global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a chain passes from clk_reg flops to clk flops"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "register addresses are word aligned and the two low address bits are ignored"

[[allow]]
what = "unread_input"
names = ["upd_data[96]", "upd_data[97]", "upd_data[98]", "upd_data[99]", "upd_data[100]", "upd_data[101]", "upd_data[102]", "upd_data[103]", "upd_data[104]", "upd_data[105]", "upd_data[106]", "upd_data[107]", "upd_data[108]", "upd_data[109]", "upd_data[110]", "upd_data[111]"]
reason = "bits 15:0 of word 3 of an update are ignored, because every merge sets the count itself"

# records a cycle under full credit with slots standing in the list, which
# the plan derives from its cycle model
[[goal]]
figure = "bench_backlog_records_per_cycle"
min = 0.70

# port skew of the 1.5 tree, the worst of every corner and mode that the
# clocks check reports
[[goal]]
figure = "port_skew_ns"
max = 0.015
