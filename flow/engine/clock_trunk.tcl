# Engine clock trunk, gates and balance

# Return the bottom and top of the south tile row and of the north tile row, in dbu
proc tile_row_edges {} {
  global tile_master
  set south {}
  set north {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} continue
    set box [$inst getBBox]
    lassign [[$inst findITerm clk] getAvgXY] found x y
    if {$y < [expr {([$box yMin] + [$box yMax]) / 2}]} {
      lappend north [$box yMin] [$box yMax]
    } else {
      lappend south [$box yMin] [$box yMax]
    }
  }
  return [list [tcl::mathfunc::min {*}$south] [tcl::mathfunc::max {*}$south] \
    [tcl::mathfunc::min {*}$north] [tcl::mathfunc::max {*}$north]]
}

# Return the spine's south and north edges: the top of the south tiles and the bottom of the north tiles
proc spine_edges {} {
  return [lrange [tile_row_edges] 1 2]
}

# Return the clock region of a point in dbu: its band up the die and the nearest node column
# The bands are the logic south of the tile rows, beside the south row, the spine, beside the north row
# and north of the rows, so that no region reaches across a tile row.
proc clock_region {x y edges node_x} {
  set band 0
  foreach edge $edges {
    if {$y >= $edge} {
      incr band
    }
  }
  set nearest [lindex $node_x 0]
  foreach column $node_x {
    if {abs($column - $x) < abs($nearest - $x)} {
      set nearest $column
    }
  }
  return [list [lindex {south south_row spine north_row north} $band] $nearest]
}

# Return the centre of the spine: midway between the tile rows, over the mean of the tiles' clock pins
proc spine_centre {} {
  global tile_master
  set pin_x {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} continue
    lassign [[$inst findITerm clk] getAvgXY] found x y
    lappend pin_x $x
  }
  lassign [spine_edges] south_top north_bottom
  return [list [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x]}] [expr {($south_top + $north_bottom) / 2}]]
}

# Return the x of the channels beside the tiles of one row, in dbu: between neighbours and out to the die's edges
# The tiles block M1 to M6, so branches to the bands run down these channels.
proc tile_channels {} {
  global tile_master
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box xMax] [$box yMin]]
  }
  set row_y [lindex [lsort -integer -index 2 $boxes] 0 2]
  set row {}
  foreach box $boxes {
    if {[lindex $box 2] == $row_y} {
      lappend row $box
    }
  }
  set row [lsort -integer -index 0 $row]
  set die [$block getDieArea]
  set channels [list [expr {([$die xMin] + [lindex $row 0 0]) / 2}]]
  foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
    lappend channels [expr {([lindex $left 1] + [lindex $right 0]) / 2}]
  }
  lappend channels [expr {([lindex $row end 1] + [$die xMax]) / 2}]
  return $channels
}

# Return the location of a sink pin in dbu
proc sink_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# Put a chain of buffers along a path of corners in um and return the net at its end
# The first corner is the driver's place, so it gets no buffer, and the last always gets one.
proc clock_chain {net master_name corners step name} {
  set path [lrange $corners 0 0]
  foreach corner [lrange $corners 1 end] {
    lassign [lindex $path end] x0 y0
    lassign $corner x1 y1
    if {abs($x1 - $x0) + abs($y1 - $y0) > 1.0} {
      lappend path $corner
    }
  }
  if {[llength $path] == 1} {
    lappend path [lindex $path 0]
  }
  set points [lrange [points_along $path $step] 1 end]
  set index 0
  foreach point $points {
    set net [clock_buffer_at $net $master_name {*}$point ${name}_$index]
    incr index
  }
  return $net
}

# Return the macro whose box, grown by a margin, holds a point, or an empty string
proc macro_at {x y margin} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
      return $inst
    }
  }
  return ""
}

# Move a point out of any macro to the nearest edge of its grown box
proc off_macros {x y margin} {
  set inst [macro_at $x $y $margin]
  if {$inst eq ""} {
    return [list $x $y]
  }
  set box [$inst getBBox]
  set choices [list \
    [list [expr {$x - [$box xMin] + $margin}] [expr {[$box xMin] - $margin}] $y] \
    [list [expr {[$box xMax] + $margin - $x}] [expr {[$box xMax] + $margin}] $y] \
    [list [expr {$y - [$box yMin] + $margin}] $x [expr {[$box yMin] - $margin}]] \
    [list [expr {[$box yMax] + $margin - $y}] $x [expr {[$box yMax] + $margin}]]]
  lassign [lindex [lsort -real -index 0 $choices] 0] distance x y
  return [list $x $y]
}

# Place each clock gate of a clock at the centre of its registers
# The placer puts each gate by its enable logic, up to 380 um from the centre of its registers, and the
# tree below a gate starts at the gate.
proc place_clock_gates {clock_port} {
  set block [ord::get_db_block]
  set margin [expr {[$block getDbUnitsPerMicron] * 2}]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[clock_source [$inst findITerm CLK]] ne $clock_port} continue
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend xs $x
      lappend ys $y
    }
    if {![llength $xs]} continue
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    lassign [off_macros $x $y $margin] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    incr moved
  }
  puts "clock trunk: $moved clock gates of $clock_port placed at their registers' centre"
}

# Build a chain of buffers from a clock port through points in um and return the net at its end
# The port's loads move to the last buffer. Each buffer drives a net of its name with _n added.
proc build_clock_trunk {port_name master_name points} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set net [[$block findBTerm $port_name] getNet]
  set loads [$net getITerms]
  set index 0
  foreach point $points {
    lassign $point x y
    set name ${port_name}_trunk_$index
    set inst [odb::dbInst_create $block $master $name]
    set out [odb::dbNet_create $block ${name}_n]
    $out setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set net $out
    incr index
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  puts "clock trunk: $index buffers from $port_name to [$net getName]"
  return $net
}

# Return points every step um or less along a path of corners in um
proc points_along {corners step} {
  set points [list [lindex $corners 0]]
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {max(1, int(ceil($length / double($step))))}]
    for {set i 1} {$i <= $count} {incr i} {
      lappend points [list [expr {$x0 + ($x1 - $x0) * $i / double($count)}] [expr {$y0 + ($y1 - $y0) * $i / double($count)}]]
    }
  }
  return $points
}

# Split a clock gate by the clock regions of its registers, and further where a region holds more than
# fanout registers or spreads over more than span um, each copy taking a slice along the longer side
# A copy of the merge tree's gate cut along the spine alone took registers from the spine and from the
# strip south of the tiles, 150 um apart, and its tree reached across the tile row.
proc split_clock_gate {inst span fanout edges node_x} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [[$inst findITerm GCLK] getNet]
  set groups [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [sink_location $iterm] x y
    dict lappend groups [clock_region $x $y $edges $node_x] [list $iterm $x $y]
  }
  set parts {}
  dict for {region sinks} $groups {
    set width [expr {[lindex [lsort -integer -index 1 $sinks] end 1] - [lindex [lsort -integer -index 1 $sinks] 0 1]}]
    set height [expr {[lindex [lsort -integer -index 2 $sinks] end 2] - [lindex [lsort -integer -index 2 $sinks] 0 2]}]
    set count [expr {max(1, int(ceil(max($width, $height) / double($span * $dbu))), int(ceil([llength $sinks] / double($fanout))))}]
    set sinks [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set share [expr {int(ceil([llength $sinks] / double($count)))}]
    for {set part 0} {$part < $count} {incr part} {
      set slice [lrange $sinks [expr {$part * $share}] [expr {($part + 1) * $share - 1}]]
      if {[llength $slice]} {
        lappend parts $slice
      }
    }
  }
  if {[llength $parts] < 2} {
    return 0
  }

  # Keep the first part on the gate and move each other part to a copy
  set index 0
  foreach slice [lrange $parts 1 end] {
    incr index
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$index"]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set out [odb::dbNet_create $block "[$net getName]_$index"]
    $out setSigType CLOCK
    [$copy findITerm GCLK] connect $out
    foreach sink $slice {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $out
    }
    $copy setLocation {*}[$inst getLocation]
    $copy setPlacementStatus PLACED
  }
  return [llength $parts]
}

# Split the clock gates of a clock by region
proc split_clock_gates {clock_port span fanout edges node_x} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [clock_source [$inst findITerm CLK]] eq $clock_port} {
      lappend gates $inst
    }
  }
  foreach inst $gates {
    set count [split_clock_gate $inst $span $fanout $edges $node_x]
    if {$count} {
      puts "clock trunk: [$inst getName] split into $count"
    }
  }
}

# Give every clock gate of a clock one master
# An ICGx1 behind a shared leaf took 100 to 290 ps. ICGx2, with two gates to a leaf, brought the
# balanced target 73 ps earlier.
proc size_clock_gates {clock_port master_name} {
  set master [[ord::get_db] findMaster $master_name]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [clock_source [$inst findITerm CLK]] eq $clock_port} {
      $inst swapMaster $master
    }
  }
}

# Tell whether an instance is a buffer or inverter of the clock tree
proc tree_cell {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

# Put a chain of buffers between a net and some of its loads
proc delay_loads {net loads count master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  lassign [[lindex $loads 0] getAvgXY] found x y
  if {!$found} {
    lassign [[[lindex $loads 0] getInst] getLocation] x y
  }
  for {set i 0} {$i < $count} {incr i} {
    set name clkdelay_[incr ::clock_delay_count]
    set inst [odb::dbInst_create $block $master $name]
    set out [odb::dbNet_create $block ${name}_n]
    $out setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $out
    }
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    set net $out
  }
}
set ::clock_delay_count 0

# Return the late arrival at the slow corner of an instance pin
proc pin_arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

# Return the tree cells, tiles and memories below a net in breadth-first order, each as {instance input
# parent}, macros with their arrival, tiles counted at their flops, memories counted later by their lead,
# and note the latest register on each net
proc tree_cells_below {net tile_delay memory_lead} {
  global tile_master net_latest
  set net_latest [dict create]
  set cells {}
  set queue [list [list $net ""]]
  set next 0
  while {$next < [llength $queue]} {
    lassign [lindex $queue $next] net parent
    incr next
    if {[dict exists $net_latest [$net getName]]} continue
    set latest -1e9
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[tree_cell $inst] || [string match ICG* $master]} {
        lappend cells [list $inst $iterm $parent]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] $inst]
          }
        }
      } elseif {[[$inst getMaster] isBlock]} {
        set arrival [pin_arrival $iterm]
        if {$master eq $tile_master} {
          set arrival [expr {$arrival + $tile_delay}]
        } else {
          set arrival [expr {$arrival + $memory_lead}]
        }
        lappend cells [list $inst $iterm $parent $arrival]
        lappend ::sink_arrivals $arrival
      } else {
        set arrival [pin_arrival $iterm]
        set latest [expr {max($latest, $arrival)}]
        lappend ::sink_arrivals $arrival
      }
    }
    dict set net_latest [$net getName] $latest
  }
  return $cells
}

# Delay the early branches of a clock tree to a common target, each as high in the tree as it can go
# The target is a quantile of the registers' arrivals. A tile counts at its flops, its pin plus its
# insertion delay, a memory at its pin plus its lead, and tiles and memories can be delayed at their own
# pins. Each pass adds buffers for the gap left, at step ps a buffer.
proc balance_clock_tree {net tile_delay memory_lead quantile tolerance step master} {
  global net_latest
  set target ""
  for {set pass 1} {$pass <= 4} {incr pass} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set ::sink_arrivals {}
    set cells [tree_cells_below $net $tile_delay $memory_lead]
    set sorted [lsort -real $::sink_arrivals]
    if {$target eq ""} {
      set target [lindex $sorted [expr {int($quantile * ([llength $sorted] - 1))}]]
    }

    # Find the latest sink below each cell, from the leaves up
    set latest [dict create]
    foreach cell [lreverse $cells] {
      lassign $cell inst iterm parent tile_arrival
      set value -1e9
      if {$tile_arrival ne ""} {
        set value $tile_arrival
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set value [expr {max($value, [dict get $net_latest [[$output getNet] getName]])}]
          }
        }
      }
      if {[dict exists $latest [$inst getName]]} {
        set value [expr {max($value, [dict get $latest [$inst getName]])}]
      }
      dict set latest [$inst getName] $value
      if {$parent ne ""} {
        set name [$parent getName]
        if {![dict exists $latest $name] || [dict get $latest $name] < $value} {
          dict set latest $name $value
        }
      }
    }

    # Delay each cell by what its ancestors leave of its gap, from the root down
    set added_below [dict create]
    set plan {}
    foreach cell $cells {
      lassign $cell inst iterm parent
      set added 0
      if {$parent ne ""} {
        set added [dict get $added_below [$parent getName]]
      }
      set slack [expr {$target - [dict get $latest [$inst getName]] - $added}]
      set count 0
      if {$slack > $tolerance && [dict get $latest [$inst getName]] > 0} {
        set count [expr {int(floor(($slack - $tolerance) / $step)) + 1}]
        lappend plan [list [$iterm getNet] $iterm $count]
      }
      dict set added_below [$inst getName] [expr {$added + $count * $step}]
    }
    set added 0
    foreach entry $plan {
      lassign $entry load_net iterm count
      delay_loads $load_net [list $iterm] $count $master
      incr added $count
    }
    puts [format "clock balance: pass %d, sinks %.1f to %.1f ps, target %.1f ps, %d buffers at %d points" \
      $pass [lindex $sorted 0] [lindex $sorted end] $target $added [llength $plan]]
    if {!$added} break
  }
}

# Return the mean of a tile's shortest and longest clock tree paths from its Liberty view, in ps
proc tile_insertion_delay {liberty} {
  set file [open $liberty]
  set text [read $file]
  close $file
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $kind;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
      stage_error "no $kind in $liberty"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Put a buffer at a point in um on a net and return the net that it drives, named after the buffer
# with _n added (a net and an instance of one name break the netlist and SPEF)
proc clock_buffer_at {net master_name x y name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [off_macros [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] [expr {2 * $dbu}]] x y
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set out [odb::dbNet_create $block ${name}_n]
  $out setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $out
}

# Move loads from their net to another
proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}
