# Settings, libraries and design for the project's own timing scripts.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set macro_cells {fakeram7_256x256 fakeregfile_128x64}

# liberty of one corner, and the LEFs where the timer reads them
# The standalone timer has no LEF reader and takes the netlist alone.
proc read_kit {corner} {
  global platform_dir lib_dir macro_cells
  foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]] 0]
    }
  }
  foreach macro $macro_cells {
    read_liberty $lib_dir/$macro.lib
  }
  if {[llength [info commands read_lef]]} {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
      read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macro_cells {
      read_lef $platform_dir/lef/$macro.lef
    }
  }
}

# the layout's DEF, or a netlist linked under its top
proc read_design {def_file netlist top} {
  if {$def_file ne ""} {
    read_def $def_file
  } else {
    read_verilog $netlist
    link_design $top
  }
}
