source [file join [file dirname [info script]] design_inputs.tcl]

proc median {rows column} {
  set values [lsort -real [lmap row $rows {
    set value [dict get $row $column]
    expr {$value eq "-" ? [continue] : $value}
  }]]
  set count [llength $values]
  if {!$count} {
    return "-"
  }
  set middle [expr {$count / 2}]
  if {$count % 2} {
    return [format %.1f [lindex $values $middle]]
  }
  format %.1f [expr {([lindex $values $middle-1] + [lindex $values $middle]) / 2.0}]
}

proc write_rows {file_name columns rows} {
  set channel [open $file_name w]
  puts $channel [join $columns \t]
  foreach row $rows {
    puts $channel [join [lmap column $columns {dict get $row $column}] \t]
  }
  close $channel
}

proc read_rows {file_name columns} {
  set channel [open $file_name]
  gets $channel header
  if {[split $header \t] ne $columns} {
    error "hold_buffers: unexpected columns in $file_name"
  }
  set rows {}
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != [llength $columns]} {
      error "hold_buffers: cannot parse a line of $file_name: $line"
    }
    set row {}
    foreach column $columns field $fields {
      dict set row $column $field
    }
    lappend rows $row
  }
  close $channel
  return $rows
}

# Of the rows sharing a key, the one of least slack is kept.
proc tightest_rows {rows key} {
  set chosen {}
  foreach row $rows {
    set name [dict get $row $key]
    set slack [dict get $row slack_ps]
    if {[dict exists $chosen $name]} {
      set other [dict get $chosen $name slack_ps]
      if {$slack eq "-" || ($other ne "-" && $other <= $slack)} continue
    }
    dict set chosen $name $row
  }
  dict values $chosen
}

proc select {rows column value} {
  lmap row $rows {expr {[dict get $row $column] eq $value ? $row : [continue]}}
}

set top [setting HOLD_TOP tern_cfl]
set def_file [setting HOLD_DEF ""]
set netlist [setting HOLD_NETLIST ""]
set spef [setting HOLD_SPEF ""]
set sdc_files [setting HOLD_SDC {constraints/tern_cfl_func.sdc constraints/tern_cfl_shift.sdc}]
set corner [setting HOLD_CORNER FF]
set prefix [setting HOLD_PREFIX hold]
set report_file [setting HOLD_REPORT hold_buffers.rpt]
set rows_file [setting HOLD_ROWS hold_buffers.tsv]
set links_file [file rootname $rows_file].links.tsv
set gate_cells ICG*
set classes {
  a "scan link, one branch"
  b "scan link, across branches"
  c "macro input"
  d "input port"
  e "functional"
  untimed "no timed path"
}
set columns [list buffer mode class crossing endpoint startpoint launch_branch capture_branch \
  endpoints mixed slack_ps skew_ps nominal_skew_ps derate_ps uncertainty_ps crpr_ps \
  hold_time_ps data_ps buffers_ps]
set link_columns [list endpoint mode class crossing startpoint hold_buffers slack_ps skew_ps nominal_skew_ps]

foreach path [concat $def_file $netlist $spef $sdc_files] {
  if {![file readable $path]} {
    error "hold_buffers: cannot read $path"
  }
}
if {($def_file eq "") == ($netlist eq "")} {
  error "hold_buffers: give exactly one of HOLD_DEF and HOLD_NETLIST"
}
if {$spef eq ""} {
  error "hold_buffers: give the layout's SPEF as HOLD_SPEF"
}
set layout [expr {$def_file ne "" ? $def_file : $netlist}]

# one timer per mode
# The port budgets of the constraints refuse a second input delay on a port
# that already has one with a reference pin, so two modes cannot share a
# timer. Each mode runs in a child of its own, and the parent merges rows.
if {[llength $sdc_files] > 1} {
  set rows {}
  set links {}
  foreach sdc $sdc_files {
    set mode_name [file rootname [file tail $sdc]]
    set ::env(HOLD_SDC) $sdc
    set ::env(HOLD_ROWS) [file rootname $rows_file].$mode_name.tsv
    set ::env(HOLD_REPORT) [file rootname $report_file].$mode_name.rpt
    exec [setting HOLD_TOOL openroad] -no_init -exit [info script] >@ stdout 2>@ stderr
    lappend rows {*}[read_rows $::env(HOLD_ROWS) $columns]
    lappend links {*}[read_rows [file rootname $::env(HOLD_ROWS)].links.tsv $link_columns]
  }
  set ::env(HOLD_SDC) $sdc_files
} else {
  read_kit $corner
  read_design $def_file $netlist $top
  set ::clock_tree_built 1
  read_sdc $sdc_files
  read_spef $spef
  regsub {^.*_} [file rootname [file tail $sdc_files]] {} mode

  # hold buffers
  # The repair names each buffer it inserts for hold after its prefix and a
  # number, and no other step of the flow uses that prefix.
  set buffers {}
  foreach cell [get_cells $prefix*] {
    set name [get_full_name $cell]
    if {![regexp "^$prefix\\d+\$" $name]} continue
    if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} {
      error "hold_buffers: $name is a [get_property $cell ref_name], not a buffer"
    }
    lappend buffers $name
  }

  set is_buffer {}
  proc passes_through {cell} {
    upvar #0 is_buffer known
    set type [get_property $cell ref_name]
    if {![dict exists $known $type]} {
      set lib_cell [get_lib_cells -of_objects $cell]
      dict set known $type [expr {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]}]
    }
    dict get $known $type
  }

  proc output_pin {cell} {
    get_pins -of_objects $cell -filter "direction == output"
  }

  proc register_clock_pin {cell} {
    lindex [get_pins -quiet -of_objects $cell -filter "direction == input && is_clock"] 0
  }

  # clock branches
  # A register's branch is the clock gate nearest to it on its clock path,
  # or its clock port where no gate lies between. Ungated registers of one
  # clock thus share one branch.
  set branch_of_net {}
  proc clock_branch {cell} {
    upvar #0 branch_of_net known gate_cells gate_cells
    set net [get_nets -quiet -of_objects [register_clock_pin $cell]]
    set visited {}
    while {[llength $net]} {
      set net_name [get_full_name $net]
      if {[dict exists $known $net_name]} {
        set branch [dict get $known $net_name]
        break
      }
      lappend visited $net_name
      set port [get_ports -quiet -of_objects $net]
      if {[llength $port]} {
        set branch "port [get_full_name [lindex $port 0]]"
        break
      }
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {![llength $driver]} {
        set branch "undriven $net_name"
        break
      }
      set driver_cell [get_cells -of_objects [lindex $driver 0]]
      if {[string match $gate_cells [get_property $driver_cell ref_name]]} {
        set branch "gate [get_full_name $driver_cell]"
        break
      }
      set input [get_pins -quiet -of_objects $driver_cell -filter "direction == input"]
      if {[llength $input] != 1} {
        set branch "cell [get_full_name $driver_cell]"
        break
      }
      set net [get_nets -quiet -of_objects $input]
    }
    foreach net_name $visited {
      dict set known $net_name $branch
    }
    return $branch
  }

  # class of a link between two registers, from their branches
  proc link_class {start_cell end_cell} {
    set launch [clock_branch $start_cell]
    set capture [clock_branch $end_cell]
    if {$launch eq $capture} {
      set crossing [expr {[string match port* $launch] ? "ungated" : "same gate"}]
      return [list a $crossing $launch $capture]
    }
    set launch_clocks [lmap clock [get_property [register_clock_pin $start_cell] clocks] {get_name $clock}]
    set capture_clocks [lmap clock [get_property [register_clock_pin $end_cell] clocks] {get_name $clock}]
    if {[lsort $launch_clocks] ne [lsort $capture_clocks]} {
      set crossing "[join $launch_clocks /] to [join $capture_clocks /]"
    } elseif {[string match port* $launch]} {
      set crossing "ungated to gated"
    } elseif {[string match port* $capture]} {
      set crossing "gated to ungated"
    } else {
      set crossing "gate to gate"
    }
    list b $crossing $launch $capture
  }

  # earliest rising arrival at a clock pin, as the launch of a hold path sees it
  proc launch_arrival {clock_pin} {
    with_output_to_variable arrivals [list report_arrival -digits 3 $clock_pin]
    set early [lmap {-> time} [regexp -all -inline {\(\S+ \^\) r ([-0-9.]+):} $arrivals] {set time}]
    if {![llength $early]} {
      error "hold_buffers: no rising clock arrival at [get_full_name $clock_pin]"
    }
    tcl::mathfunc::min {*}$early
  }

  # endpoints of each buffer
  # A buffer serves the endpoints that its output reaches through buffers
  # and inverters alone, so every path into them runs through it. Where
  # other logic lies between, the timer's path through it is taken instead.
  proc buffer_endpoints {pin} {
    set ends {}
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
      return {}
    }
    foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
      lappend ends $port
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[passes_through $cell]} {
        lappend ends {*}[buffer_endpoints [output_pin $cell]]
      } else {
        lappend ends $load
      }
    }
    return $ends
  }

  # hold paths
  # Path ends give seconds, and points and reports the user's time unit.
  # Every figure is read off a path end before any arrival is reported,
  # because a report can free the path ends that the timer handed out.
  set ps_per_unit [expr {[sta::unit_scale time] * 1e12}]
  proc path_figures {path_end} {
    upvar #0 ps_per_unit ps_per_unit prefix prefix
    set points [get_property $path_end points]
    set start_pin [get_property [lindex $points 0] pin]
    set capture [expr {[$path_end target_clk_delay] * 1e12}]
    set hold_time [expr {[$path_end margin] * 1e12}]
    set required [expr {[$path_end data_required_time] * 1e12}]
    set added 0.0
    set previous [get_property [lindex $points 0] arrival]
    foreach point $points {
      set time [get_property $point arrival]
      if {[regexp "^$prefix\\d+/" [get_full_name [get_property $point pin]]]} {
        set added [expr {$added + ($time - $previous) * $ps_per_unit}]
      }
      set previous $time
    }
    dict create first [get_full_name $start_pin] start_pin $start_pin \
      start_port [get_property $start_pin is_port] \
      start_time [expr {[get_property [lindex $points 0] arrival] * $ps_per_unit}] \
      capture $capture slack [expr {[$path_end slack] * 1e12}] hold_time $hold_time \
      margin [expr {$required - $capture - $hold_time}] \
      arrival [expr {[$path_end data_arrival_time] * 1e12}] added $added
  }

  # The launch of a port path is its input delay, else the launch clock.
  proc add_launch {figures} {
    upvar #0 ps_per_unit ps_per_unit
    if {[dict get $figures start_port]} {
      set launch [dict get $figures start_time]
    } else {
      set clock_pin [register_clock_pin [get_cells -of_objects [dict get $figures start_pin]]]
      set launch [expr {[launch_arrival $clock_pin] * $ps_per_unit}]
    }
    dict set figures launch $launch
    dict set figures data [expr {[dict get $figures arrival] - $launch - [dict get $figures added]}]
    return $figures
  }

  proc worst_paths {to} {
    upvar #0 object_of object_of
    set found {}
    foreach path_end [find_timing_paths -path_delay min -to $to -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 1e30] {
      set endpoint [get_property $path_end endpoint]
      dict set object_of [get_full_name $endpoint] $endpoint
      dict set found [get_full_name $endpoint] [path_figures $path_end]
    }
    dict map {endpoint figures} $found {add_launch $figures}
  }

  set reach {}
  set object_of {}
  foreach buffer $buffers {
    set names {}
    foreach end [buffer_endpoints [get_pins $buffer/Y]] {
      dict set object_of [get_full_name $end] $end
      lappend names [get_full_name $end]
    }
    dict set reach $buffer [lsort -unique $names]
  }

  # scan links
  # Every scan input is traced back through buffers to what drives it, so
  # that links without hold buffers are counted and timed too.
  set scan_inputs [get_pins -quiet */SI]
  set source_of {}
  foreach pin $scan_inputs {
    set count 0
    set net [get_nets -quiet -of_objects $pin]
    while {1} {
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {![llength $driver]} {
        set source "port [get_full_name [lindex [get_ports -quiet -of_objects $net] 0]]"
        break
      }
      set cell [get_cells -of_objects [lindex $driver 0]]
      if {![passes_through $cell]} {
        set source $cell
        break
      }
      if {[regexp "^$prefix\\d+\$" [get_full_name $cell]]} {
        incr count
      }
      set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
    dict set source_of [get_full_name $pin] [list $source $count]
    dict set object_of [get_full_name $pin] $pin
  }

  set targets [dict values $object_of]
  set figures [worst_paths $targets]

  # buffers ahead of other logic
  foreach buffer $buffers {
    if {[llength [lmap endpoint [dict get $reach $buffer] {expr {[dict exists $figures $endpoint] ? 1 : [continue]}}]]} continue
    set path_end [find_timing_paths -path_delay min -through [get_pins $buffer/Y] -slack_max 1e30]
    if {![llength $path_end]} continue
    set endpoint [get_full_name [get_property $path_end endpoint]]
    dict set object_of $endpoint [get_property $path_end endpoint]
    dict set figures $endpoint [add_launch [path_figures $path_end]]
    dict set reach $buffer [list $endpoint]
    lappend targets [dict get $object_of $endpoint]
  }

  # With reconvergence pessimism removal off, the required time holds the
  # whole uncertainty, and the credit is the difference.
  sta::set_crpr_enabled 0
  set pessimistic [worst_paths $targets]
  sta::set_crpr_enabled 1

  # the same endpoints with the derates lifted
  unset_timing_derate
  set nominal [worst_paths $targets]

  # classes
  # A path from a port is an input port path, whatever it ends on. A path
  # into a scan input, or into a latch that drives one (the lockup latch),
  # is a scan link, and its class goes by the clock branches of its two
  # ends. Other paths into a macro pin are macro inputs.
  set lockup_latches {}
  foreach cell [all_registers -level_sensitive -cells] {
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects [output_pin $cell]] -filter "direction == input"] {
      if {[get_property $load lib_pin_name] eq "SI"} {
        dict set lockup_latches [get_full_name $cell] 1
      }
    }
  }

  proc classify {endpoint figures} {
    upvar #0 macro_cells macro_cells lockup_latches lockup_latches object_of object_of
    if {[dict get $figures start_port]} {
      return [list d "from [regsub {\[\d+\]$} [dict get $figures first] {}]" - -]
    }
    set end_pin [dict get $object_of $endpoint]
    if {[get_property $end_pin is_port]} {
      return [list e "to output port" - -]
    }
    set end_cell [get_cells -of_objects $end_pin]
    set start_cell [get_cells -of_objects [dict get $figures start_pin]]
    if {[get_property $end_pin lib_pin_name] eq "SI" || [dict exists $lockup_latches [get_full_name $end_cell]]} {
      return [link_class $start_cell $end_cell]
    }
    if {[get_property $end_cell ref_name] in $macro_cells} {
      return [list c "into [get_property $end_cell ref_name]" - -]
    }
    if {[get_property $start_cell ref_name] in $macro_cells} {
      return [list e "from [get_property $start_cell ref_name]" - -]
    }
    list e "register to register" - -
  }

  proc timing_columns {endpoint} {
    upvar #0 figures figures pessimistic pessimistic nominal nominal
    set found [dict get $figures $endpoint]
    set uncertainty [dict get $pessimistic $endpoint margin]
    set crpr [expr {$uncertainty - [dict get $found margin]}]
    set skew [expr {[dict get $found capture] - $crpr - [dict get $found launch]}]
    set plain [dict get $nominal $endpoint]
    dict create slack_ps [format %.2f [dict get $found slack]] skew_ps [format %.2f $skew] \
      nominal_skew_ps [format %.2f [expr {[dict get $plain capture] - [dict get $plain launch]}]] \
      derate_ps [format %.2f [expr {[dict get $plain slack] - [dict get $found slack]}]] \
      uncertainty_ps [format %.2f $uncertainty] crpr_ps [format %.2f $crpr] \
      hold_time_ps [format %.2f [dict get $found hold_time]] \
      data_ps [format %.2f [dict get $found data]] buffers_ps [format %.2f [dict get $found added]]
  }

  # one row per buffer, from its tightest endpoint
  set rows {}
  foreach buffer $buffers {
    set ends [dict get $reach $buffer]
    set timed [lmap endpoint $ends {expr {[dict exists $figures $endpoint] ? $endpoint : [continue]}}]
    set row [dict create buffer $buffer mode $mode endpoints [llength $timed]]
    if {![llength $timed]} {
      dict set row class untimed
      dict set row endpoint [join $ends ,]
      foreach column $columns {
        if {![dict exists $row $column]} {
          dict set row $column -
        }
      }
      lappend rows $row
      continue
    }
    set tightest [lindex [lsort -real -index 1 [lmap endpoint $timed {list $endpoint [dict get $figures $endpoint slack]}]] 0 0]
    set kinds [lsort -unique [lmap endpoint $timed {lindex [classify $endpoint [dict get $figures $endpoint]] 0}]]
    lassign [classify $tightest [dict get $figures $tightest]] class crossing launch capture
    lappend rows [dict merge $row [dict create class $class crossing $crossing endpoint $tightest \
      startpoint [dict get $figures $tightest first] launch_branch $launch capture_branch $capture \
      mixed [expr {[llength $kinds] > 1}]] [timing_columns $tightest]]
  }
  write_rows $rows_file $columns $rows

  # one row per scan link
  set links {}
  dict for {endpoint source} $source_of {
    lassign $source start count
    set row [dict create endpoint $endpoint mode $mode hold_buffers $count]
    if {[string match port* $start]} {
      dict set row class d
      dict set row crossing "from [regsub {\[\d+\]$} [lindex $start 1] {}]"
      dict set row startpoint [lindex $start 1]
    } else {
      lassign [link_class $start [get_cells -of_objects [dict get $object_of $endpoint]]] class crossing
      dict set row class $class
      dict set row crossing $crossing
      dict set row startpoint [get_full_name $start]
    }
    if {[dict exists $figures $endpoint]} {
      set timing [timing_columns $endpoint]
      foreach column {slack_ps skew_ps nominal_skew_ps} {
        dict set row $column [dict get $timing $column]
      }
    } else {
      foreach column {slack_ps skew_ps nominal_skew_ps} {
        dict set row $column -
      }
    }
    lappend links $row
  }
  write_rows $links_file $link_columns $links
}

# merge the modes
# With test_mode at 1 the timer passes no rising edge through the clock
# gates, so gated registers are unclocked in shift mode and their rows come
# from the functional mode, whose clock edges are the same.
set rows [tightest_rows $rows buffer]
set links [tightest_rows $links endpoint]

# inserted counts in the logs
set log_dir [file join [file dirname $layout] logs]
set logs [setting HOLD_LOGS [lmap log {cts.log route.log} {
  expr {[file readable $log_dir/$log] ? "$log_dir/$log" : [continue]}
}]]
set logged {}
foreach log $logs {
  set channel [open $log]
  set count 0
  foreach {-> inserted} [regexp -all -inline {Inserted (\d+) hold buffers} [read $channel]] {
    incr count $inserted
  }
  close $channel
  lappend logged "[file tail $log] $count"
}
set logged_total [tcl::mathop::+ 0 {*}[lmap entry $logged {lindex $entry 1}]]

set report [open $report_file w]
puts $report "design $top"
puts $report "layout $layout"
puts $report "parasitics $spef"
puts $report "corner $corner"
puts $report "constraints [setting HOLD_SDC {}]"
puts $report "unit ps"
puts $report "hold buffers [llength $rows]"
if {[llength $logs]} {
  puts $report "logged [join $logged {, }], total $logged_total"
}

# table by class
# Figures are medians over the class, each buffer taken at its tightest
# endpoint in the mode of least slack. The skew is the capture clock less
# the launch clock as the check sees them (derated, with the reconvergence
# credit) and the nominal skew the same without derates. The derate is the
# slack that lifting every derate gives back. The data delay runs from the
# launch clock to the endpoint, without the hold buffers' wire and cells.
set figure_columns {skew_ps nominal_skew_ps derate_ps uncertainty_ps crpr_ps hold_time_ps data_ps buffers_ps slack_ps}
set line "%-30s %7s %9s [string repeat { %8s} [llength $figure_columns]]"
puts $report ""
puts $report [format $line class buffers endpoints skew nom_skew derate uncert crpr hold data buffers slack]
foreach {class label} $classes {
  set members [select $rows class $class]
  set endpoints [llength [lsort -unique [lmap row $members {dict get $row endpoint}]]]
  puts $report [format $line "$class $label" [llength $members] $endpoints \
    {*}[lmap column $figure_columns {median $members $column}]]
}

# crossings within each class
set line "%-6s %-30s %7s %8s %8s %8s %8s"
puts $report ""
puts $report [format $line class crossing buffers skew nom_skew data slack]
set crossings {}
foreach row $rows {
  dict lappend crossings [list [dict get $row class] [dict get $row crossing]] $row
}
foreach key [lsort [dict keys $crossings]] {
  set members [dict get $crossings $key]
  puts $report [format $line {*}$key [llength $members] [median $members skew_ps] \
    [median $members nominal_skew_ps] [median $members data_ps] [median $members slack_ps]]
}

set shared [llength [lmap row $rows {expr {[dict get $row endpoints] ni {- 0 1} ? $row : [continue]}}]]
set mixed [llength [select $rows mixed 1]]
puts $report ""
puts $report "buffers serving several endpoints $shared, of several classes $mixed"

# every scan link, with and without buffers
set line "%-6s %-30s %7s %9s %8s %8s %8s %8s"
puts $report ""
puts $report [format $line class "scan links" links buffered buffers nom_skew slack_buf slack_bare]
set kinds {}
foreach row $links {
  dict lappend kinds [list [dict get $row class] [dict get $row crossing]] $row
}
foreach key [lsort [dict keys $kinds]] {
  set members [dict get $kinds $key]
  set buffered [lmap row $members {expr {[dict get $row hold_buffers] > 0 ? $row : [continue]}}]
  set bare [lmap row $members {expr {[dict get $row hold_buffers] == 0 ? $row : [continue]}}]
  set count [tcl::mathop::+ 0 {*}[lmap row $members {dict get $row hold_buffers}]]
  puts $report [format $line {*}$key [llength $members] [llength $buffered] $count \
    [median $members nominal_skew_ps] [median $buffered slack_ps] [median $bare slack_ps]]
}
close $report

if {[llength $logs] && $logged_total != [llength $rows]} {
  error "hold_buffers: [llength $rows] buffers named $prefix*, but the logs report $logged_total inserted"
}
