proc file_sha256 {path} {
  lindex [exec sha256sum $path] 0
}

# A change list names the sum of the final layout that its timing run came
# from, in one line "# start layout PATH sha256 SUM". Its pins and margins
# hold for that layout alone, so a list without the line, or with another
# layout's sum, stops the stage before its first edit.
proc check_layout_sum {changes layout} {
  set named {}
  set channel [open $changes]
  foreach line [split [read $channel] \n] {
    if {[regexp {^# start layout (\S+) sha256 ([0-9a-f]{64})$} $line -> name sum]} {
      lappend named [list $name $sum]
    }
  }
  close $channel
  if {[llength $named] != 1} {
    error "$changes names [llength $named] start layout sums, not one"
  }
  lassign [lindex $named 0] name sum
  set actual [file_sha256 $layout]
  if {$sum ne $actual} {
    error "$changes was written from $name with sha256 $sum, but $layout has sha256 $actual"
  }
  puts "eco: $changes was written from $layout, sha256 $actual"
}
