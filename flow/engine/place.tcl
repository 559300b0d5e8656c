# Engine placement repair, legalization and routing estimate

source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/report.tcl
source flow/engine/settings.tcl
source flow/engine/routing.tcl

open_engine_stage $build_dir/5_2_scan_chains.odb
read_constraints $func_sdc
set_dont_use $flow_dont_use
estimate_parasitics -placement

# Hold every pin to the kit's slew limit
# The tile's and the memories' views give their input pins no limit, so without this a net into a
# macro keeps its full length unbuffered: one tile input saw 4.4 ns of slew over 600 um in run engine-2.
set_max_transition $max_transition [current_design]

# Repair slew, capacitance, fanout and wire length with the test controls free, so scan enable gets its buffer tree
# The memories' outputs carry no capacitance limit: in run engine-4 one drove 85 fF and 700 ps of wire unbuffered.
free_test_controls
repair_design -max_wire_length $max_wire_length

# Repair setup in functional mode, in LVT and then with SLVT allowed
# A free scan_en is timed at 909 ps across the die, a budget that only shift mode at 5 ns needs to meet.
# In LVT alone, run engine-4's repair stopped at -233 ps with the merge tree's adders in SLVT already.
hold_test_controls
repair_timing -setup -max_utilization 80
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $flow_dont_use_slvt
repair_timing -setup -max_utilization 80

# Legalize, then repair setup again on legal positions
detailed_placement
estimate_parasitics -placement
repair_timing -setup -max_utilization 80
set_dont_use $flow_dont_use
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# Check the result in functional mode
check_legal place
check_macros place
check_supplies place
check_constraints place
report_stage place 5_place
save_stage 5_place

# Estimate routing on the top's signal layers
# Five extra iterations bound the time: the stock fifty ran for over 30 minutes on run engine-3's overflow.
set_engine_routing_layers 0
tee -file $report_dir/5_place_global_route.log [list global_route -allow_congestion -congestion_iterations 5 -verbose \
  -congestion_report_file $report_dir/5_place_congestion.rpt]

# Count the nets that global routing takes across each tile on M7
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {[[[[ord::get_db] getTech] findLayer M7] getPitch] / double($dbu)}]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    lappend tiles [$inst getName]
  }
}
set crossing [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set over {}
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] ne "M7"} continue
    set g [$guide getBox]
    foreach name $tiles {
      set box [[$block findInst $name] getBBox]
      if {[$g xMin] < [$box xMax] && [$g xMax] > [$box xMin] && [$g yMin] < [$box yMax] && [$g yMax] > [$box yMin]} {
        lappend over $name
      }
    }
  }
  foreach name [lsort -unique $over] {
    dict incr crossing $name
  }
}
set summary [open $report_dir/5_place_congestion.txt w]
foreach name [lsort $tiles] {
  set box [[$block findInst $name] getBBox]
  set tracks [expr {int([$box getDX] / double($dbu) / $pitch)}]
  set nets [expr {[dict exists $crossing $name] ? [dict get $crossing $name] : 0}]
  puts $summary [format "M7 over %s: %d nets on %d tracks (%.0f%%)" $name $nets $tracks [expr {100.0 * $nets / $tracks}]]
}
close $summary

# Report timing on global-route parasitics
estimate_parasitics -global_routing
report_stage global_route 5_place_global_route
puts [exec cat $report_dir/5_place_congestion.txt]
