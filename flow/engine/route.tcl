# Engine detailed routing

source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/report.tcl
source flow/engine/settings.tcl
source flow/engine/routing.tcl
source flow/engine/timing.tcl

open_engine_corners $build_dir/6_2_global_route.odb
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
set_dont_use $flow_dont_use
set_max_transition $max_transition [current_design]
set_engine_routing_layers $routing_adjustment

# The global router's overflow, from the stage before
set overflow ""
set file [open $report_dir/6_2_global_route.txt]
regexp {overflow (\d+)} [read $file] -> overflow
close $file
if {$overflow eq ""} {
  stage_error "no overflow in $report_dir/6_2_global_route.txt"
}

# Route in detail. ROUTE_END_ITER bounds the passes of a first, unconverged routing.
if {[info exists ::env(ROUTE_END_ITER)] && $::env(ROUTE_END_ITER) ne ""} {
  set route_end_iteration $::env(ROUTE_END_ITER)
}
# The global router's range reached M8 at zero capacity (no guide lies there); detailed routing stops at M7,
# under the M8 and M9 grid.
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $report_dir/6_2_route_drc.rpt \
  -droute_end_iter $route_end_iteration \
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
check_supplies route
save_stage 6_2_route

# Time the routed engine on extracted parasitics at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/6_2_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_2_route.spef
}
check_constraints route
report_stage route 6_2_route
report_engine_corners route 6_2_route "extracted parasitics"
report_engine_clocks route $report_dir/6_2_route_clock.txt

# Write the routing figures
set file [open $report_dir/6_2_route.txt w]
puts $file "route: global route overflow $overflow"
puts $file "route: detailed route violations $violations $kinds"
puts $file "route: antenna violations $antennas"
close $file
puts [exec cat $report_dir/6_2_route.txt]
