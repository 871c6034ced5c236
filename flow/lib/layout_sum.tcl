proc file_sha256 {path} {
  lindex [exec sha256sum $path] 0
}

# A change list names the sums of the final layout that its timing run came
# from, one line "# start layout PATH sha256 SUM" for each of its DEF, SPEF
# and database: sign-off times the DEF, and the stage reads the SPEF and
# starts from the database. The list's pins and margins hold for that
# layout alone, so a list without exactly one line for each file, or with
# another layout's sum, stops the stage before its first edit.
proc check_layout_sum {changes layout} {
  set kinds {def spef odb}
  set named {}
  set channel [open $changes]
  foreach line [split [read $channel] \n] {
    if {[regexp {^# start layout (\S+) sha256 ([0-9a-f]{64})$} $line -> name sum]} {
      dict lappend named [string trimleft [file extension $name] .] [list $name $sum]
    }
  }
  close $channel

  set faults {}
  set sums {}
  foreach kind [dict keys $named] {
    if {$kind ni $kinds} {
      lappend faults "$changes names a start layout file of kind '$kind', not one of $kinds"
    }
  }
  foreach kind $kinds {
    set lines [expr {[dict exists $named $kind] ? [dict get $named $kind] : {}}]
    if {[llength $lines] != 1} {
      lappend faults "$changes names [llength $lines] start layout sums of the $kind, not one"
      continue
    }
    lassign [lindex $lines 0] name sum
    set actual [file_sha256 $layout.$kind]
    if {$sum ne $actual} {
      lappend faults "$changes was written from $name with sha256 $sum, but $layout.$kind has sha256 $actual"
    }
    dict set sums $kind $actual
  }
  if {[llength $faults]} {
    error [join $faults "\n"]
  }
  dict for {kind sum} $sums {
    puts "eco: $changes was written from $layout.$kind, sha256 $sum"
  }
}
