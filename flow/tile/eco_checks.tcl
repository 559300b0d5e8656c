# Tile ECO checks

source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/report.tcl
source flow/tile/settings.tcl
source flow/tile/backend_settings.tcl
source flow/tile/eco_reports.tcl

open_corners $build_dir/6_3_eco_routed.odb
set ::clock_tree_built 1
read_constraints constraints/tile_func.sdc
if {![design_is_routed -verbose]} {
  stage_error "detailed routing left nets unrouted"
}

# Count the router's markers
set violations 0
set kinds [dict create]
set rpt [open $report_dir/6_3_eco_drc.rpt]
foreach line [split [read $rpt] "\n"] {
  if {[regexp {^\s*violation type:\s*(.*\S)} $line -> kind]} {
    incr violations
    dict incr kinds $kind
  }
}
close $rpt
set antennas [check_antennas -report_file $report_dir/6_3_eco_antennas.rpt]
lassign [slvt_share] share fast

# Save before extraction, which drops the router's patches
check_supplies eco
save_stage 6_3_eco

# Time the repaired tile on extracted parasitics at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/6_3_eco.spef
read_corner_parasitics $build_dir/6_3_eco.spef
check_constraints eco
report_stage eco 6_3_eco
report_corners eco 6_3_eco "extracted parasitics"
report_insertion eco $report_dir/6_3_eco_clock.txt slow
set misses_after [electrical_misses $report_dir/6_3_eco_after_electrical.rpt]

# Read the clock sinks that the ECO moved to new taps
set tap_pins {}
set file [open $report_dir/6_3_eco_taps.txt]
foreach name [split [string trim [read $file]] "\n"] {
  if {$name eq ""} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    stage_error "moved clock sink $name not found"
  }
  lappend tap_pins $pin
}
close $file

# Write the ECO figures
set file [open $report_dir/6_3_eco.txt w]
puts $file "eco: detailed route violations $violations $kinds"
puts $file "eco: antenna violations $antennas"
puts $file "eco: electrical misses after $misses_after"
puts $file [format "eco: SLVT share %.1f%% of cells" $share]
foreach pin $tap_pins {
  set name [get_full_name $pin]
  set offsets {}
  foreach corner [dict keys $analysis_corners] {
    lappend offsets [format "%s %+.1f ps" $corner [arrival_over_mean [list $pin] $corner]]
  }
  puts $file [format "eco: clock tap %s: arrival over the mean %s, slew %.1f ps (slow corner)" \
    $name [join $offsets ", "] [get_property $pin slew_max]]
}
close $file
puts [exec cat $report_dir/6_3_eco.txt]
