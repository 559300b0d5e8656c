# Tile ECO routing

source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/report.tcl
source flow/tile/settings.tcl
source flow/tile/backend_settings.tcl

open_corners $build_dir/6_3_eco_repaired.odb
set ::clock_tree_built 1
read_constraints constraints/tile_func.sdc
set_dont_use $flow_dont_use
set_routing_layers -signal M2-$max_routing_layer -clock $clock_layers
set_global_routing_layer_adjustment M2-$max_routing_layer $routing_adjustment

# Route every net globally as the routing stage does, and repair antennas on the guides
pin_access
tee -file $report_dir/6_3_eco_global.log [list global_route -congestion_iterations 50 \
  -congestion_report_file $report_dir/6_3_eco_congestion.rpt -verbose]
repair_antennas -iterations 5
check_legal eco

# Route in detail
set drc_report $report_dir/6_3_eco_drc.rpt
tee -file $report_dir/6_3_eco_detail.log [list detailed_route -output_drc $drc_report \
  -droute_end_iter $route_end_iteration -drc_report_iter_step 10 -verbose 1]

# Repair antennas on the detailed routes, routing again after each repair
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  tee -file $report_dir/6_3_eco_detail_antenna_$antenna_rounds.log [list detailed_route -output_drc $drc_report \
    -droute_end_iter $route_end_iteration -verbose 1]
  incr antenna_rounds
}

# Save the routed database and leave the checks to a session of their own
# Runs tile-21 and tile-22 crashed (signal 11) in the checks after clean routing in the routing session:
# tile-21 lost its 88 minutes of routing, and tile-22 died in check_supplies after its save.
save_stage 6_3_eco_routed
set file [open $report_dir/6_3_eco_route.txt w]
puts $file "eco: antenna repair rounds after detailed routing $antenna_rounds"
close $file
