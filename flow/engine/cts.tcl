# Engine clock trees

source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/report.tcl
source flow/engine/settings.tcl
source flow/engine/routing.tcl
source flow/engine/timing.tcl
source flow/engine/clocks.tcl
source flow/engine/clock_trunk.tcl

# Clock cells
# At the slow corner the kit's BUFx12f drives 92 fF in 27 ps, where its BUFx24 takes 48 ps with more than
# twice the output slew, so the trunk, branches and trees use it. The SLVT ICGx8DC drives 23 fF in 28 ps,
# the LVT ICGx2 in 79 ps.
set node_buffer BUFx12f_ASAP7_75t_SL
set gate_cell ICGx8DC_ASAP7_75t_SL

# Registers on one clock gate
# A copy of the merge tree's gate with 606 registers had a tree 170 ps deep below it, which set the
# balancing target and clocked the gate that much ahead of its registers.
set gate_fanout 128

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

unset_dont_use [get_lib_cells [list $clock_buffer $node_buffer]]
repair_clock_inverters

# Set out the clock regions: five bands up the die and node columns over the tiles and in the channels
# between them
# The tiles block M1 to M6 and leave only M7 of the clock layers over them, so branches into the bands
# south and north of the spine run down the channels.
set channel_x [tile_channels]
set column_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    lassign [[$inst findITerm clk] getAvgXY] found x y
    lappend column_x $x
  }
}
set node_x [lsort -integer -unique [concat $column_x $channel_x]]
set band_edges [tile_row_edges]

# Split the clock gates by region, size them and place every gate at its registers
split_clock_gates clk $clock_gate_span $gate_fanout $band_edges $node_x
size_clock_gates clk $gate_cell
place_clock_gates clk
detailed_placement

# Run the trunk from the port up the west edge and east along the whole spine
# A trunk to the spine's centre with halves and columns behind it took 360 ps to the columns, and fed
# the western sinks back past the trunk's corner.
set port_box [[$block findBTerm clk] getBBox]
set port_x [expr {[$port_box xMax] / double($dbu) + 1.0}]
set port_y [expr {[$port_box yMin] / double($dbu)}]
lassign [spine_centre] centre_x centre_y
set centre_y [expr {$centre_y / double($dbu)}]
set trunk_end [expr {[lindex $channel_x end] / double($dbu)}]
set trunk_corners [list [list $port_x $port_y] [list $port_x $centre_y] [list $trunk_end $centre_y]]
set trunk_net [build_clock_trunk clk $node_buffer [points_along $trunk_corners $clock_trunk_step]]

# Note the trunk's taps on the spine: the net after each buffer there
set trunk_taps {}
set trunk_loads [$trunk_net getITerms]
foreach inst [$block getInsts] {
  if {![string match clk_trunk_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  if {abs($y / double($dbu) - $centre_y) > 1.0} continue
  dict set trunk_taps $x [[$inst findITerm Y] getNet]
}
set trunk_x [lsort -integer [dict keys $trunk_taps]]

# Return the trunk tap nearest to an x in dbu
proc nearest_trunk_tap {x} {
  set best [lindex $::trunk_x 0]
  foreach tap $::trunk_x {
    if {abs($tap - $x) < abs($best - $x)} {
      set best $tap
    }
  }
  return $best
}

# Return the branch buffer's net at a trunk tap, made on first use
# The trunk's buffers drive only the next one, the branch and a tile column's buffer, so that the trunk
# stays at about 53 ps a stage.
set branches {}
proc trunk_branch {x} {
  global branches trunk_taps node_buffer centre_y dbu
  if {![dict exists $branches $x]} {
    dict set branches $x [clock_buffer_at [dict get $trunk_taps $x] $node_buffer [expr {$x / double($dbu)}] $centre_y \
      clk_branch_[dict size $branches]]
  }
  return [dict get $branches $x]
}

# Hang the two tiles of each column on a buffer of their own on the spine, fed from the nearest trunk tap
# On the branch, whose wire also runs to the node chains, the far column's tiles were 64 ps behind their
# trunk tap, and 48 ps on a buffer of their own.
set tile_buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} continue
  set iterm [$inst findITerm clk]
  lassign [sink_location $iterm] x y
  if {![dict exists $tile_buffers $x]} {
    dict set tile_buffers $x [clock_buffer_at [dict get $trunk_taps [nearest_trunk_tap $x]] $node_buffer \
      [expr {$x / double($dbu)}] $centre_y clk_tile_[dict size $tile_buffers]]
  }
  move_loads [list $iterm] [dict get $tile_buffers $x]
}

# Hand each register to the node of its region, and each clock gate to the node of its registers' region
# A gate went by its own place before, and the off-macro move could put it across a tile row from its
# registers, so that neighbouring registers on a scan chain hung on nodes 120 um apart.
set nodes [dict create]
foreach iterm $trunk_loads {
  if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq $tile_master} continue
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set xs {}
    set ys {}
    foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
      if {![$sink isInputSignal]} continue
      lassign [sink_location $sink] x y
      lappend xs $x
      lappend ys $y
    }
    if {![llength $xs]} continue
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
  } else {
    lassign [sink_location $iterm] x y
  }
  dict lappend nodes [clock_region $x $y $band_edges $node_x] $iterm
}

# Feed each node from a branch buffer at the nearest trunk tap and put its clock gates straight on the node
set taps {}
set node_buffers {}
set index 0
dict for {key sinks} $nodes {
  if {![llength $sinks]} continue
  lassign $key row x_node
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [sink_location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set sink_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
  set sink_y [expr {$row eq "spine" ? $centre_y : [tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
  set feed_x [nearest_trunk_tap $x_node]
  set route_x $x_node
  if {$row ne "spine"} {
    set route_x [lindex $channel_x 0]
    foreach x $channel_x {
      if {abs($x - $x_node) < abs($route_x - $x_node)} {
        set route_x $x
      }
    }
  }
  set corners [list [list [expr {$feed_x / double($dbu)}] $centre_y] [list [expr {$route_x / double($dbu)}] $centre_y] \
    [list [expr {$route_x / double($dbu)}] $sink_y] [list $sink_x $sink_y]]
  set node_net [clock_chain [trunk_branch $feed_x] $node_buffer $corners $clock_trunk_step clk_node_$index]
  set gates {}
  set registers {}
  foreach iterm $sinks {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend gates $iterm
    } else {
      lappend registers $iterm
    }
  }
  move_loads $gates $node_net
  foreach driver [$node_net getITerms] {
    if {[$driver isOutputSignal]} {
      lappend node_buffers [$driver getInst]
    }
  }

  # Put the registers on taps of at most a gate's fanout each, so that every tree below the node is as
  # large as a gate's
  # One tap with the 1,357 registers of the west section grew a tree three levels deep beside the gates'
  # two.
  set sinks {}
  foreach iterm $registers {
    lassign [sink_location $iterm] x y
    lappend sinks [list $iterm $x $y]
  }
  set tap_count [expr {int(ceil([llength $sinks] / double($gate_fanout)))}]
  if {$tap_count} {
    set width [expr {[lindex [lsort -integer -index 1 $sinks] end 1] - [lindex [lsort -integer -index 1 $sinks] 0 1]}]
    set height [expr {[lindex [lsort -integer -index 2 $sinks] end 2] - [lindex [lsort -integer -index 2 $sinks] 0 2]}]
    set sinks [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set share [expr {int(ceil([llength $sinks] / double($tap_count)))}]
  }
  for {set part 0} {$part < $tap_count} {incr part} {
    set slice [lrange $sinks [expr {$part * $share}] [expr {($part + 1) * $share - 1}]]
    set tap_x [expr {[tcl::mathop::+ {*}[lmap sink $slice {lindex $sink 1}]] / double([llength $slice]) / $dbu}]
    set tap_y [expr {[tcl::mathop::+ {*}[lmap sink $slice {lindex $sink 2}]] / double([llength $slice]) / $dbu}]
    set tap_net [clock_buffer_at $node_net $node_buffer $tap_x $tap_y clk_node_${index}_tap_$part]
    move_loads [lmap sink $slice {lindex $sink 0}] $tap_net
    lappend taps [list $x_node $tap_net]
  }
  puts [format "cts: node %d (%s) at %.1f, %.1f um: %d clock gates, %d registers on %d taps" \
    $index $row $sink_x $sink_y [llength $gates] [llength $registers] $tap_count]
  incr index
}

# Estimate clock wires on the upper clock layers
set_wire_rc -clock -layer $clock_wire_layer

# Build the trees below the node taps, below each clock gate and for the fabric clock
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
clock_tree_synthesis -clk_nets [join $tree_nets] -root_buf $node_buffer -buf_list $node_buffer \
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

# Hang each memory of the compute clock on the nearest node and any other on the nearest leaf buffer of its
# register tree
# The register trees' leaves gather where the ungated registers are, up to 660 um from the eastern memories.
set memory_buffers 0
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
    set candidates $node_buffers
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
    stage_error "no clock buffer of $root for $name"
  }
  set leaf_net [[$nearest findITerm Y] getNet]

  # Drive the pin from a buffer beside it. A pin hung straight on a node 100 um away slews over 500 ps,
  # and its arrival then follows the wire, not the corner, so hold into the memory fails at FF.
  set memory_net [clock_buffer_at $leaf_net $clock_buffer [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    clk_memory_[incr memory_buffers]]
  $iterm connect $memory_net
  puts [format "cts: %s on %s by %s, %.1f um away" $name [$leaf_net getName] [$memory_net getName] \
    [expr {$best / double($dbu)}]]
}

# Buffer the long wires from the nodes to the memories
repair_clock_nets

# Balance the compute clock's branches with propagated clocks
# Tiles aim earlier by their own insertion delay, so that their flops line up with the top's registers.
# Memories aim earlier by a lead, because their typical view asks 50 ps of hold on every input. On the
# registers' target 4,341 memory inputs sat under the hold repair margin at the fast corner, down to
# -24.3 ps, and the paths into them took 8,312 of the 13,309 hold buffers. The lead moves the same time
# from the inputs' setup slack to the read paths'.
set memory_clock_lead 30
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
balance_clock_tree [[$block findBTerm clk] getNet] [tile_insertion_delay [dict get $tile_lib slow]] $memory_clock_lead \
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

# Repair slew again: setup repair left the loader head gate's enable at 491 ps of slew in run engine-11
free_test_controls
repair_design -max_utilization $repair_utilization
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
