# neighbouring blocks
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The memories have a typical view only, so their delays take 10% each way.
foreach macro {fakeram7_256x256 fakeregfile_128x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

source /opt/signoff/sdc.tcl

# The register port crosses between the clocks in both directions. The
# request and the acknowledge each enter a synchronizer and are bounded to
# one clk period, so that the handshake takes a known number of cycles. The
# request's bound starts at its flop, because the port reset also reaches
# the synchronizer and is timed with its pin.
set request_flop [get_cells -regexp {u_port\.request(\$.*)?}]
set request_sync_in [get_pins u_regs.u_request_sync.capture*/D]
set ack_sync_in [get_pins u_port.u_ack_sync.capture*/D]
set_max_delay -ignore_clock_latency 969.7 -from $request_flop -to $request_sync_in
set_false_path -hold -from $request_flop -to $request_sync_in
set_max_delay -ignore_clock_latency 969.7 -from [get_clocks clk] -to $ack_sync_in
set_false_path -hold -from [get_clocks clk] -to $ack_sync_in

# Access fields and read data are qualified by that handshake. The fields
# settle one clk_reg period before the request leaves, and the read data is
# taken two clk_reg edges after the acknowledge arrives, so both are bounded
# to one clk_reg period and have no hold check.
set access_fields [get_cells u_port.access_*]
set read_hold [get_cells u_regs.read_hold*]
set_max_delay -ignore_clock_latency 5000 -from $access_fields -to [get_clocks clk]
set_false_path -hold -from $access_fields -to [get_clocks clk]
set_max_delay -ignore_clock_latency 5000 -from $read_hold -to [get_clocks clk_reg]
set_false_path -hold -from $read_hold -to [get_clocks clk_reg]
