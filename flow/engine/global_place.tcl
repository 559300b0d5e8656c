# Engine global placement

source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/report.tcl
source flow/engine/settings.tcl

open_engine_stage $build_dir/4_scan.odb
read_constraints $func_sdc
set_dont_use $flow_dont_use

free_test_controls

# Buffer every port
buffer_ports -buffer_cell $port_buffer

# Keep the loader by its port: an inclusive region from the operand pins up to the south tile row
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_x {}
foreach bterm [$block getBTerms] {
  if {[string match $south_operand_pins [$bterm getName]]} {
    set box [$bterm getBBox]
    lappend pin_x [$box xMin] [$box xMax]
  }
}
if {$pin_x eq ""} {
  stage_error "no operand pins ($south_operand_pins) for the loader region"
}
set pin_x [lsort -integer $pin_x]
set core [$block getCoreArea]
set tile_y ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    set y [[$inst getBBox] yMin]
    if {$tile_y eq "" || $y < $tile_y} {
      set tile_y $y
    }
  }
}
if {$tile_y eq ""} {
  stage_error "no $tile_master instance for the loader region"
}
set region [odb::dbRegion_create $block loader_region]
$region setRegionType INCLUSIVE
set x0 [lindex $pin_x 0]
set x1 [expr {min([lindex $pin_x end] + round($loader_region_east * $dbu), [$core xMax])}]
odb::dbBox_create $region $x0 [$core yMin] $x1 $tile_y
set group [odb::dbGroup_create $region loader_group]
set grouped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach pattern $loader_region_cells {
    if {[regexp $pattern $name]} {
      $group addInst $inst
      incr grouped
      break
    }
  }
}
if {$grouped == 0} {
  stage_error "no cell matched the loader region's patterns"
}
puts [format "loader region: %d cells in %.1f %.1f %.1f %.1f um" $grouped \
  [expr {double($x0) / $dbu}] [expr {double([$core yMin]) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($tile_y) / $dbu}]]

# Place at the starting density
# Timing-driven placement repairs the whole netlist at each of its passes, which took over 15 minutes a pass
# at 117,000 cells, so the place stage repairs the stitched netlist once instead.
global_placement -density $place_density -pad_left 1 -pad_right 1

# Drop the loader region once its cells are placed: the place stage's repair buffers and the operand
# port buffers belong to no group, and detailed placement would not legalize them inside the region
# (DPL-0036 at 1,085 cells in the first runs of engine-12)
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

# Move each tile's scalar register and its clock gate to the tile's scalar pins, in the spine
# Regions of this size made the placer diverge (GPL-0304), so the cells move after global placement,
# and the place stage legalizes them; the multiplexer in front of them stays where the placer put it.
for {set t 0} {$t < 8} {incr t} {
  set tile [$block findInst u_tile$t]
  if {$tile eq "NULL"} {
    stage_error "no instance u_tile$t for its scalar register"
  }
  set xs {}
  set ys {}
  foreach iterm [$tile getITerms] {
    if {[string match sc_data* [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
  }
  if {$xs eq ""} {
    stage_error "no sc_data pins on u_tile$t"
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set tile_box [$tile getBBox]
  set offset [expr {round($scalar_offset * $dbu)}]
  set x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
  # The pins face the spine: the north edge of a south-row tile, the south edge of a north-row tile
  if {abs([lindex $ys end] - [$tile_box yMax]) < abs([lindex $ys 0] - [$tile_box yMin])} {
    set y [expr {[$tile_box yMax] + $offset}]
  } else {
    set y [expr {[$tile_box yMin] - $offset}]
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[string first "u_sequencer/u_pds/g_scalar\\\[$t\\\]." [$inst getName]] == 0} {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
  if {$moved == 0} {
    stage_error "no scalar register of tile $t matched"
  }
  # Move the inverters and buffers between each register and its pin too: the scan flops drive QN,
  # and the placer left the inverter after each one beside the memories
  foreach iterm [$tile getITerms] {
    if {![string match sc_data* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {[string first "u_sequencer/u_pds/g_scalar\\\[$t\\\]." [$inst getName]] == 0} break
      set inputs {}
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          lappend inputs $pin
        }
      }
      if {[llength $inputs] != 1} {
        stage_error "[$inst getName] between a scalar register and u_tile$t/[[$iterm getMTerm] getName] is no inverter or buffer"
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr moved
      set net [[lindex $inputs 0] getNet]
    }
  }
  puts [format "scalar register %d: %d cells moved to %.1f %.1f um" $t $moved [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

estimate_parasitics -placement

check_supplies global_place
hold_test_controls
report_stage global_place 5_1_global_place
save_stage 5_1_global_place
