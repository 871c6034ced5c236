set_thread_count $::env(THREADS)

# slow corner libraries, LVT first and macros last
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}

# cells barred by the platform
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# These flops have no scan twin, and the scan swap needs one for every flop.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}

# flops and latches stay LVT
set_dont_use {DFF*_R DFF*_SL DHL*_R DHL*_SL DLL*_R DLL*_SL}

# sources from the file list
set includes {}
set defines {}
set sources {}
set list [open $::env(RTL_LIST)]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[regexp {^\+incdir\+(.+)$} $line -> dir]} {
        lappend includes -include $dir
    } elseif {[regexp {^\+define\+(.+)$} $line -> define]} {
        lappend defines -define $define
    } else {
        lappend sources $line
    }
}
close $list
read_rtl -top $::env(BLOCK) {*}$includes {*}$defines $sources

# registers stay as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Each constant output gets its own tie cell, which the scan stitch
# removes to drive scan_out from a chain tail.
set_tie_cells -per_port

# instantiated clock gates and reset selects stay
set_dont_touch [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
set_dont_touch [get_cells -hierarchical *_select.u_cell]

set build $::env(BUILD_DIR)
file delete -force $build/1_synth_stages
synthesize -stages $build/1_synth_stages

report_results > $build/reports/synth_results.txt
report_checks -path_count 20 > $build/reports/synth_paths.txt
report_estimate -path_count 4 > $build/reports/synth_estimate.txt

write_netlist $build/1_synth.v

# Cells are counted in the written netlist. The timing reports also count
# the buffers that are left to placement, which the netlist does not hold.
write_cell_counts -netlist $build/1_synth.v -top $::env(BLOCK) $build/reports/synth_cells.txt
set counts [dict create cells 0 flops 0 clock_gates 0 slvt 0 macros 0]
set table [open $build/reports/synth_cells.txt]
foreach line [split [read $table] \n] {
    if {[scan $line "%d %f %s" count area name] != 3 || $name eq "cells"} continue
    dict incr counts cells $count
    if {[string match DFF* $name]} { dict incr counts flops $count }
    if {[string match ICG* $name]} { dict incr counts clock_gates $count }
    if {[string match *_SL $name]} { dict incr counts slvt $count }
    if {[string match fake* $name]} { dict incr counts macros $count }
}
close $table
set out [open $build/1_synth.cells w]
dict for {kind count} $counts {
    puts $out "$kind $count"
}
puts $out [format "slvt_pct %.1f" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
close $out
