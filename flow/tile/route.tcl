# Tile routing

source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/report.tcl
source flow/tile/settings.tcl
source flow/tile/backend_settings.tcl

open_corners $build_dir/6_1_cts.odb
set ::clock_tree_built 1
read_constraints constraints/tile_func.sdc
set_dont_use $flow_dont_use
set_routing_layers -signal M2-$max_routing_layer -clock $clock_layers
set_global_routing_layer_adjustment M2-$max_routing_layer $routing_adjustment

# Route globally, keeping the router's report for the overflow
pin_access
tee -file $report_dir/6_2_route_global.log [list global_route -congestion_iterations 50 \
  -congestion_report_file $report_dir/6_2_route_congestion.rpt -verbose]
set overflow ""
set log [open $report_dir/6_2_route_global.log]
foreach line [split [read $log] "\n"] {
  if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> total]} {
    set overflow $total
  }
}
close $log
if {$overflow eq ""} {
  stage_error "no overflow total in $report_dir/6_2_route_global.log"
}
estimate_parasitics -global_routing
report_corners global_route 6_2_global_route "global route parasitics"

# ROUTE_GLOBAL_ONLY stops here, to judge a clock stage by the routing stage's own global route
if {[info exists ::env(ROUTE_GLOBAL_ONLY)] && $::env(ROUTE_GLOBAL_ONLY)} {
  report_insertion global_route $report_dir/6_2_global_route_clock.txt slow
  exit
}

# Repair antennas by the technology LEF's rules
repair_antennas -iterations 5
check_legal route

# Route in detail. ROUTE_END_ITER bounds the passes of a first, unconverged routing: in run tile-6 the
# first three passes took 30, 35 and 27 minutes and left 27,610, 6,947 and 5,934 markers.
if {[info exists ::env(ROUTE_END_ITER)] && $::env(ROUTE_END_ITER) ne ""} {
  set route_end_iteration $::env(ROUTE_END_ITER)
}
detailed_route -output_drc $report_dir/6_2_route_drc.rpt -droute_end_iter $route_end_iteration \
  -drc_report_iter_step 10 -verbose 1
if {![design_is_routed -verbose]} {
  stage_error "detailed routing left nets unrouted"
}

# Count the router's markers
set violations 0
set kinds [dict create]
set rpt [open $report_dir/6_2_route_drc.rpt]
foreach line [split [read $rpt] "\n"] {
  if {[regexp {^\s*violation type:\s*(.*\S)} $line -> kind]} {
    incr violations
    dict incr kinds $kind
  }
}
close $rpt
set antennas [check_antennas -report_file $report_dir/6_2_route_antennas.rpt]

# Save before extraction, which drops the router's patches
check_supplies route
save_stage 6_2_route

# Time the routed tile on extracted parasitics at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/6_2_route.spef
read_corner_parasitics $build_dir/6_2_route.spef
check_constraints route
report_stage route 6_2_route
report_corners route 6_2_route "extracted parasitics"
report_insertion route $report_dir/6_2_route_clock.txt slow

# Write the routing figures
set file [open $report_dir/6_2_route.txt w]
puts $file "route: global route overflow $overflow"
puts $file "route: detailed route violations $violations $kinds"
puts $file "route: antenna violations $antennas"
close $file
puts [exec cat $report_dir/6_2_route.txt]
