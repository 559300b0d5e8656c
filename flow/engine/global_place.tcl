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

# Keep the loader's operand port by its pins, in an inclusive region from the pins up to the south tile row,
# and the loader's core in the spine above it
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
set spine_y1 ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    set y [[$inst getBBox] yMin]
    if {$tile_y eq "" || $y < $tile_y} {
      set tile_y $y
    }
    if {$spine_y1 eq "" || $y > $spine_y1} {
      set spine_y1 $y
    }
  }
}
if {$tile_y eq ""} {
  stage_error "no $tile_master instance for the loader region"
}
# The spine runs from the south row's top edge to the north row's bottom edge
set spine_y0 ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master && [[$inst getBBox] yMin] == $tile_y} {
    set spine_y0 [[$inst getBBox] yMax]
  }
}
set x0 [lindex $pin_x 0]
set x1 [expr {min([lindex $pin_x end] + round($loader_region_east * $dbu), [$core xMax])}]
set loader_regions [list \
  loader_port $loader_port_cells [list $x0 [$core yMin] $x1 $tile_y] \
  loader_core $loader_core_cells [list $x0 $spine_y0 $x1 $spine_y1]]
set loader_groups {}
set claimed [dict create]
foreach {name patterns box} $loader_regions {
  set region [odb::dbRegion_create $block ${name}_region]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region ${name}_group]
  set grouped 0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {[dict exists $claimed $inst_name]} continue
    foreach pattern $patterns {
      if {[regexp $pattern $inst_name]} {
        $group addInst $inst
        dict set claimed $inst_name 1
        incr grouped
        break
      }
    }
  }
  if {$grouped == 0} {
    stage_error "no cell matched the patterns of region $name"
  }
  lappend loader_groups $group $region
  lassign $box bx0 by0 bx1 by1
  puts [format "%s region: %d cells in %.1f %.1f %.1f %.1f um" $name $grouped \
    [expr {double($bx0) / $dbu}] [expr {double($by0) / $dbu}] [expr {double($bx1) / $dbu}] [expr {double($by1) / $dbu}]]
}

# Place at the starting density
# Timing-driven placement repairs the whole netlist at each of its passes, which took over 15 minutes a pass
# at 117,000 cells, so the place stage repairs the stitched netlist once instead.
global_placement -density $place_density -pad_left 1 -pad_right 1

# Drop the loader region once its cells are placed: the place stage's repair buffers and the operand
# port buffers belong to no group, and detailed placement would not legalize them inside the region
# (DPL-0036 at 1,085 cells in the first runs of engine-12)
foreach {group region} $loader_groups {
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# Move each tile's feed registers (scalar, preload) and their clock gates to the tile's pins, in the spine
# Regions of this size made the placer diverge (GPL-0304), so the cells move after global placement,
# and the place stage legalizes them; the multiplexer in front of them stays where the placer put it.
dict for {feed group} $feed_groups {
  set prefix [dict get $group cells]
  set memory_x ""
  foreach name [dict get $group memories] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      stage_error "no memory $name for the $feed registers"
    }
    set box [$inst getBBox]
    set mx [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$memory_x eq "" || $mx < $memory_x} {
      set memory_x $mx
    }
  }
  for {set t 0} {$t < 8} {incr t} {
    # A tile that the group does not list keeps its registers where the placer put them
    if {![dict exists $group toward $t]} continue
    set tile [$block findInst u_tile$t]
    if {$tile eq "NULL"} {
      stage_error "no instance u_tile$t for its $feed register"
    }
    set xs {}
    set ys {}
    foreach iterm [$tile getITerms] {
      if {[string match [dict get $group pins] [[$iterm getMTerm] getName]]} {
        set box [$iterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
      }
    }
    if {$xs eq ""} {
      stage_error "no [dict get $group pins] pins on u_tile$t"
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set tile_box [$tile getBBox]
    set offset [expr {round($feed_offset * $dbu)}]
    set x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
    # Tiles far from the memories take their register part of the way toward them
    set toward [dict get $group toward $t]
    if {$toward > 0} {
      set x [expr {round($x + $toward * ($memory_x - $x))}]
    }
    # The pins face the spine: the north edge of a south-row tile, the south edge of a north-row tile
    if {abs([lindex $ys end] - [$tile_box yMax]) < abs([lindex $ys 0] - [$tile_box yMin])} {
      set y [expr {[$tile_box yMax] + $offset}]
    } else {
      set y [expr {[$tile_box yMin] - $offset}]
    }
    set own "$prefix\\\[$t\\\]."
    set moved 0
    foreach inst [$block getInsts] {
      if {[string first $own [$inst getName]] == 0} {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr moved
      }
    }
    if {$moved == 0} {
      stage_error "no $feed register of tile $t matched"
    }
    # A register moved toward the memories takes the logic in front of its D input with it, through
    # gates whose output drives that logic alone, up to feed_cone_depth gates deep: global placement
    # put that logic beside the register's place before the move, and left as it was, the path ran
    # out to it and back (run engine-24's placement: the preload select's last gate beside tile 0's
    # pins, between two runs of wire buffers, -110.7 ps into the place stage's repair)
    if {$toward > 0} {
      set sinks {}
      foreach inst [$block getInsts] {
        if {[string first $own [$inst getName]] != 0} continue
        set d [$inst findITerm D]
        if {$d ne "NULL"} {
          lappend sinks $d
        }
      }
      for {set level 0} {$level < $feed_cone_depth && [llength $sinks] > 0} {incr level} {
        set next {}
        foreach sink $sinks {
          set net [$sink getNet]
          if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
          if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} continue
          set driver [$net getFirstOutput]
          if {$driver eq "NULL"} continue
          set inst [$driver getInst]
          set master [$inst getMaster]
          if {[$master isBlock] || [$master isSequential] || [string first $own [$inst getName]] == 0} continue
          $inst setLocation $x $y
          $inst setPlacementStatus PLACED
          incr moved
          foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
              lappend next $pin
            }
          }
        }
        set sinks $next
      }
    }
    # Move the inverters and buffers between each register and its pin too: the scan flops drive QN,
    # and the placer left the inverter after each one beside the memories
    foreach iterm [$tile getITerms] {
      if {![string match [dict get $group pins] [[$iterm getMTerm] getName]]} continue
      set net [$iterm getNet]
      while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[string first $own [$inst getName]] == 0} break
        set inputs {}
        foreach pin [$inst getITerms] {
          if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
            lappend inputs $pin
          }
        }
        if {[llength $inputs] != 1} {
          stage_error "[$inst getName] between a $feed register and u_tile$t/[[$iterm getMTerm] getName] is no inverter or buffer"
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr moved
        set net [[lindex $inputs 0] getNet]
      }
    }
    puts [format "%s register %d: %d cells moved to %.1f %.1f um" $feed $t $moved [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}

estimate_parasitics -placement

check_supplies global_place
hold_test_controls
report_stage global_place 5_1_global_place
save_stage 5_1_global_place
