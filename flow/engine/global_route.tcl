# Engine global routing and antenna repair

source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/report.tcl
source flow/engine/settings.tcl
source flow/engine/routing.tcl
source flow/engine/timing.tcl

open_engine_corners $build_dir/6_1_cts.odb
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
set_dont_use $flow_dont_use
set_max_transition $max_transition [current_design]
set_engine_routing_layers $routing_adjustment

# Leave M7 at its full capacity. Over the tiles, which block M1 to M6, M7 is the only layer across the
# tile rows, and with its capacity cut by the adjustment the router sent the crossings between the spine
# and the memory bands down the two middle channels on M3 and M5: run engine-11's overflow was 35,225,
# 17,000 of it vertical in those channels (6_2_route_congestion.rpt). With M7 at full capacity the same
# tree routed with 6,544.
set_global_routing_layer_adjustment M7 0

# Take the tree builder's non-default rules off the clock nets
# With overflow left after its extra iterations, the router drops one net's rule at a time and starts
# the iterations again (GRT-0273), about 30 minutes a round on run engine-10.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "global route: non-default rule taken off $ndr_nets nets"

# Route globally, keeping the router's report for the overflow
# Overflow stays over the tile rows after the placement stage's iterations (7,697 at run engine-9's
# placement); five extra iterations, two to three minutes each, bound the stage's time, and detailed
# routing takes what is left.
tee -file $report_dir/6_2_route_global.log [list global_route -allow_congestion -congestion_iterations 5 \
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
hold_test_controls
report_engine_corners global_route 6_2_global_route "global route parasitics"

# No repair on these parasitics; timing is left to an ECO on the routed database.
# Setup repair made no step in eight minutes on run engine-10's 735 endpoints (overflow 40,134; setup
# -436.4 ps at SS). Hold fails here where it met after the tree (run engine-11: 839 endpoints at FF, down
# to -40.9 ps), since the clock wires leave the tree's M6 estimate for M4 to M7; but hold repair with
# incremental routing had not ended its first iteration after 30 minutes on run engine-12's 1,951
# endpoints, and was stopped.

# Repair antennas by the technology LEF's rules
repair_antennas -iterations 5
check_legal route

# Keep the overflow for the detailed routing stage's figures
set file [open $report_dir/6_2_global_route.txt w]
puts $file "global route: overflow $overflow"
close $file
check_supplies global_route
save_stage 6_2_global_route
puts [exec cat $report_dir/6_2_global_route.txt]
