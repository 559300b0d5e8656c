# Engine clock trees

source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/report.tcl
source flow/engine/settings.tcl
source flow/engine/routing.tcl
source flow/engine/timing.tcl

open_engine_corners $build_dir/5_place.odb
read_constraints $func_sdc
set_dont_use $flow_dont_use
set_engine_routing_layers 0
set_max_transition $max_transition [current_design]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the memories off their clock nets
# The tree builder puts memories and tiles on one macro tree, which would clock the memories by the
# tiles' insertion delay ahead of the registers that they talk to.
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $memory_macros} continue
  set iterm [$inst findITerm $memory_clock_pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    stage_error "[$inst getName] has no clock net"
  }
  lappend memories [list [$inst getName] [$net getName]]
  $iterm disconnect
}
puts "cts: [llength $memories] memories taken off their clock nets"

# Estimate clock wires on M5, which has under half the platform's default resistance
set_wire_rc -clock -layer $clock_wire_layer

# Build the trees
# The tiles' clock pins carry their insertion delay in the tiles' timing views, so the builder
# taps them earlier by that delay and their flops line up with the top's registers.
unset_dont_use [get_lib_cells [list $clock_buffer $clock_root_buffer]]
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffer -sink_clustering_enable -repair_clock_nets
set_dont_use $flow_dont_use

# Return the leaf buffers of the tree built from a net
proc leaf_buffers {root} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp "^clkbuf_leaf_\[0-9\]+_[string map {\\ \\\\ . \\.} $root]\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Hang each memory on the nearest leaf buffer of the register tree of its clock
foreach entry $memories {
  lassign $entry name root
  set inst [$block findInst $name]
  set iterm [$inst findITerm $memory_clock_pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  set nearest ""
  set best 0
  foreach buffer [leaf_buffers $root] {
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $buffer
      set best $distance
    }
  }
  if {$nearest eq ""} {
    stage_error "no leaf buffer of the tree of $root for $name"
  }
  set leaf_net [[$nearest findITerm Y] getNet]
  $iterm connect $leaf_net
  puts [format "cts: %s on %s, %.1f um away" $name [$leaf_net getName] [expr {$best / double($dbu)}]]
}

# Buffer the long wires from the leaf buffers to the memories
repair_clock_nets

# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Legalize the tree's buffers
detailed_placement
estimate_parasitics -placement
report_engine_clocks cts $report_dir/6_1_cts_clock_before_repair.txt

# Repair slew, capacitance and fanout with scan enable and shift paths in view
free_test_controls
repair_design -max_utilization $repair_utilization

# Repair setup in functional mode, then hold at both corners
hold_test_controls
repair_timing -setup -setup_margin $setup_margin -repair_tns 10 -max_utilization $repair_utilization
free_test_controls
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization

# Legalize
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# Check the result in functional mode
hold_test_controls
check_legal cts
check_macros cts
check_supplies cts
check_constraints cts
report_stage cts 6_1_cts
report_engine_corners cts 6_1_cts "propagated clock, placement parasitics"
report_engine_clocks cts $report_dir/6_1_cts_clock.txt
save_stage 6_1_cts
