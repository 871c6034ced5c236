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
    fail "unexpected columns in $file_name"
  }
  set rows {}
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != [llength $columns]} {
      fail "cannot parse a line of $file_name: $line"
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

proc fail {message} {
  puts "FAIL hold_buffers: $message"
  exit 1
}

# hold cells
# The flow's repair names each cell that it inserts for hold hold<N>, and
# the ECO stage names its own eco_hold<N>. No other step uses either name.
set hold_names {hold flow eco_hold eco}

proc hold_stage {name} {
  upvar #0 hold_names hold_names
  if {[regexp {^(.*\D)\d+$} $name -> prefix] && [dict exists $hold_names $prefix]} {
    return [dict get $hold_names $prefix]
  }
  return ""
}

# hold cells of a DEF, read as text, with their stages
proc def_hold_cells {file_name} {
  set channel [open $file_name]
  set declared ""
  set count 0
  set cells {}
  while {[gets $channel line] >= 0} {
    if {$declared eq ""} {
      regexp {^COMPONENTS\s+(\d+)\s*;} $line -> declared
      continue
    }
    if {[string match "END COMPONENTS*" $line]} break
    if {[regexp {^\s*-\s+(\S+)\s+\S+} $line -> name]} {
      incr count
      set stage [hold_stage $name]
      if {$stage ne ""} {
        dict set cells $name $stage
      }
    } elseif {![regexp {^\s*(\+.*)?;?\s*$} $line]} {
      close $channel
      fail "cannot parse a component line of $file_name: $line"
    }
  }
  close $channel
  if {$declared eq ""} {
    fail "no COMPONENTS section in $file_name"
  }
  if {$count != $declared} {
    fail "$file_name declares $declared components and holds $count"
  }
  return $cells
}

# names missing from a list, and extra in it
proc differences {found expected} {
  set in_found [dict create {*}[concat {*}[lmap name $found {list $name 1}]]]
  set in_expected [dict create {*}[concat {*}[lmap name $expected {list $name 1}]]]
  set missing [lmap name $expected {expr {[dict exists $in_found $name] ? [continue] : $name}}]
  set extra [lmap name $found {expr {[dict exists $in_expected $name] ? [continue] : $name}}]
  set parts {}
  foreach {label names} [list missing $missing extra $extra] {
    if {[llength $names]} {
      lappend parts "[llength $names] $label ([join [lrange $names 0 4] {, }][expr {[llength $names] > 5 ? ", ..." : ""}])"
    }
  }
  join $parts ", "
}

# cells that the ECO stage's report lists as added for hold items
proc eco_report_cells {file_name} {
  set channel [open $file_name]
  set lines [split [read $channel] \n]
  close $channel
  set table ""
  set tables {}
  set kind_of {}
  set cells {}
  foreach line $lines {
    set fields [split $line \t]
    if {$line eq ""} {
      set table ""
    } elseif {$table eq "" && [lindex $fields 0] in {line new_instance resized_instance}} {
      set table [lindex $fields 0]
      lappend tables $table
    } elseif {$table eq "line"} {
      if {[llength $fields] != 9} {
        fail "cannot parse a change line of $file_name: $line"
      }
      dict set kind_of [lindex $fields 0] [lindex $fields 1]
    } elseif {$table eq "new_instance"} {
      if {[llength $fields] != 6 || ![dict exists $kind_of [lindex $fields 5]]} {
        fail "cannot parse a new instance line of $file_name: $line"
      }
      if {[dict get $kind_of [lindex $fields 5]] eq "hold"} {
        lappend cells [lindex $fields 0]
      }
    }
  }
  if {"line" ni $tables || "new_instance" ni $tables} {
    fail "no change or new instance table in $file_name"
  }
  return $cells
}

set top [setting HOLD_TOP tern_cfl]
set def_file [setting HOLD_DEF ""]
set spef [setting HOLD_SPEF ""]
set sdc_files [setting HOLD_SDC {constraints/tern_cfl_func.sdc constraints/tern_cfl_shift.sdc}]
set corner [setting HOLD_CORNER FF]
set report_file [setting HOLD_REPORT hold_buffers.rpt]
set rows_file [setting HOLD_ROWS hold_buffers.tsv]
set gate_cells ICG*
set classes {
  a "scan link, one branch"
  b "scan link, across branches"
  c "macro input"
  d "input port"
  e "functional"
  untimed "no timed path"
}
set columns [list buffer stage mode class crossing endpoint startpoint launch_branch capture_branch \
  endpoints mixed slack_ps skew_ps nominal_skew_ps derate_ps uncertainty_ps crpr_ps \
  hold_time_ps data_ps buffers_ps]
set link_columns [list endpoint mode class crossing startpoint hold_buffers slack_ps skew_ps nominal_skew_ps]
set layout_columns {figure value}

# one timer per mode
# The port budgets of the constraints refuse a second input delay on a port
# that already has one with a reference pin, so two modes cannot share a
# timer. Each mode runs in a pass of its own, and the parent merges rows.
if {[info exists ::env(HOLD_PASS)]} {
  set mode $::env(HOLD_PASS)
  set links_file [file rootname $rows_file].links.tsv
  set layout_file [file rootname $rows_file].layout.tsv
  read_kit $corner
  read_design $def_file "" $top
  set ::clock_tree_built 1
  read_sdc $sdc_files
  read_spef $spef

  # A SPEF that ends early or names other nets leaves drivers without
  # parasitics, and the timer would then take them as ideal wires. Drivers
  # without loads (unused ports and macro outputs) have no wire to extract.
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found \d+ unannotated drivers\.\n(.*)Found (\d+) partially} $annotation -> names partial]} {
    error "hold_buffers: cannot read the parasitic annotation: [string range $annotation 0 200]"
  }
  set loaded {}
  foreach name [split [string trim $names] \n] {
    set name [string trim $name]
    if {[string first / $name] < 0} {
      set net [get_nets -quiet $name]
    } else {
      set pin [get_pins -quiet $name]
      if {![llength $pin]} {
        error "hold_buffers: no pin $name"
      }
      # an unconnected pin gives the net NULL
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "NULL"} continue
    }
    if {![llength $net]} {
      error "hold_buffers: no net found for the unannotated driver $name"
    }
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
        [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      lappend loaded $name
    }
  }
  if {[llength $loaded] || $partial} {
    error "hold_buffers: [llength $loaded] driven nets without parasitics and $partial partly without\
      in $spef, such as [lrange $loaded 0 2]"
  }

  # hold cells
  set buffers {}
  set stage_of {}
  foreach cell [get_cells -quiet [lmap prefix [dict keys $hold_names] {string cat $prefix *}]] {
    set name [get_full_name $cell]
    set stage [hold_stage $name]
    if {$stage eq ""} continue
    if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} {
      error "hold_buffers: $name is a [get_property $cell ref_name], not a buffer"
    }
    lappend buffers $name
    dict set stage_of $name $stage
  }

  # placed cells, area and utilization
  # Fill and decap cells are left out of every figure and tap cells out of
  # the count, so that the area and utilization read as the flow's area
  # reports.
  set block [ord::get_db_block]
  set microns_per_unit [expr {1.0 / [$block getDbUnitsPerMicron]}]
  set placed 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "CORE_SPACER"} continue
    if {$type ne "CORE_WELLTAP"} {
      incr placed
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] * $microns_per_unit * $microns_per_unit}]
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] * $microns_per_unit * $microns_per_unit}]
  set channel [open $layout_file w]
  puts $channel "figure\tvalue"
  puts $channel "placed_cells\t$placed"
  puts $channel "cell_area_um2\t[format %.1f $area]"
  puts $channel "utilization_pct\t[format %.1f [expr {100.0 * $area / $core_area}]]"
  close $channel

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
    upvar #0 ps_per_unit ps_per_unit
    set points [get_property $path_end points]
    set start_pin [get_property [lindex $points 0] pin]
    set capture [expr {[$path_end target_clk_delay] * 1e12}]
    set hold_time [expr {[$path_end margin] * 1e12}]
    set required [expr {[$path_end data_required_time] * 1e12}]
    set added 0.0
    set previous [get_property [lindex $points 0] arrival]
    foreach point $points {
      set time [get_property $point arrival]
      if {[hold_stage [file dirname [get_full_name [get_property $point pin]]]] ne ""} {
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
      if {[hold_stage [get_full_name $cell]] ne ""} {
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
  # Only a buffer that reaches a pin where no check ends needs a search
  # through it. A buffer whose ends are all checks but untimed is left
  # untimed, because a search that finds nothing costs about 0.2 s, and in
  # shift mode several thousand buffers lie before unclocked registers.
  set check_pins {}
  foreach pin [sta::endpoints] {
    dict set check_pins [get_full_name $pin] 1
  }
  foreach buffer $buffers {
    if {[llength [lmap endpoint [dict get $reach $buffer] {expr {[dict exists $figures $endpoint] ? 1 : [continue]}}]]} continue
    if {![llength [lmap endpoint [dict get $reach $buffer] {expr {[dict exists $check_pins $endpoint] ? [continue] : 1}}]]} continue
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
    set row [dict create buffer $buffer stage [dict get $stage_of $buffer] mode $mode endpoints [llength $timed]]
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
  exit 0
}

# inputs
if {$def_file eq "" || $spef eq ""} {
  fail "give the layout as HOLD_DEF and its parasitics as HOLD_SPEF"
}
foreach path [concat $def_file $spef $sdc_files] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}
set modes {}
foreach sdc $sdc_files {
  regsub {^.*_} [file rootname [file tail $sdc]] {} mode
  if {[dict exists $modes $mode]} {
    fail "two constraint files of mode $mode"
  }
  dict set modes $mode $sdc
}

# hold cells of the layout
set layout_cells [def_hold_cells $def_file]
set flow_cells [lsort [lmap {name stage} $layout_cells {expr {$stage eq "flow" ? $name : [continue]}}]]
set eco_cells [lsort [lmap {name stage} $layout_cells {expr {$stage eq "eco" ? $name : [continue]}}]]
set checks {}

# The flow's last hold repair runs on global routes, and no later step of
# the flow adds or removes a hold cell, so the layout must hold exactly the
# flow's hold cells of that stage.
set repaired_def [setting HOLD_REPAIRED_DEF ""]
if {$repaired_def ne ""} {
  if {![file readable $repaired_def]} {
    fail "cannot read $repaired_def"
  }
  set repaired [lsort [dict keys [def_hold_cells $repaired_def]]]
  if {$flow_cells ne $repaired} {
    fail "the layout holds [llength $flow_cells] of the flow's hold cells and $repaired_def\
      [llength $repaired]: [differences $flow_cells $repaired]"
  }
  lappend checks "flow cells as in [file tail $repaired_def] ([llength $repaired])"
}

set eco_report [setting HOLD_ECO_REPORT ""]
if {$eco_report ne ""} {
  if {![file readable $eco_report]} {
    fail "cannot read $eco_report"
  }
  set listed [lsort [eco_report_cells $eco_report]]
  if {$eco_cells ne $listed} {
    fail "the layout holds [llength $eco_cells] ECO hold cells and $eco_report lists\
      [llength $listed]: [differences $eco_cells $listed]"
  }
  lappend checks "ECO cells as in [file tail $eco_report] ([llength $listed])"
} elseif {[llength $eco_cells]} {
  fail "the layout holds [llength $eco_cells] ECO hold cells, and no ECO report (HOLD_ECO_REPORT) lists them"
}

# inserted counts in the logs
# A repair that is taken back leaves its count in the log, so the logs can
# exceed the layout, but never fall short of it.
set log_dir [file join [file dirname $def_file] logs]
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
if {[llength $logs] && $logged_total < [llength $flow_cells]} {
  fail "the layout holds [llength $flow_cells] of the flow's hold cells, but the logs report $logged_total inserted"
}

# passes
set pass_limit [setting HOLD_PASS_LIMIT 600]
set rows {}
set links {}
set rows_of {}
set layout_figures {}
set times {}
dict for {mode sdc} $modes {
  set ::env(HOLD_PASS) $mode
  set ::env(HOLD_SDC) $sdc
  set ::env(HOLD_ROWS) [file rootname $rows_file].$mode.tsv
  set mode_root [file rootname $::env(HOLD_ROWS)]
  file delete $::env(HOLD_ROWS) $mode_root.links.tsv $mode_root.layout.tsv $mode_root.log
  set start [clock seconds]
  set failed [catch {exec timeout -k 30 $pass_limit [setting HOLD_TOOL openroad] -no_init -exit [info script] \
    >& $mode_root.log} message options]
  set log_text ""
  if {[file readable $mode_root.log]} {
    set channel [open $mode_root.log]
    set log_text [read $channel]
    close $channel
  }
  puts -nonewline $log_text
  if {$failed} {
    set code [dict get $options -errorcode]
    if {[lindex $code 0] eq "CHILDSTATUS" && [lindex $code 2] == 124} {
      fail "the $mode pass timed out after $pass_limit s"
    }
    set errors [regexp -all -inline -line {^(?:Error|\[ERROR).*$} $log_text]
    fail "the $mode pass failed: [expr {[llength $errors] ? [lindex $errors end] : $message}]"
  }
  lappend times "$mode [expr {[clock seconds] - $start}] s"

  # Each pass must class every hold cell of the layout once.
  set mode_rows [read_rows $::env(HOLD_ROWS) $columns]
  set names [lsort [lmap row $mode_rows {dict get $row buffer}]]
  if {$names ne [lsort [dict keys $layout_cells]]} {
    fail "the $mode pass classed [llength $names] hold cells and the layout holds\
      [dict size $layout_cells]: [differences $names [dict keys $layout_cells]]"
  }
  foreach row $mode_rows {
    if {[dict get $row stage] ne [dict get $layout_cells [dict get $row buffer]]} {
      fail "the $mode pass gives [dict get $row buffer] to stage [dict get $row stage]"
    }
  }
  dict set rows_of $mode $mode_rows
  lappend rows {*}$mode_rows
  lappend links {*}[read_rows $mode_root.links.tsv $link_columns]
  set figures {}
  foreach row [read_rows $mode_root.layout.tsv $layout_columns] {
    dict set figures [dict get $row figure] [dict get $row value]
  }
  if {[dict size $layout_figures] && $figures ne $layout_figures} {
    fail "the $mode pass reads other layout figures: $figures"
  }
  set layout_figures $figures
}
unset ::env(HOLD_PASS)
set ::env(HOLD_SDC) $sdc_files

# merge the modes
# With test_mode at 1 the timer passes no rising edge through the clock
# gates, so gated registers are unclocked in shift mode and their rows come
# from the functional mode, whose clock edges are the same.
set rows [tightest_rows $rows buffer]
set links [tightest_rows $links endpoint]
if {[llength $rows] != [dict size $layout_cells]} {
  fail "[llength $rows] hold cells after the merge, [dict size $layout_cells] in the layout"
}

set report [open $report_file w]
puts $report "design $top"
puts $report "layout $def_file"
puts $report "parasitics $spef"
puts $report "corner $corner"
puts $report "constraints $sdc_files"
puts $report "unit ps"
puts $report "hold cells [llength $rows], flow [llength $flow_cells], ECO [llength $eco_cells]"
puts $report "placed cells [dict get $layout_figures placed_cells] (fill, decap and tap cells left out)"
puts $report "cell area [dict get $layout_figures cell_area_um2] um2, utilization\
  [dict get $layout_figures utilization_pct]% (fill and decap left out)"
if {[llength $logs]} {
  puts $report "logged [join $logged {, }], total $logged_total"
}
foreach check $checks {
  puts $report "checked $check"
}
puts $report "passes [join $times {, }]"

# counts by class in each mode
set line "%-30s[string repeat { %8s} [expr {[dict size $modes] + 1}]]"
puts $report ""
puts $report [format $line class {*}[dict keys $modes] merged]
foreach {class label} $classes {
  puts $report [format $line "$class $label" {*}[lmap mode [dict keys $modes] {
    llength [select [dict get $rows_of $mode] class $class]
  }] [llength [select $rows class $class]]]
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

puts "summary: hold cells [llength $rows] (flow [llength $flow_cells], ECO [llength $eco_cells]) of\
  [dict get $layout_figures placed_cells] placed cells, [join [lmap {class label} $classes {
    format "%s %d" $class [llength [select $rows class $class]]
  }] {, }]"
