source [file join [file dirname [info script]] design_inputs.tcl]

proc fail {message} {
  puts "FAIL hold_buffers: $message"
  exit 1
}

# The flow's hold repairs name each cell that they insert hold<N>, and the
# ECO stage names its own eco_hold<N>. No other step uses either name.
proc hold_stage {name} {
  if {![regexp {^(eco_)?hold\d+$} $name -> eco]} {
    return ""
  }
  expr {$eco eq "" ? "flow" : "eco"}
}

set top [setting HOLD_TOP tern_cfl]
set def_file [setting HOLD_DEF ""]
set spef [setting HOLD_SPEF ""]
set sdc_files [setting HOLD_SDC {constraints/tern_cfl_func.sdc constraints/tern_cfl_shift.sdc}]
set corner [setting HOLD_CORNER FF]
set report_file [setting HOLD_REPORT hold_buffers.rpt]
set rows_file [setting HOLD_ROWS hold_buffers.tsv]
set classes {
  a "scan link, one branch"
  b "scan link, across branches"
  s "scan link, spare flop"
  c "macro input"
  d "input port"
  m "merge stages"
  e "other functional"
  untimed "no timed path"
}
set columns {cell stage mode class endpoint start slack_ps}

# one timer per mode
# The port budgets of the constraints refuse a second input delay on a port
# that already has one with a reference pin, so two modes cannot share a
# timer. Each mode runs in a pass of its own, and the parent merges rows.
if {[info exists ::env(HOLD_PASS)]} {
  set mode $::env(HOLD_PASS)
  read_kit $corner
  read_design $def_file "" $top
  set ::clock_tree_built 1
  read_sdc $::env(HOLD_SDC)
  read_spef $spef

  # A SPEF that ends early or names other nets leaves drivers without
  # parasitics, and the timer would take them as ideal wires. Drivers
  # without loads (unused ports and macro outputs) have no wire to extract.
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found \d+ unannotated drivers\.\n(.*)Found (\d+) partially} $annotation -> names partial]} {
    fail "cannot read the parasitic annotation: [string range $annotation 0 200]"
  }
  set bare {}
  foreach name [split [string trim $names] \n] {
    set name [string trim $name]
    if {[string first / $name] < 0} {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects [get_pins $name]]
      if {$net eq "NULL"} continue
    }
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
        [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      lappend bare $name
    }
  }
  if {[llength $bare] || $partial} {
    fail "[llength $bare] driven nets without parasitics and $partial partly without in $spef,\
      such as [lrange $bare 0 2]"
  }

  set cells {}
  foreach cell [get_cells -quiet {hold* eco_hold*}] {
    set name [get_full_name $cell]
    set stage [hold_stage $name]
    if {$stage ne ""} {
      dict set cells $name $stage
    }
  }

  proc output_pin {cell} {
    get_pins -of_objects $cell -filter "direction == output"
  }

  proc clock_pin {cell} {
    lindex [get_pins -quiet -of_objects $cell -filter "direction == input && is_clock"] 0
  }

  proc passes_through {cell} {
    set lib_cell [get_lib_cells -of_objects $cell]
    expr {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]}
  }

  # endpoints of each hold cell
  # A cell serves the pins that its output reaches through buffers and
  # inverters alone, so every path into them runs through it.
  proc reach {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || $net eq "NULL"} {
      return {}
    }
    set ends [get_ports -quiet -of_objects $net -filter "direction == output"]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[passes_through $cell]} {
        lappend ends {*}[reach [output_pin $cell]]
      } else {
        lappend ends $load
      }
    }
    return $ends
  }

  set reach {}
  set object_of {}
  dict for {name stage} $cells {
    set names {}
    foreach end [reach [output_pin [get_cells $name]]] {
      dict set object_of [get_full_name $end] $end
      lappend names [get_full_name $end]
    }
    if {![llength $names]} {
      fail "cannot class $name, which drives no pin"
    }
    dict set reach $name [lsort -unique $names]
  }

  # worst hold path into each endpoint, as slack in ps and start pin
  # Every figure is read off a path end at once, since a later search can
  # free the path ends that the timer handed out.
  proc worst_path {path_end} {
    list [expr {[$path_end slack] * 1e12}] [get_property [lindex [get_property $path_end points] 0] pin]
  }

  set worst {}
  foreach path_end [find_timing_paths -path_delay min -to [dict values $object_of] -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 1e30] {
    dict set worst [get_full_name [get_property $path_end endpoint]] [worst_path $path_end]
  }

  # cells ahead of other logic
  # Only a cell that reaches a pin where no check ends needs a search
  # through it. A cell whose ends are all checks but untimed stays untimed,
  # because a search that finds nothing costs about 0.2 s, and in shift mode
  # thousands of cells lie before unclocked registers.
  set check_pins {}
  foreach pin [sta::endpoints] {
    dict set check_pins [get_full_name $pin] 1
  }
  dict for {name ends} $reach {
    if {[llength [lmap end $ends {expr {[dict exists $worst $end] ? 1 : [continue]}}]]} continue
    if {![llength [lmap end $ends {expr {[dict exists $check_pins $end] ? [continue] : 1}}]]} continue
    set path_end [find_timing_paths -path_delay min -through [output_pin [get_cells $name]] -slack_max 1e30]
    if {![llength $path_end]} continue
    set end [get_property $path_end endpoint]
    dict set object_of [get_full_name $end] $end
    dict set worst [get_full_name $end] [worst_path $path_end]
    dict set reach $name [list [get_full_name $end]]
  }

  # clock branches
  # A register's branch is the clock gate nearest to it on its clock path,
  # or its clock port's net where no gate lies between, so ungated registers
  # of one clock share one branch.
  proc clock_branch {cell} {
    set net [get_nets -of_objects [clock_pin $cell]]
    while {[llength [set driver [get_pins -quiet -of_objects $net -filter "direction == output"]]]} {
      set cell [get_cells -of_objects [lindex $driver 0]]
      set inputs [get_pins -of_objects $cell -filter "direction == input"]
      if {[string match ICG* [get_property $cell ref_name]] || [llength $inputs] != 1} {
        return [get_full_name $cell]
      }
      set net [get_nets -of_objects $inputs]
    }
    get_full_name $net
  }

  # lockup latches, which drive a scan input
  set lockup_latches {}
  foreach cell [all_registers -level_sensitive -cells] {
    set net [get_nets -quiet -of_objects [output_pin $cell]]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[get_property $load lib_pin_name] eq "SI"} {
        dict set lockup_latches [get_full_name $cell] 1
      }
    }
  }

  # classes
  # A path from a port is an input port path, whatever it ends on. A path
  # into a scan input or a lockup latch is a scan link. Other paths must run
  # from a clocked cell to a port or to a pin of a clocked cell.
  proc start_group {name} {
    regsub {(\[\d+\])?(\$.*)?$} $name {}
  }

  proc classify {cell end start_pin} {
    upvar #0 object_of object_of macro_cells macro_cells lockup_latches lockup_latches
    if {[get_property $start_pin is_port]} {
      return [list d [start_group [get_full_name $start_pin]]]
    }
    set start_cell [get_cells -of_objects $start_pin]
    set start [start_group [get_full_name $start_cell]]
    if {[clock_pin $start_cell] eq ""} {
      fail "cannot class $cell, whose path to $end starts at [get_full_name $start_pin]"
    }
    set end_pin [dict get $object_of $end]
    if {[get_property $end_pin is_port]} {
      return [list e $start]
    }
    set end_cell [get_cells -of_objects $end_pin]
    set end_name [get_full_name $end_cell]
    if {[get_property $end_pin lib_pin_name] eq "SI" || [dict exists $lockup_latches $end_name]} {
      if {[string match spare_*_flop $end_name] || [string match spare_*_flop [get_full_name $start_cell]]} {
        return [list s $start]
      }
      return [list [expr {[clock_branch $start_cell] eq [clock_branch $end_cell] ? "a" : "b"}] $start]
    }
    if {[get_property $end_cell ref_name] in $macro_cells} {
      return [list c $start]
    }
    if {[clock_pin $end_cell] eq ""} {
      fail "cannot class $cell, whose path ends at $end, on an unclocked cell"
    }
    if {[get_property $end_pin lib_pin_name] eq "D" &&
        [regexp {^u_merge\.(rd_payload|mg_payload|wr_data)\[} $end_name]} {
      return [list m $start]
    }
    list e $start
  }

  # one row per cell, from its tightest endpoint
  set channel [open $::env(HOLD_ROWS) w]
  puts $channel [join $columns \t]
  dict for {name ends} $reach {
    set timed [lsort -real -index 1 [lmap end $ends {
      expr {[dict exists $worst $end] ? [list $end [lindex [dict get $worst $end] 0]] : [continue]}
    }]]
    if {![llength $timed]} {
      puts $channel [join [list $name [dict get $cells $name] $mode untimed [lindex $ends 0] - -] \t]
      continue
    }
    lassign [lindex $timed 0] end slack
    lassign [classify $name $end [lindex [dict get $worst $end] 1]] class start
    puts $channel [join [list $name [dict get $cells $name] $mode $class $end $start [format %.2f $slack]] \t]
  }
  close $channel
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
  set parts {}
  foreach {label names} [list missing [lmap name $expected {expr {$name in $found ? [continue] : $name}}] \
      extra [lmap name $found {expr {$name in $expected ? [continue] : $name}}]] {
    if {[llength $names]} {
      set more [expr {[llength $names] > 5 ? ", ..." : ""}]
      lappend parts "[llength $names] $label ([join [lrange $names 0 4] {, }]$more)"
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

# passes
# Both modes run side by side, one thread each.
set pass_limit [setting HOLD_PASS_LIMIT 600]
set started [clock seconds]
set passes {}
dict for {mode sdc} $modes {
  set root [file rootname $rows_file].$mode
  file delete $root.tsv $root.log
  set ::env(HOLD_PASS) $mode
  set ::env(HOLD_SDC) $sdc
  set ::env(HOLD_ROWS) $root.tsv
  dict set passes $mode [open |[list timeout -k 30 $pass_limit openroad -no_init -exit [info script] >& $root.log] w]
}
set failures {}
dict for {mode channel} $passes {
  if {![catch {close $channel} message options]} continue
  if {[lindex [dict get $options -errorcode] 2] == 124} {
    lappend failures "the $mode pass timed out after $pass_limit s"
    continue
  }
  set log [open [file rootname $rows_file].$mode.log]
  set errors [regexp -all -inline -line {^(?:FAIL hold_buffers: |Error: |\[ERROR ).*$} [read $log]]
  close $log
  set reason [regsub {^FAIL hold_buffers: } [lindex [concat [list $message] $errors] end] {}]
  lappend failures "the $mode pass failed: $reason"
}
if {[llength $failures]} {
  fail [join $failures "; "]
}
set elapsed [expr {[clock seconds] - $started}]

# Each pass must class every hold cell of the layout once.
set rows {}
set counts {}
foreach column [concat [dict keys $modes] merged] {
  foreach class [dict keys $classes] {
    dict set counts [list $column $class] 0
  }
}
dict for {mode sdc} $modes {
  set file_name [file rootname $rows_file].$mode.tsv
  set channel [open $file_name]
  if {[gets $channel] ne [join $columns \t]} {
    fail "unexpected columns in $file_name"
  }
  set names {}
  while {[gets $channel line] >= 0} {
    set row [split $line \t]
    lassign $row name stage - class
    if {[llength $row] != [llength $columns] || ![dict exists $classes $class]} {
      fail "cannot parse a line of $file_name: $line"
    }
    if {![dict exists $layout_cells $name] || [dict get $layout_cells $name] ne $stage} {
      fail "the $mode pass gives $name, which the layout does not hold as a $stage cell"
    }
    lappend names $name
    dict incr counts [list $mode $class]
    lappend rows $row
  }
  close $channel
  if {[lsort $names] ne [lsort [dict keys $layout_cells]]} {
    fail "the $mode pass classed [llength $names] hold cells and the layout holds\
      [dict size $layout_cells]: [differences $names [dict keys $layout_cells]]"
  }
}

# merge the modes
# With test_mode at 1 the timer passes no rising edge through the clock
# gates, so gated registers are unclocked in shift mode and their rows come
# from the functional mode, whose clock edges are the same. A cell keeps the
# row of least slack.
set chosen {}
foreach row $rows {
  set name [lindex $row 0]
  set slack [lindex $row 6]
  if {[dict exists $chosen $name]} {
    set other [lindex [dict get $chosen $name] 6]
    if {$slack eq "-" || ($other ne "-" && $other <= $slack)} continue
  }
  dict set chosen $name $row
}
set channel [open $rows_file w]
puts $channel [join $columns \t]
foreach name [lsort -dictionary [dict keys $chosen]] {
  set row [dict get $chosen $name]
  puts $channel [join $row \t]
  dict incr counts [list merged [lindex $row 3]]
  if {[lindex $row 3] in {d m}} {
    dict incr counts [list start [lindex $row 3] [lindex $row 5]]
  }
}
close $channel

set report [open $report_file w]
puts $report "layout $def_file"
puts $report "parasitics $spef"
puts $report "corner $corner"
puts $report "constraints $sdc_files"
puts $report "hold cells [dict size $chosen], flow [llength $flow_cells], ECO [llength $eco_cells]"
foreach check $checks {
  puts $report "checked $check"
}
puts $report "passes [join [dict keys $modes] { and }] side by side, $elapsed s"

set line "%-30s[string repeat { %8s} [expr {[dict size $modes] + 1}]]"
puts $report ""
puts $report [format $line class {*}[dict keys $modes] merged]
foreach {class label} $classes {
  puts $report [format $line "$class $label" {*}[lmap column [concat [dict keys $modes] merged] {
    dict get $counts [list $column $class]
  }]]
}
puts $report [format $line total {*}[lrepeat [expr {[dict size $modes] + 1}] [dict size $chosen]]]

set line "%-6s %-30s %8s"
puts $report ""
puts $report [format $line class start cells]
foreach key [lsort -dictionary [lmap key [dict keys $counts] {expr {[lindex $key 0] eq "start" ? $key : [continue]}}]] {
  puts $report [format $line [lindex $key 1] [lindex $key 2] [dict get $counts $key]]
}
close $report

puts "summary: hold cells [dict size $chosen] (flow [llength $flow_cells], ECO [llength $eco_cells]),\
  [join [lmap {class label} $classes {
    format "%s %d" $class [dict get $counts [list merged $class]]
  }] {, }]"
