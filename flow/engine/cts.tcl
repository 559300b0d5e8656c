# Engine clock trees

source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/report.tcl
source flow/engine/settings.tcl
source flow/engine/routing.tcl
source flow/engine/timing.tcl
source flow/engine/clocks.tcl
source flow/engine/clock_trunk.tcl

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

unset_dont_use [get_lib_cells [list $clock_buffer $clock_root_buffer]]
repair_clock_inverters

# Split the wide clock gates, size them and place every gate at its registers
split_clock_gates clk $clock_gate_span
size_clock_gates clk $clock_gate_cell
place_clock_gates clk
detailed_placement

# Run the trunk from the port up the west edge and along the spine to its centre
set port_box [[$block findBTerm clk] getBBox]
set port_x [expr {[$port_box xMax] / double($dbu) + 1.0}]
set port_y [expr {[$port_box yMin] / double($dbu)}]
lassign [spine_centre] centre_x centre_y
set centre_x [expr {$centre_x / double($dbu)}]
set centre_y [expr {$centre_y / double($dbu)}]
set trunk_corners [list [list $port_x $port_y] [list $port_x $centre_y] [list $centre_x $centre_y]]
set trunk_net [build_clock_trunk clk $clock_root_buffer [points_along $trunk_corners $clock_trunk_step]]

# Branch the trunk along the spine to the west and east halves
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    lassign [[$inst findITerm clk] getAvgXY] found x y
    dict lappend columns $x [$inst findITerm clk]
  }
}
set column_x [lsort -integer [dict keys $columns]]
set half_count [expr {[llength $column_x] / 2}]
set halves {}
set half_buffers {}
foreach side {west east} part [list [lrange $column_x 0 [expr {$half_count - 1}]] [lrange $column_x $half_count end]] {
  set mean [expr {[tcl::mathop::+ {*}$part] / double([llength $part]) / $dbu}]
  set half_net [clock_buffer_at $trunk_net $clock_root_buffer $mean $centre_y clk_$side]
  lappend half_buffers clk_$side
  foreach x $part {
    dict set halves $x $half_net
  }
}

# Tap the two tiles of each column straight from the spine, and give the column's other sinks a tap beside it
set taps {}
set index 0
foreach x $column_x {
  set column_net [clock_buffer_at [dict get $halves $x] $clock_root_buffer [expr {$x / double($dbu)}] $centre_y clk_column_$index]
  move_loads [dict get $columns $x] $column_net
  set tap_net [clock_buffer_at $column_net $clock_root_buffer [expr {$x / double($dbu)}] $centre_y clk_column_${index}_tap]
  lappend taps [list $x $tap_net]
  incr index
}

# Hand the registers and clock gates on the trunk to the tap of the nearest column
foreach iterm [$trunk_net getITerms] {
  if {![$iterm isInputSignal] || [[$iterm getInst] getName] in $half_buffers} continue
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  set best ""
  foreach tap $taps {
    set distance [expr {abs([lindex $tap 0] - $x)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest [lindex $tap 1]
    }
  }
  move_loads [list $iterm] $nearest
}

# Estimate clock wires on the upper clock layers
set_wire_rc -clock -layer $clock_wire_layer

# Build the trees below the column taps, below each clock gate and for the fabric clock
# Listed nets only get a tree, so every gated net is named.
set tree_nets [list hclk]
foreach tap $taps {
  lappend tree_nets [[lindex $tap 1] getName]
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -clk_nets [join $tree_nets] -root_buf $clock_root_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -repair_clock_nets -distance_between_buffers $clock_buffer_distance \
  -macro_clustering_size $clock_gate_cluster_size -macro_clustering_max_diameter $clock_gate_cluster_diameter
set_dont_use $flow_dont_use

# Remove the builder's delay buffers on the compute clock, since its branches are balanced below
set delay_buffers {}
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]] && [clock_source [$inst findITerm A]] eq "clk"} {
    lappend delay_buffers [$inst getName]
  }
}
if {[llength $delay_buffers]} {
  remove_buffers {*}$delay_buffers
}
puts "cts: [llength $delay_buffers] delay buffers of the builder removed"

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

# Hang each memory on the nearest leaf buffer of the register trees of its clock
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
  if {$root eq "clk"} {
    set candidates {}
    foreach tap $taps {
      lappend candidates {*}[leaf_buffers [[lindex $tap 1] getName]]
    }
  } else {
    set candidates [leaf_buffers $root]
  }
  set nearest ""
  set best 0
  foreach buffer $candidates {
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

# Balance the compute clock's branches with propagated clocks
# Tiles aim earlier by their own insertion delay, so that their flops line up with the top's registers.
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
balance_clock_tree [[$block findBTerm clk] getNet] [tile_insertion_delay [dict get $tile_lib slow]] \
  $clock_balance_quantile $clock_balance_tolerance $clock_balance_step $clock_buffer

# Read the constraints again, so that port budgets count from the balanced tree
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
