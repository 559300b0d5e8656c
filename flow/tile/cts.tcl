# Tile clock tree

source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/report.tcl
source flow/tile/settings.tcl
source flow/tile/backend_settings.tcl

open_corners $build_dir/5_place.odb
read_constraints constraints/tile_func.sdc
set_dont_use $flow_dont_use
set_routing_layers -signal M2-$max_routing_layer -clock $clock_layers

# Estimate clock wires on M5, which has under half the platform's default resistance
set_wire_rc -clock -layer $clock_wire_layer

# Size the clock gates
# An ICGx1 took 9 to 13 ps more than an ICGx2 ahead of its subtree, and its 71 ps setup set the
# worst gating check of the tile.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# Build the tree of clk
unset_dont_use [get_lib_cells $clock_buffer]
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_enable -repair_clock_nets
set_dont_use $flow_dont_use

# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
read_constraints constraints/tile_func.sdc
estimate_parasitics -placement

# Legalize the tree's buffers
detailed_placement
estimate_parasitics -placement
report_insertion cts $report_dir/6_1_cts_clock_before_repair.txt slow

# Repair slew, capacitance and fanout with scan enable and shift paths in view
free_test_controls
repair_design -max_utilization $repair_utilization

# Repair setup with SLVT allowed
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $flow_dont_use_slvt
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_utilization
recover_slvt cts

# Repair hold at both corners with LVT buffers and delay cells
set_dont_use $flow_dont_use
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization
set_dont_use $flow_dont_use

# Legalize, then repair both again on global route parasitics, which read setup up to 80 ps worse.
# The route is only an estimate: an incremental route after legalization gave clock leaf nets detours,
# so the routing stage routes afresh.
detailed_placement
set_global_routing_layer_adjustment M2-$max_routing_layer $routing_adjustment
global_route -congestion_iterations 50
estimate_parasitics -global_routing
report_corners cts 6_1_cts_global_route "global route parasitics, before repair"
repair_design -max_utilization $repair_utilization
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $flow_dont_use_slvt
repair_timing -setup -setup_margin $route_setup_margin -max_utilization $repair_utilization
set_dont_use $flow_dont_use
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $route_hold_margin -max_utilization $repair_utilization
set_dont_use $flow_dont_use
report_corners cts 6_1_cts_global_route_repaired "global route parasitics, after repair"
report_insertion cts $report_dir/6_1_cts_clock.txt slow

# Legalize the repairs
detailed_placement
optimize_mirroring
estimate_parasitics -placement
set share [recover_slvt cts]
if {$share > $slvt_limit} {
  stage_error [format "SLVT share %.1f%% over the specification's %.0f%%" $share $slvt_limit]
}

# Check the result in functional mode
hold_test_controls
check_legal cts
check_supplies cts
check_constraints cts
report_stage cts 6_1_cts
report_corners cts 6_1_cts "placement parasitics, after legalization"
save_stage 6_1_cts
