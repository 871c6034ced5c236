source [file join [file dirname [info script]] design_inputs.tcl]

# Clock nets of the gate copies' slices, at one corner in the functional
# mode: each net's driver, loads, wire and span, the arrival at the copies'
# clock pins, and the sinks that set insertion and port skew. Arrivals are
# late at SS and early at FF, as setup and hold take them.
set def_file [setting SLICE_DEF ""]
set spef [setting SLICE_SPEF ""]
set corner [setting SLICE_CORNER SS]
set copies_file [setting SLICE_COPIES ""]
set sdc_file [setting SLICE_SDC constraints/tern_cfl_func.sdc]
set report_file [setting SLICE_REPORT slice_nets.txt]
foreach path [list $def_file $copies_file $sdc_file] {
  if {![file readable $path]} {
    error "slice_nets: cannot read '$path'"
  }
}

read_kit $corner
read_design $def_file "" tern_cfl
set ::clock_tree_built 1
read_sdc $sdc_file
if {$spef ne ""} {
  read_spef $spef
  set parasitics "spef $spef"
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set side [expr {$corner eq "FF" ? "min" : "max"}]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc arrival {pin} {
  get_property $pin arrival_${::side}_rise
}

proc ps {value} {
  format %.1f $value
}

proc mean {values} {
  expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : 0}
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# path from a pin's net up to the clock port, as driver names
proc tree_path {iterm} {
  set names {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    lappend names [$inst getName]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $names
}

# stage of a copy, from the bus of its registers
proc stage_of {bus} {
  foreach {stage pattern} {
    input_data u_input.g_entry*.data* is_data u_issue.is_data* rd_payload u_merge.rd_payload* mg_payload u_merge.mg_payload*
    mg_stored u_merge.mg_stored* wr_data u_merge.wr_data* wb_data u_merge.wb_data* window_data u_emit.g_entry*.data*
    rec_data u_emit.rec_data*
  } {
    if {[string match $pattern $bus]} {
      return $stage
    }
  }
  return other
}

# copies by slice
set copies [open $copies_file]
gets $copies
set slices {}
while {[gets $copies line] >= 0} {
  lassign [split $line \t] gate copy bus slice
  set inst [$block findInst $copy]
  if {$inst eq "NULL"} {
    error "slice_nets: no copy $copy in $def_file"
  }
  set group [expr {[string match u_emit.* $gate] ? "emit" : "pipeline"}]
  dict lappend slices "$group $slice" [list $inst [stage_of $bus]]
}
close $copies

# tree mean over the registers of clk
set clock_pins [get_pins -of_objects [all_registers -clock [get_clocks clk]] -filter "is_clock"]
set register_arrivals {}
foreach pin $clock_pins {
  dict set register_arrivals [[sta::sta_to_db_pin $pin] getInst] [arrival $pin]
}
set tree_mean [mean [dict values $register_arrivals]]

set out [open $report_file w]
puts $out "corner $corner, arrivals $side, $parasitics"
puts $out "clk registers [dict size $register_arrivals], mean arrival [ps $tree_mean] ps"
puts $out ""
puts $out [format "%-14s %-22s %-22s %5s %6s %7s %7s %13s %7s %7s %7s %7s" slice net driver loads copies wire_fF \
  span_um "x range" drv_in copy_min copy_max regs-mean]

set summary {}
set copy_rows {}
foreach key [lsort -dictionary [dict keys $slices]] {
  set members [dict get $slices $key]
  set nets {}
  foreach member $members {
    lassign $member inst stage
    dict lappend nets [[$inst findITerm CLK] getNet] $member
  }
  dict for {net list} $nets {
    set driver [net_driver $net]
    set driver_inst [$driver getInst]
    set box [$net getTermBBox]
    sta::redirect_string_begin
    report_net -digits 2 [$net getName]
    set text [sta::redirect_string_end]
    if {![regexp {Wire capacitance: (?:[0-9.]+-)?([0-9.]+)} $text -> wire]} {
      error "slice_nets: no wire capacitance for [$net getName]: $text"
    }
    set span [expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / $dbu}]
    set xrange "[format %.0f [expr {[$box xMin] / $dbu}]]-[format %.0f [expr {[$box xMax] / $dbu}]]"
    set input [get_pins [$driver_inst getName]/A]
    set copy_arrivals {}
    set behind {}
    foreach member $list {
      lassign $member inst stage
      lappend copy_arrivals [arrival [get_pins [$inst getName]/CLK]]
    }
    # registers behind the net's copies, against the tree mean
    foreach member $list {
      lassign $member inst stage
      set own {}
      set gclk [[$inst findITerm GCLK] getNet]
      set pending [list $gclk]
      while {[llength $pending]} {
        set pending [lassign $pending sub]
        foreach iterm [$sub getITerms] {
          if {![$iterm isInputSignal]} continue
          set load [$iterm getInst]
          if {[[$iterm getMTerm] getName] eq "CLK"} {
            if {[dict exists $register_arrivals $load]} {
              lappend own [expr {[dict get $register_arrivals $load] - $tree_mean}]
            }
          } elseif {[$load findITerm Y] ne "NULL"} {
            lappend pending [[$load findITerm Y] getNet]
          }
        }
      }
      lappend behind {*}$own
      if {[llength $own]} {
        lappend copy_rows [list [join $key /] $stage [$inst getName] [arrival [get_pins [$inst getName]/CLK]] \
          [llength $own] [tcl::mathfunc::min {*}$own] [mean $own] [tcl::mathfunc::max {*}$own]]
      }
    }
    set loads [expr {[$net getITermCount] - 1}]
    puts $out [format "%-14s %-22s %-22s %5d %6d %7s %7.1f %13s %7s %7s %7s %7s" [join $key /] [$net getName] \
      "[$driver_inst getName]" $loads [llength $list] $wire $span $xrange [ps [arrival $input]] \
      [ps [tcl::mathfunc::min {*}$copy_arrivals]] [ps [tcl::mathfunc::max {*}$copy_arrivals]] [ps [mean $behind]]]
    lappend summary [list [$net getName] [[$driver_inst getMaster] getName] [llength [tree_path $driver]] [mean $behind]]
  }
}

puts $out ""
puts $out "slice net drivers: [lsort -unique [lmap item $summary {lindex $item 1}]]"
puts $out "tree depth above the slice nets' drivers: [lsort -unique -integer [lmap item $summary {lindex $item 2}]]"
puts $out "registers behind the copies, mean against the tree mean: [ps [mean [lmap item $summary {lindex $item 3}]]] ps"

# each copy, its clock pin and its registers against the tree mean
puts $out ""
puts $out [format "%-12s %-12s %-44s %8s %5s %8s %8s %8s" slice stage copy clk_pin regs min mean max]
foreach row [lsort -index 0 -dictionary $copy_rows] {
  lassign $row slice stage name pin count low average high
  puts $out [format "%-12s %-12s %-44s %8s %5d %8s %8s %8s" $slice $stage $name [ps $pin] $count [ps $low] [ps $average] [ps $high]]
}
set by_stage {}
foreach row $copy_rows {
  dict lappend by_stage [lindex $row 1] [lindex $row 6]
}
puts $out ""
puts $out "registers behind the copies by stage, mean of the copies' means against the tree mean:"
dict for {stage values} $by_stage {
  puts $out [format "  %-12s %3d copies %+7.1f ps (from %+.1f to %+.1f)" $stage [llength $values] [mean $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# latest sinks, and port registers farthest from the mean
proc report_sinks {out title pins count order} {
  global register_arrivals tree_mean block
  set rows {}
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[dict exists $register_arrivals $inst]} {
      lappend rows [list $iterm [dict get $register_arrivals $inst]]
    }
  }
  set rows [lmap row $rows {list [lindex $row 0] [expr {abs([lindex $row 1] - $tree_mean)}] [lindex $row 1]}]
  set rows [lsort -real -decreasing -index [expr {$order eq "latest" ? 2 : 1}] $rows]
  puts $out ""
  puts $out "$title ([llength $rows] registers)"
  foreach row [lrange $rows 0 [expr {$count - 1}]] {
    lassign $row iterm distance value
    set path [tree_path $iterm]
    puts $out [format "  %-44s %7s ps (mean %+.1f)  %s" [[$iterm getInst] getName] [ps $value] [expr {$value - $tree_mean}] [join [lrange $path 0 3] " < "]]
  }
}
report_sinks $out "latest clk sinks" $clock_pins 8 latest

# registers that capture from an input port or launch to an output port
set port_registers {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  set cell [get_cells -of_objects $pin]
  lappend port_registers {*}[get_pins -of_objects $cell -filter "is_clock"]
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path startpoint]
  if {[get_property $pin is_port]} continue
  lappend port_registers {*}[get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock"]
}
report_sinks $out "port registers farthest from the mean" [lsort -unique $port_registers] 8 farthest
close $out
puts "slice_nets: wrote $report_file"
