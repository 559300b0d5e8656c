# Tile ECO

source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/report.tcl
source flow/tile/settings.tcl
source flow/tile/backend_settings.tcl
source flow/tile/eco_reports.tcl

# Extract the routed tile in a session of its own. Extraction rewrites the wires that it reads and
# drops the router's patches, so this session keeps the routed wires as they are for the router.
set routed_spef $build_dir/6_3_eco_routed.spef
set extract_script [file normalize $build_dir/6_3_eco_extract.tcl]
set file [open $extract_script w]
puts $file "source flow/common/setup.tcl"
puts $file "source flow/tile/backend_settings.tcl"
puts $file "open_stage $build_dir/6_2_route.odb"
puts $file "define_process_corner -ext_model_index 0 X"
puts $file "extract_parasitics -ext_model_file \$extraction_rules"
puts $file "write_spef $routed_spef"
close $file
file mkdir $build_dir/logs
puts "extracting $build_dir/6_2_route.odb in a separate session"
if {[catch {exec openroad -exit -no_init -no_splash -threads $::env(THREADS) $extract_script \
      >& $build_dir/logs/6_3_eco_extract.log} message]} {
  stage_error "extraction of 6_2_route.odb failed, see $build_dir/logs/6_3_eco_extract.log: $message"
}

open_corners $build_dir/6_2_route.odb
set ::clock_tree_built 1
read_constraints constraints/tile_func.sdc
set_dont_use $flow_dont_use
set_routing_layers -signal M2-$max_routing_layer -clock $clock_layers
set_global_routing_layer_adjustment M2-$max_routing_layer $routing_adjustment
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Return a master's name without its Vt flavour, whose cells share one layout of pins
proc footprint {master} {
  return [regsub {_(L|R|SL)$} $master ""]
}

# Return each instance's master, location and orientation
proc instance_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# Legalize with the cells of a state list that kept their footprint and place locked, so that only new,
# resized and moved cells move
proc legalize_changed {states} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $states $name]} continue
    lassign [dict get $states $name] master location orient
    if {[footprint $master] ne [footprint [[$inst getMaster] getName]] || $location ne [$inst getLocation] ||
        $orient ne [$inst getOrient]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Time the routed tile
read_corner_parasitics $routed_spef
report_corners eco 6_3_eco_before "extracted parasitics, before the ECO"
report_insertion eco $report_dir/6_3_eco_clock_before.txt slow
set misses_before [electrical_misses $report_dir/6_3_eco_before_electrical.rpt]
puts "eco: electrical misses before the ECO: $misses_before"

# Open the routed database for incremental changes
remove_fillers
global_route -start_incremental
set states_before [instance_states]

# Run the placer once with every cell locked. Buffer insertion legalizes through the placer's grid and
# crashed in pointOffMacro before the placer had run in the session.
legalize_changed $states_before

# Find the clock sinks far from their leaf buffer. The tree builder clustered four port registers at the
# west edge with a leaf buffer 75 um east of them, which put them 58 ps behind the mean with 82 ps of slew
# at TT. Every other sink lies within 55 um of its leaf buffer.
set far_limit 60.0
set far_sinks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_buffer} continue
  set leaf [[$inst findITerm Y] getNet]
  if {$leaf eq "NULL"} continue
  lassign [$inst getLocation] x0 y0
  foreach iterm [$leaf getITerms] {
    set sink [$iterm getInst]
    if {![$iterm isInputSignal] || ![[$sink getMaster] isSequential]} continue
    # Clock pins only: repair_design uses the clock buffer's cell too, and on run tile-16 one of its
    # buffers (place4442) drives the scan enables of 8 flops over 60 um, which this search took for a
    # leaf and tapped
    if {[[$iterm getMTerm] getName] ne "CLK"} continue
    lassign [$sink getLocation] x y
    if {(abs($x - $x0) + abs($y - $y0)) / double($dbu) > $far_limit} {
      dict lappend far_sinks $inst $iterm
    }
  }
}

# Drive each leaf's far sinks from the net one level ahead of the leaf buffer's input, by one buffer
# halfway to them, in place of two levels and the long leaf wire
set tap_pins {}
set taps 0
unset_dont_use [get_lib_cells $clock_buffer]
dict for {leaf_buffer iterms} $far_sinks {
  # With one load pin insert_buffer ignores -net and buffers the pin on its own leaf net, which adds a
  # stage instead of taking one away (run tile-20: two single far sinks)
  if {[llength $iterms] < 2} {
    puts "eco: 1 far sink of [$leaf_buffer getName] left on its leaf"
    continue
  }
  set pins {}
  set sink_x 0.0
  set sink_y 0.0
  foreach iterm $iterms {
    set sink [$iterm getInst]
    lappend pins [get_pins "[$sink getName]/[[$iterm getMTerm] getName]"]
    lassign [$sink getLocation] x y
    set sink_x [expr {$sink_x + $x / double($dbu) / [llength $iterms]}]
    set sink_y [expr {$sink_y + $y / double($dbu) / [llength $iterms]}]
  }
  set upper [[[[$leaf_buffer findITerm A] getNet] getFirstOutput] getInst]
  set root_net [[$upper findITerm A] getNet]
  lassign [[[$root_net getFirstOutput] getInst] getLocation] x y
  set tap_x [expr {($x / double($dbu) + $sink_x) / 2.0}]
  set tap_y [expr {($y / double($dbu) + $sink_y) / 2.0}]
  puts "eco: [llength $pins] sinks of [$leaf_buffer getName] from [$root_net getName] by a buffer at $tap_x $tap_y um"
  insert_buffer -buffer_cell $clock_buffer -net [get_nets [$root_net getName]] -load_pins $pins \
    -load_pins_on_diff_nets -location [list $tap_x $tap_y] -buffer_name clkbuf_eco_tap_$taps \
    -net_name clknet_eco_tap_$taps
  lappend tap_pins {*}$pins
  incr taps
}
set_dont_use $flow_dont_use

# Repair the slew misses that the extracted parasitics show. repair_design judges slew on its own wire
# estimate, which on run tile-20 passed nets that read up to 476 ps on the extracted parasitics: 61 pins
# over the kit's 320 ps on 15 nets, each a weak driver (OA21x2, AND4x1, OR3x1, INVx1, BUFx3 to BUFx16f)
# over 50 to 100 um. The static timer reads these nets' extracted parasitics, so each round takes the
# nets with a load over the limit less the ECO's slew margin, gives the driver the next drive strength of
# its function and Vt (the net and its parasitics stay the same), and where there is none drives the
# net's loads from a buffer beside the driver.
proc drive_strength {master} {
  if {![regexp {^(.*)x(\d+)(f?)_ASAP7_75t_(L|R|SL)$} $master -> family drive suffix vt]} {
    return {}
  }
  return [list $family $drive $vt]
}

proc stronger_master {master} {
  global flow_dont_use
  lassign [drive_strength $master] family drive vt
  if {$family eq ""} {
    return ""
  }
  set best ""
  set best_drive 0
  foreach cell [get_lib_cells -quiet ${family}x*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    lassign [drive_strength $name] other other_drive
    if {$other ne $family || $other_drive <= $drive} continue
    set barred 0
    foreach pattern $flow_dont_use {
      if {[string match $pattern $name] && ![string match *_ASAP7_75t_SL $pattern]} {
        set barred 1
      }
    }
    if {$barred || [[ord::get_db] findMaster $name] eq "NULL"} continue
    if {$best eq "" || $other_drive < $best_drive} {
      set best $name
      set best_drive $other_drive
    }
  }
  return $best
}

proc repair_extracted_slew {margin rounds} {
  global report_dir
  set block [ord::get_db_block]
  set db [ord::get_db]
  set_max_transition [expr {320.0 * (100 - $margin) / 100.0}] [current_design]
  set upsized 0
  set buffered 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set rpt $report_dir/6_3_eco_slew_round_$round.rpt
    report_check_types -max_slew -violators -digits 1 > $rpt
    # Find each pin's net and driver in the database. With the timer's pin and net queries here, the
    # ECO session on run tile-20 crashed (signal 11) in this loop; the same queries ran in a session of
    # their own.
    set nets [dict create]
    foreach line [split [exec cat $rpt] "\n"] {
      if {![regexp {^(\S+)/([^/\s]+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> inst_name pin_name]} continue
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} continue
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[$net getSigType] eq "CLOCK"} continue
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          dict set nets [$net getName] $other
        }
      }
    }
    puts "eco: slew round $round: [dict size $nets] nets over the limit less $margin%"
    if {![dict size $nets]} break
    dict for {net_name driver} $nets {
      set inst [$driver getInst]
      set stronger [stronger_master [[$inst getMaster] getName]]
      if {$stronger ne ""} {
        replace_cell [get_cells [$inst getName]] $stronger
        incr upsized
        continue
      }
      # The strongest of its kind already: a buffer beside the driver takes the loads
      set loads {}
      foreach other [[$driver getNet] getITerms] {
        if {[$other isInputSignal]} {
          lappend loads [get_pins "[[$other getInst] getName]/[[$other getMTerm] getName]"]
        }
      }
      lassign [$inst getLocation] x y
      set dbu [$block getDbUnitsPerMicron]
      insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net [get_nets $net_name] -load_pins $loads \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_slew_buffer_$buffered -net_name eco_slew_net_$buffered
      incr buffered
    }
  }
  set_max_transition 320 [current_design]
  puts "eco: slew repair on extracted parasitics: $upsized drivers upsized, $buffered buffers"
  return [list $upsized $buffered]
}

set slew_repair [repair_extracted_slew $eco_slew_margin 3]

# Repair slew, capacitance and fanout with scan enable loads in view
free_test_controls
repair_design -slew_margin $eco_slew_margin -max_utilization $repair_utilization

# Repair functional setup with SLVT allowed
hold_test_controls
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $flow_dont_use_slvt
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_utilization
set_dont_use $flow_dont_use

# Repair hold at both corners with shift paths in view
free_test_controls
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization
set_dont_use $flow_dont_use
hold_test_controls
lassign [slvt_share] share fast
if {$share > $slvt_limit} {
  stage_error [format "SLVT share %.1f%% over the specification's %.0f%%" $share $slvt_limit]
}

# Legalize only the new, resized and moved cells
legalize_changed $states_before
check_legal eco

# Count the changed cells
set states_after [instance_states]
set added 0
set resized 0
set swapped 0
set removed 0
set changed {}
dict for {name state} $states_after {
  if {![dict exists $states_before $name]} {
    incr added
    lappend changed $name
    continue
  }
  lassign [dict get $states_before $name] before location orient
  set after [lindex $state 0]
  if {[footprint $before] ne [footprint $after]} {
    incr resized
  } elseif {$before ne $after} {
    incr swapped
  }
  if {[footprint $before] ne [footprint $after] || $location ne [lindex $state 1] || $orient ne [lindex $state 2]} {
    lappend changed $name
  }
}
dict for {name state} $states_before {
  if {![dict exists $states_after $name]} {
    incr removed
  }
}
puts "eco: $added cells added, $resized resized, $swapped swapped in Vt, $removed removed"

# Drop the wires of every signal net, so that the tile is routed again from scratch.
# The router, as installed and called here, takes a routed tile with a few dropped nets as a fresh
# routing in its first pass (pin access and track assignment of every net; a probe on run tile-16 with
# 10 dropped nets); and with most wires kept, run tile-16's ECO stopped twice at a pin without an access
# point (DRT-1231) on cells it had not changed, after a first pass that left 42,322 markers against a
# fresh routing's 27,476.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: wires of $rerouted nets dropped; [llength $changed] cells changed"

# Save the repaired tile without signal wires for the routing stage, which routes it from scratch in a
# session of its own
# The incremental global route gave the changed nets guides around the congested middle of the tile: in
# run tile-22 the upsized column buffer driver's net had guides from x 4.6 to 99.2 um for cells between
# 22.1 and 63.8 um, three times its routed capacitance, and setup fell to -215.6 ps with 108 slew misses.
# A full global route after the incremental one in this session crashed (signal 11) in run tile-23.
save_stage 6_3_eco_repaired

# Write the repair figures and the moved clock sinks for the checks stage
set file [open $report_dir/6_3_eco_repairs.txt w]
puts $file "eco: cells added $added, resized $resized, swapped in Vt $swapped, removed $removed"
puts $file "eco: nets routed again $rerouted (every signal net)"
puts $file "eco: slew repair on extracted parasitics: [lindex $slew_repair 0] drivers upsized, [lindex $slew_repair 1] buffers"
puts $file "eco: electrical misses before the ECO $misses_before"
close $file
set file [open $report_dir/6_3_eco_taps.txt w]
foreach pin $tap_pins {
  puts $file [get_full_name $pin]
}
close $file
puts [exec cat $report_dir/6_3_eco_repairs.txt]
