source [file join [file dirname [info script]] design_inputs.tcl]

set top [setting CLOCK_TOP tern_cfl]
set def_file [setting CLOCK_DEF ""]
set netlist [setting CLOCK_NETLIST ""]
set spef [setting CLOCK_SPEF ""]
set sdc_file [setting CLOCK_SDC constraints/tern_cfl_func.sdc]
set report_file [setting CLOCK_REPORT clock_arrivals.rpt]
set ideal [setting CLOCK_IDEAL 0]

foreach path [concat $def_file $netlist $spef $sdc_file] {
  if {![file readable $path]} {
    error "clock_arrivals: cannot read $path"
  }
}
if {($def_file eq "") == ($netlist eq "")} {
  error "clock_arrivals: give exactly one of CLOCK_DEF and CLOCK_NETLIST"
}
if {$netlist ne "" && $spef eq "" && !$ideal} {
  error "clock_arrivals: a netlist needs CLOCK_SPEF"
}

# liberty at SS and the design
read_kit SS
read_design $def_file $netlist $top
set source [expr {$def_file ne "" ? "def $def_file" : "netlist $netlist"}]

# constraints
set ::clock_tree_built [expr {!$ideal}]
read_sdc $sdc_file

# parasitics
# A DEF gets the placement estimate, also when it is routed, so a routed
# layout is better read as the netlist and SPEF of its extraction.
if {$ideal} {
  set parasitics "none, ideal clocks"
} elseif {$spef ne ""} {
  read_spef $spef
  set parasitics "spef $spef"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# arrivals
with_output_to_variable units {report_units}
if {![regexp {time\s+1(\S+)} $units -> time_unit]} {
  error "clock_arrivals: no time unit in: $units"
}

# Sinks are the clock pins of registers and macros. A clock gate is not a
# register, so its own clock pin is left out and its flops are counted. Each
# macro pin is named, because the timer counts only one of the two clock
# pins of the next-pointer macro as a register's.
set candidates [all_registers -clock_pins]
foreach macro $macro_cells {
  foreach cell [get_cells -quiet -filter "ref_name == $macro" *] {
    lappend candidates {*}[get_pins -of_objects $cell -filter "direction == input && is_clock"]
  }
}
set latch_pins {}
foreach pin [all_registers -level_sensitive -clock_pins] {
  dict set latch_pins [get_full_name $pin] 1
}

# early and late arrival of each clock's rising edge
set lines {}
foreach pin [lsort -unique $candidates] {
  set name [get_full_name $pin]
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$master in $macro_cells} {
    set kind macro
  } elseif {[dict exists $latch_pins $name]} {
    set kind latch
  } else {
    set kind flop
  }
  with_output_to_variable arrivals [list report_arrival -digits 3 $pin]
  set found 0
  foreach {-> clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $arrivals] {
    dict lappend lines $clock "sink $kind $master $early $late $name"
    set found 1
  }
  if {!$found} {
    error "clock_arrivals: no rising clock arrival at $name"
  }
}

set report [open $report_file w]
puts $report "design $top"
puts $report "source $source"
puts $report "parasitics $parasitics"
puts $report "corner SS"
puts $report "unit $time_unit"
foreach clock_name {clk clk_reg} {
  set clock [get_clocks $clock_name]
  if {![llength $clock] || ![dict exists $lines $clock_name]} {
    error "clock_arrivals: no sinks of clock $clock_name"
  }
  puts $report "clock $clock_name period [get_property $clock period] propagated [get_property $clock is_propagated]"
  puts $report [join [lsort -index 5 [dict get $lines $clock_name]] \n]
  puts $report "end $clock_name sinks [llength [dict get $lines $clock_name]]"
}
close $report
