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

# Return each tile's obstruction less the gcells along its edges, where nets reach the tile's pins and
# its unobstructed margin, with the first gcell row wholly below and above the tile
proc tile_interiors {gcell} {
  global tile_master
  set interiors {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne $tile_master} continue
    foreach obs [$master getObstructions] {
      if {[[$obs getTechLayer] getName] ne "M6"} continue
      set low [odb::new_Point [$obs xMin] [$obs yMin]]
      set high [odb::new_Point [$obs xMax] [$obs yMax]]
      [$inst getTransform] apply $low
      [$inst getTransform] apply $high
      lassign [lsort -integer [list [$low getX] [$high getX]]] x0 x1
      lassign [lsort -integer [list [$low getY] [$high getY]]] y0 y1
      lappend interiors [list [expr {$x0 + $gcell / 2}] [expr {$y0 + 2 * $gcell}] [expr {$x1 - $gcell / 2}] \
        [expr {$y1 - 2 * $gcell}] [expr {($y0 / $gcell - 1) * $gcell}] [expr {(($y1 + $gcell - 1) / $gcell) * $gcell}]]
    }
  }
  return $interiors
}

# Return the horizontal guides on M2 to M6 that cross a gcell inside a tile, each with its tile
proc tile_runs {interiors gcell} {
  set runs {}
  foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] ni {M2 M4 M6}} continue
      set box [$guide getBox]
      set first [expr {[$box xMin] + $gcell / 2}]
      set last [expr {[$box xMax] - $gcell / 2}]
      if {$last == $first} continue
      set row [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach interior $interiors {
        lassign $interior x0 y0 x1 y1
        if {$row > $y0 && $row < $y1 && $last > $x0 && $first < $x1} {
          lappend runs [list $net $guide $interior]
          break
        }
      }
    }
  }
  return $runs
}

# Add a guide for one gcell or a straight run of gcells
proc add_guide {net level via_level x0 y0 x1 y1} {
  set tech [[ord::get_db] getTech]
  odb::dbGuide_create $net [$tech findRoutingLayer $level] [$tech findRoutingLayer $via_level] \
    [odb::new_Rect $x0 $y0 $x1 $y1] 0
}

# Add the via guides between two layers at one gcell
proc add_guide_stack {net x0 y0 gcell from to} {
  lassign [lsort -integer [list $from $to]] low high
  for {set level $low} {$level < $high} {incr level} {
    add_guide $net $level [expr {$level + 1}] $x0 $y0 [expr {$x0 + $gcell}] [expr {$y0 + $gcell}]
  }
}

# Move the horizontal runs inside the tiles to the gcell row beyond the nearer tile edge
# The tiles obstruct M1 to M6 and M7 over them is vertical, so a horizontal step inside a tile has no
# capacity, but the router leaves some such steps as overflow. Detailed routing then draws them on M6
# through the tile's obstruction and its M6 supply straps: in run engine-30 all 16 markers, on five nets,
# lay on such steps. The vertical guides at a run's ends are extended to the new row, on M7 over the tile
# and on their own layer beside it. A run with a branch between its ends is left and reported.
set block [ord::get_db_block]
set gcell [lindex [[$block getGCellGrid] getGridX] 1]
set interiors [tile_interiors $gcell]
set moved_nets {}
set removed {}
foreach run [tile_runs $interiors $gcell] {
  lassign $run net guide interior
  if {$guide in $removed} continue
  lassign $interior x0 y0 x1 y1 below above
  set box [$guide getBox]
  set xmin [$box xMin]
  set xmax [$box xMax]
  set row [$box yMin]
  set level [[$guide getLayer] getRoutingLevel]
  set new_row [expr {$row - $below <= $above - $row ? $below : $above}]
  set ends [list $xmin [expr {$xmax - $gcell}]]

  # Find the run's guides in the tile, the vertical layer at each end and any branch between the ends
  set doomed {}
  set branch 0
  set end_levels [dict create]
  foreach other [$net getGuides] {
    set other_box [$other getBox]
    set other_level [[$other getLayer] getRoutingLevel]
    set at_end [lsearch -exact -integer $ends [$other_box xMin]]
    set in_row [expr {[$other_box yMin] <= $row && [$other_box yMax] >= $row + $gcell}]
    set between [expr {[$other_box xMin] > $xmin && [$other_box xMax] < $xmax && $at_end < 0}]
    if {$in_row && $between && [$other_box dx] == $gcell} {
      set branch 1
    }
    if {[$other_box yMin] == $row && [$other_box yMax] == $row + $gcell && [$other_box xMin] >= $xmin \
          && [$other_box xMax] <= $xmax && $other_level >= 2 && $other_level <= 6} {
      set centre [expr {[$other_box xMin] + $gcell / 2}]
      if {$other eq $guide || ($centre > $x0 && $centre < $x1)} {
        lappend doomed $other
        continue
      }
    }
    if {$in_row && $at_end >= 0 && [$other_box dx] == $gcell && [$other_box dy] > $gcell} {
      set end [lindex $ends $at_end]
      if {![dict exists $end_levels $end] || [dict get $end_levels $end] > $other_level} {
        dict set end_levels $end $other_level
      }
    }
  }
  if {$branch} {
    puts "global route: run of [$net getName] at y [expr {$row / 1000.0}] has a branch, left in the tile"
    continue
  }

  # Add the new row, the end verticals up or down to it and the vias at both rows
  set span_low [expr {min($row, $new_row)}]
  set span_high [expr {max($row, $new_row) + $gcell}]
  foreach end $ends {
    set centre [expr {$end + $gcell / 2}]
    set inside [expr {$centre > $x0 && $centre < $x1}]
    if {$inside} {
      set end_level 7
    } elseif {[dict exists $end_levels $end]} {
      set end_level [dict get $end_levels $end]
    } else {
      set end_level [expr {$level + 1}]
    }
    add_guide $net $end_level $end_level $end $span_low [expr {$end + $gcell}] $span_high
    add_guide_stack $net $end $new_row $gcell $level $end_level
    if {!$inside} {
      add_guide_stack $net $end $row $gcell $level $end_level
    }
  }
  add_guide $net $level $level $xmin $new_row $xmax [expr {$new_row + $gcell}]
  foreach other [lsort -unique $doomed] {
    odb::dbGuide_destroy $other
    lappend removed $other
  }
  lappend moved_nets [$net getName]
}
set left_runs [llength [tile_runs $interiors $gcell]]
puts "global route: [llength $moved_nets] runs moved out of the tiles ([lsort -unique $moved_nets]), $left_runs left"

# Keep the overflow for the detailed routing stage's figures
set file [open $report_dir/6_2_global_route.txt w]
puts $file "global route: overflow $overflow"
puts $file "global route: tile runs moved [llength $moved_nets], left $left_runs"
close $file
check_supplies global_route
save_stage 6_2_global_route
puts [exec cat $report_dir/6_2_global_route.txt]
