# Tile ECO reports

# Return the electrical misses by kind, the worst over the corners, written to a report
proc electrical_misses {file_name} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $file_name
  set counts [dict create slew 0 capacitance 0 fanout 0]
  set kind ""
  set file [open $file_name]
  foreach line [split [read $file] "\n"] {
    regexp {^max (slew|capacitance|fanout)} $line -> kind
    if {$kind ne "" && [string match "*(VIOLATED)*" $line]} {
      dict incr counts $kind
    }
  }
  close $file
  return $counts
}

# Return the clock arrival of pins against the mean of every register at one corner
proc arrival_over_mean {pins corner} {
  sta::worst_slack_cmd max
  set mids {}
  foreach pin [sta::all_registers -clock_pins] {
    lassign [clock_arrivals $pin $corner] early late
    lappend mids [expr {($early + $late) / 2.0}]
  }
  set mean [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
  set offsets {}
  foreach pin $pins {
    lassign [clock_arrivals $pin $corner] early late
    lappend offsets [expr {($early + $late) / 2.0 - $mean}]
  }
  return $offsets
}
