# Engine floorplan

source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/engine/settings.tcl

# Read the netlist with the tile and memory abstracts
read_kit_lef
read_lef $tile_lef
foreach macro $memory_macros {
  read_lef $platform_dir/lef/$macro.lef
}
read_kit_liberty SS
read_macro_views SS
read_verilog $build_dir/1_synth.v
link_design $design
source $platform_dir/setRC.tcl

# Check the constraints against the netlist
read_constraints $func_sdc
check_constraints floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Return a master's width and height in um
proc master_size {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    stage_error "no master $name"
  }
  return [list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]]
}

# Return the one instance whose name matches a pattern
proc find_instance {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    stage_error "[llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

# Round a coordinate down to a grid
proc snap {value grid} {
  return [format %.3f [expr {floor($value / $grid + 1e-6) * $grid}]]
}

# Place a macro by the lower left corner of its outline
proc place_at {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# Sizes of the tile and the memories
lassign [master_size $tile_master] tile_w tile_h
lassign [master_size fakeram7_256x256] wide_w wide_h
lassign [master_size fakeram7_64x256] kv_w kv_h
lassign [master_size fakeram_256x128] acc_w acc_h
lassign [master_size fakeram7_128x64] ld_w ld_h
set site_w 0.054
set row_h 0.270

# Widths across: west strip, dQ pair, four tile columns, east pairs
set band_h $wide_h
set pair_w [expr {$kv_w + $pair_channel + $wide_w}]
set dq_pair_w [expr {2 * $wide_w + $pair_channel}]
set east_w [expr {2 * $acc_w + $pair_channel}]
set column_pitch [expr {$tile_w + $tile_channel}]
set core_x0 $die_margin
set core_y0 $die_margin
set dq_x [expr {$core_x0 + $west_strip}]
set columns_x [snap [expr {$dq_x + $dq_pair_w + $section_gap + $tile_snap_x}] $tile_snap_x]
set columns_end [expr {$columns_x + 4 * $tile_w + 3 * $tile_channel}]
set east_x [snap [expr {$columns_end + $section_gap}] $memory_snap_x]
set core_x1 [expr {ceil(($east_x + $east_w) / $site_w) * $site_w}]

# Heights up: south band, strip, tile row 0, spine, tile row 1, strip, north band
set row0_y [snap [expr {$core_y0 + $band_h + $logic_strip + $tile_snap_y}] $tile_snap_y]
set spine_y [expr {$row0_y + $tile_h}]
set row1_y [snap [expr {$spine_y + $spine_height + $tile_snap_y}] $tile_snap_y]
set north_strip_y [expr {$row1_y + $tile_h}]
set core_y1 [expr {ceil(($north_strip_y + $logic_strip + $band_h) / $row_h) * $row_h}]
set north_band_y [snap [expr {$core_y1 - $band_h}] $memory_snap_y]
set die_w [format %.3f [expr {$core_x1 + $die_margin}]]
set die_h [format %.3f [expr {$core_y1 + $die_margin}]]

initialize_floorplan -die_area [list 0 0 $die_w $die_h] -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Place the tiles: column t/2, south row for even t with the pin edge up, north row mirrored
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    regexp {u_tile(\d+)$} [$inst getName] -> index
    lappend tiles [list $index $inst]
  }
}
if {[llength $tiles] != 8} {
  stage_error "[llength $tiles] tiles in the netlist, 8 expected"
}
foreach item [lsort -integer -index 0 $tiles] {
  lassign $item index inst
  set x [expr {$columns_x + ($index / 2) * $column_pitch}]
  if {$index % 2} {
    place_at $inst $x $row1_y MX
  } else {
    place_at $inst $x $row0_y R0
  }
}

# Place each column's K/V and Q or dO pair with their pin edges facing a shared channel
for {set column 0} {$column < 4} {incr column} {
  set pair_x [snap [expr {$columns_x + $column * $column_pitch + ($tile_w - $pair_w) / 2}] $memory_snap_x]
  set wide_x [snap [expr {$pair_x + $kv_w + $pair_channel}] $memory_snap_x]
  lassign [lindex $south_pairs $column] kv wide
  place_at [find_instance "^u_sram_${kv}\[./\]u_macro\$"] $pair_x [snap [expr {$core_y0 + $band_h - $kv_h}] $memory_snap_y] MY
  place_at [find_instance "^u_sram_${wide}\[./\]u_macro\$"] $wide_x $core_y0 R0
  lassign [lindex $north_pairs $column] kv wide
  place_at [find_instance "^u_sram_${kv}\[./\]u_macro\$"] $pair_x $north_band_y R180
  place_at [find_instance "^u_sram_${wide}\[./\]u_macro\$"] $wide_x $north_band_y MX
}

# Place the staged dQ pair at the west end of the south band
place_at [find_instance {^u_sram_dq0[./]u_macro$}] $dq_x $core_y0 MY
place_at [find_instance {^u_sram_dq1[./]u_macro$}] [snap [expr {$dq_x + $wide_w + $pair_channel}] $memory_snap_x] $core_y0 R0

# Place L/D in the south band's gap between column 1's pair and column 2's, centred, its top against the
# strip and its pins west. The loader writes it from the operand port below the centre of the spine, and
# the L/D feeder reads it into every tile: at the west end of the north band (run engine-18) the write
# crossed about 650 um and the read into tile 6 about 800 um, the worst paths on global-route parasitics.
set gap_x0 [[[find_instance "^u_sram_[lindex $south_pairs 1 1]\[./\]u_macro\$"] getBBox] xMax]
set gap_x1 [[[find_instance "^u_sram_[lindex $south_pairs 2 0]\[./\]u_macro\$"] getBBox] xMin]
set ld_x [snap [expr {($gap_x0 + $gap_x1) / 2.0 / $dbu - $ld_w / 2}] $memory_snap_x]
place_at [find_instance {^u_sram_ld[./]u_macro$}] $ld_x [snap [expr {$core_y0 + $band_h - $ld_h}] $memory_snap_y] R0

# Place the 256x128 pairs at the east end: P/dS north, dK at the spine, dV south
set spine_middle [expr {$spine_y + ($row1_y - $spine_y) / 2.0}]
set east_rows [list \
  [list [snap [expr {$core_y1 - $acc_h}] $memory_snap_y] R180 MX] \
  [list [snap [expr {$spine_middle - $acc_h / 2}] $memory_snap_y] MY R0] \
  [list $core_y0 MY R0]]
set east_right_x [snap [expr {$east_x + $acc_w + $pair_channel}] $memory_snap_x]
foreach pair $east_pairs row $east_rows {
  lassign $pair left right
  lassign $row y left_orient right_orient
  place_at [find_instance "^u_sram_${left}\[./\]u_macro\$"] $east_x $y $left_orient
  place_at [find_instance "^u_sram_${right}\[./\]u_macro\$"] $east_right_x $y $right_orient
}
check_macros floorplan

# Count placed macros against the plan
set memories 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] in $memory_macros} {
    incr memories
  }
}
if {$memories != 25} {
  stage_error "$memories memories placed, 25 expected"
}

# Remove rows from a region, keeping the parts of each row on either side
proc cut_rows_in {x0 x1 y0 y1} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
    set site [$row getSite]
    set site_w [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set left [expr {($x0 - [$box xMin]) / $site_w}]
    set right_x [expr {[$box xMin] + int(ceil(($x1 - [$box xMin]) / double($site_w))) * $site_w}]
    set right [expr {([$box xMax] - $right_x) / $site_w}]
    odb::dbRow_destroy $row
    if {$left > 0} {
      odb::dbRow_create $::block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $left $site_w
    }
    if {$right > 0} {
      odb::dbRow_create $::block ${name}_east $site $right_x [$box yMin] $orient HORIZONTAL $right $site_w
    }
  }
}

# Keep logic out of the channels between the tiles of a row
set channels {}
foreach item [lsort -integer -index 0 $tiles] {
  lassign $item index inst
  set neighbour [lindex [lsearch -inline -integer -index 0 $tiles [expr {$index + 2}]] 1]
  if {$neighbour eq ""} continue
  set left [$inst getBBox]
  set right [$neighbour getBBox]
  cut_rows_in [$left xMax] [$right xMin] [$left yMin] [$left yMax]
  set region [list [expr {[$left xMax] / double($dbu)}] [expr {[$left yMin] / double($dbu)}] \
    [expr {[$right xMin] / double($dbu)}] [expr {[$left yMax] / double($dbu)}]]
  create_blockage -region $region
  lappend channels [format %.3f [expr {[lindex $region 2] - [lindex $region 0]}]]
}

# Insert taps and end caps, with rows cut back from every macro
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Collect port names for each pin group, each port in exactly one group
set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set taken {clk}
proc pin_group {patterns} {
  set group {}
  foreach pattern $patterns {
    foreach port [lsort -dictionary $::ports] {
      if {[string match $pattern $port] && $port ni $::taken} {
        lappend group $port
        lappend ::taken $port
      }
    }
  }
  return $group
}
set test_group [pin_group $west_test_pins]
set return_group [pin_group $west_return_pins]
set fabric_group [pin_group $west_fabric_pins]
set result_group [pin_group $south_result_pins]
set operand_group [pin_group $south_operand_pins]
set loose {}
foreach port $ports {
  if {$port ni $taken} {
    lappend loose $port
  }
}
if {[llength $loose]} {
  stage_error "ports in no pin group: [lrange $loose 0 20]"
}

# Put the clock at the southwest corner
place_pin -pin_name clk -layer $clock_pin_layer -location [list 0 [expr {$core_y0 + 1.0}]] \
  -pin_size {0.2 0.024} -force_to_die_boundary

# Put test, return and fabric ports on the west edge, south to north
set band_top [expr {$core_y0 + $band_h}]
set_io_pin_constraint -pin_names $test_group -region "left:[expr {$core_y0 + 3.0}]-[expr {$band_top - 4.0}]"
set_io_pin_constraint -pin_names $return_group -region "left:$band_top-$spine_y"
set_io_pin_constraint -pin_names $fabric_group -region "left:$spine_y-[expr {$row1_y + $tile_h / 2}]"

# Put result-out west of operand-in on the south edge
set south_split [expr {$columns_x + 1.5 * $column_pitch}]
set_io_pin_constraint -pin_names $result_group -region "bottom:[expr {$dq_x + $dq_pair_w}]-$south_split"
set_io_pin_constraint -pin_names $operand_group -region "bottom:$south_split-$columns_end"
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -corner_avoidance $pin_corner_keepout -min_distance 2 -min_distance_in_tracks

# Check every pin's edge
set wrong {}
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name ni $ports} continue
  set box [$bterm getBBox]
  set west [expr {[$box xMin] <= [$die xMin] + $dbu}]
  set south [expr {[$box yMin] <= [$die yMin] + $dbu}]
  if {$name in [concat clk $test_group $return_group $fabric_group] && !$west} {
    lappend wrong $name
  }
  if {$name in [concat $result_group $operand_group] && !$south} {
    lappend wrong $name
  }
}
if {[llength $wrong]} {
  stage_error "pins off their edge: [lrange $wrong 0 20]"
}

# Sum the standard cell area for the free core area
set cell_area 0.0
set cells 0
set flops 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros [list [$inst getName] $inst]
    continue
  }
  if {[string match TAPCELL* [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isSequential] && ![string match ICG* [$master getName]]} {
    incr flops
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu) / $dbu}]
}

# Report the outline
set summary [open $report_dir/2_floorplan.txt w]
puts $summary [format "die %.3f x %.3f um, core %.3f x %.3f um at %.2f um from the edge" \
  $die_w $die_h [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $die_margin]
puts $summary [format "tile %.3f x %.3f um, column pitch %.3f um, channel %.3f um, columns from x %.3f to %.3f" \
  $tile_w $tile_h $column_pitch $tile_channel $columns_x $columns_end]
puts $summary [format "south band %.3f um, strip %.3f um, tile row 0 at y %.3f, spine %.3f um, tile row 1 at y %.3f, north band from y %.3f" \
  $band_h [expr {$row0_y - $core_y0 - $band_h}] $row0_y [expr {$row1_y - $spine_y}] $row1_y $north_band_y]
puts $summary "channels between tiles: $channels um"
puts $summary [format "band pair %.3f um wide with a %.3f um pin channel, dQ pair from x %.3f, east pairs from x %.3f" \
  $pair_w $pair_channel $dq_x $east_x]
foreach item [lsort -dictionary -index 0 $macros] {
  set inst [lindex $item 1]
  set box [$inst getBBox]
  puts $summary [format "  %-22s %-17s %-4s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
puts $summary [format "ports: west %d, south %d" [expr {1 + [llength $test_group] + [llength $return_group] + [llength $fabric_group]}] \
  [expr {[llength $result_group] + [llength $operand_group]}]]
puts $summary [format "top cells %d, flops %d, cell area %.1f um2, row area %.1f um2, utilization %.1f%%" \
  $cells $flops $cell_area $row_area [expr {100.0 * $cell_area / $row_area}]]
close $summary
puts [exec cat $report_dir/2_floorplan.txt]

save_stage 2_floorplan
