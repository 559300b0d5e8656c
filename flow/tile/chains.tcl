# Tile scan chains

source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/tile/settings.tcl

open_stage $build_dir/5_1_global_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster $port_buffer]

# Return the buffer pin that carries a port inside the tile, adding the buffer if the port has none
proc port_buffer_pin {port} {
  global block buffer_master dbu
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [$iterm isInputSignal] == $input} {
      return [$inst findITerm [expr {$input ? "Y" : "A"}]]
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master [string map {[ _ ] {}} $port]_buffer]
  lassign [$bterm getFirstPinLocation] x y
  $buffer setLocation $x [expr {$y - 2 * $dbu}]
  $buffer setPlacementStatus PLACED
  if {$input} {
    [$buffer findITerm A] connect $net
  } else {
    $bterm disconnect
    set outer [odb::dbNet_create $block [string map {[ _ ] {}} $port]_pin]
    $bterm connect $outer
    [$buffer findITerm Y] connect $outer
  }
  return [$buffer findITerm [expr {$input ? "Y" : "A"}]]
}

# Return the port that clocks a pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set count [llength $flops]
set per_chain [expr {int(ceil($count / double($scan_chains)))}]
if {$per_chain > $scan_chain_limit} {
  stage_error "$count scan flops need chains of $per_chain, over $scan_chain_limit"
}

# Split into bands from the pin edge down, each swept west to east in columns
set by_height [lsort -real -decreasing -index 2 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set band [lrange $by_height [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set keyed {}
  foreach flop $band {
    lassign $flop inst x y
    set column [expr {int($x / $scan_column_width)}]
    set sweep [expr {$column % 2 ? $y : -$y}]
    lappend keyed [list $column $sweep $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  lappend chains $ordered
}

# Stitch each chain from scan_in to scan_out
set report [open $report_dir/5_2_scan_chains.txt w]
set delay_master NULL
set delay_cells 0
if {$scan_link_delay ne ""} {
  set delay_master [$db findMaster $scan_link_delay]
  if {$delay_master eq "NULL"} {
    stage_error "no scan link delay cell $scan_link_delay"
  }
}
set released {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set ordered [lindex $chains $chain]
  set in_pin [port_buffer_pin "scan_in\[$chain\]"]
  set previous [$in_pin getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block scan_in_$chain]
    $in_pin connect $previous
  }
  set wire 0.0
  set last_box ""
  set index 0
  foreach inst $ordered {
    [$inst findITerm SI] disconnect
    if {$delay_master ne "NULL" && $index > 0} {
      # The link's delay cell, at the capturing flop
      set delay [odb::dbInst_create $block $delay_master scan_delay_${chain}_$index]
      lassign [$inst getLocation] x y
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      [$delay findITerm A] connect $previous
      set previous [odb::dbNet_create $block scan_delay_${chain}_${index}_out]
      [$delay findITerm Y] connect $previous
      incr delay_cells
    }
    [$inst findITerm SI] connect $previous
    incr index
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan]
      $output connect $previous
    }
    set box [$inst getBBox]
    if {$last_box ne ""} {
      set wire [expr {$wire + (abs([$box xMin] - [$last_box xMin]) + abs([$box yMin] - [$last_box yMin])) / double($dbu)}]
    }
    set last_box $box
  }

  # Move the scan_out buffer from its tie to the chain's end
  set out_pin [port_buffer_pin "scan_out\[$chain\]"]
  set old_net [$out_pin getNet]
  $out_pin disconnect
  $out_pin connect $previous
  if {$old_net ne "NULL"} {
    lappend released $old_net
  }

  # Check that one clock drives the whole chain
  set roots [dict create]
  foreach inst $ordered {
    dict incr roots [clock_root [$inst findITerm CLK]]
  }
  if {[dict size $roots] != 1 || [dict keys $roots] eq ""} {
    stage_error "chain $chain is clocked from [dict size $roots] roots: $roots"
  }

  set last [lindex $ordered end]
  foreach pattern $scan_exclude {
    if {[string match $pattern [$last getName]]} {
      stage_error "chain $chain ends on [$last getName], which may be a synchronizer"
    }
  }
  puts $report [format "chain %d: %d flops on %s, %.0f um between flops, from scan_in\[%d\] to scan_out\[%d\], first %s, last %s" \
    $chain [llength $ordered] [dict keys $roots] $wire $chain $chain [[lindex $ordered 0] getName] [$last getName]]
}
close $report
puts [exec cat $report_dir/5_2_scan_chains.txt]
if {$delay_master ne "NULL"} {
  puts [format "scan link delay cells: %d %s" $delay_cells $scan_link_delay]
}

# Remove ties and nets that now drive nothing
foreach net [lsort -unique $released] {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      puts "removing unused tie [$tie getName]"
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# Check every chain input and the constraints on the stitched netlist
read_constraints constraints/tile_func.sdc
check_constraints scan_chains
check_supplies scan_chains
save_stage 5_2_scan_chains
