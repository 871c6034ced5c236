# Copies of clock gates by bit slice. The pipeline copies a word from stage
# to stage, bit i to bit i, behind a clock gate each. Each slice of a wide
# register takes a copy of its gate, placed at the centre of the slice's
# registers, and the clock step hangs the copies of one slice on one tree
# net, so that the paths between consecutive stages part only at the gates.
# Registers of narrow buses stay on the gate itself.

# register name without its last index, and that index
proc register_bus {name} {
  set name [string map {\\ ""} $name]
  if {![regexp {^(.*)\[(\d+)\]([^\[]*)$} $name -> head index tail]} {
    return [list $name -1]
  }
  list $head$tail $index
}

proc copy_clock_gates {patterns slice_bits least report} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend gates $inst
        break
      }
    }
  }
  if {![llength $gates]} {
    error "copy_clock_gates: no gate matches $patterns"
  }

  set channel [open $report w]
  puts $channel "gate\tcopy\tbus\tslice\tregisters\tx\ty"
  set copies 0
  foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]

    # registers by bus and slice
    set buses {}
    foreach iterm [$gated_net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        error "copy_clock_gates: [[$iterm getInst] getName] on [$gated_net getName] is no register"
      }
      lassign [register_bus [[$iterm getInst] getName]] bus index
      dict lappend buses $bus [list $index $iterm]
    }

    # The gate itself keeps the first slice, so that it stays in the netlist
    # beside its copies.
    set kept 0
    set bus_number 0
    foreach bus [lsort [dict keys $buses]] {
      set members [dict get $buses $bus]
      if {[llength $members] < $least} continue
      set slices {}
      foreach member $members {
        lassign $member index iterm
        dict lappend slices [expr {$index / $slice_bits}] $iterm
      }
      foreach slice [lsort -integer [dict keys $slices]] {
        set pins [dict get $slices $slice]
        if {!$kept} {
          set copy $gate
          set kept 1
        } else {
          set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_s${slice}_$bus_number"]
          foreach pin {CLK ENA SE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
          }
          set net [odb::dbNet_create $block "[$gated_net getName]_s${slice}_$bus_number"]
          $net setSigType CLOCK
          [$copy findITerm GCLK] connect $net
          foreach iterm $pins {
            $iterm disconnect
            $iterm connect $net
          }
          incr copies
        }

        set sum_x 0
        set sum_y 0
        foreach iterm $pins {
          lassign [[$iterm getInst] getLocation] x y
          incr sum_x $x
          incr sum_y $y
        }
        set x [expr {$sum_x / [llength $pins]}]
        set y [expr {$sum_y / [llength $pins]}]
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        puts $channel [format "%s\t%s\t%s\t%d\t%d\t%.2f\t%.2f" [$gate getName] [$copy getName] $bus $slice \
          [llength $pins] [microns $x] [microns $y]]
      }
      incr bus_number
    }
  }
  close $channel
  puts "clock gates: [llength $gates] gates, $copies copies"
}
