# Floorplan and scan targets

# Targets of the specification and the plan
set spec_aspect_ratio 1.5
set spec_aspect_tolerance 0.01
set spec_utilization 60.0
set spec_utilization_tolerance 2.0
set spec_tile_top_layer 6
set spec_engine_top_signal_layer 7
set spec_power_layers {8 9}
set spec_channel_limit 12.0
set spec_chain_limit 2000
set plan_tile_chains 4
set plan_engine_chains {clk 8 hclk 1}
set plan_tiles 8
set plan_memories 25

# Memory places from the floorplan page
set plan_memory_places {
  kv0 {MY east} kv2 {MY east} kv4 {MY east} kv6 {MY east}
  kv1 {R180 east} kv3 {R180 east} kv5 {R180 east} kv7 {R180 east}
  qrow0 {R0 west} qrow1 {R0 west} qcol0 {R0 west} qcol1 {R0 west}
  dorow0 {MX west} dorow1 {MX west} docol0 {MX west} docol1 {MX west}
  dq0 {MY east} dq1 {R0 west} ld {R0 west}
  p {R180 east} ds {MX west} dk0 {MY east} dk1 {R0 west} dv0 {MY east} dv1 {R0 west}
}

# Port groups from the floorplan page
# A port joins the first group with a matching pattern.
set plan_port_groups {
  clock west {clk}
  test west {rst_n test_mode scan_en scan_in* scan_out*}
  return west {dqr_* sem_*}
  fabric west {hclk hresetn h*}
  result south {res_*}
  operand south {opin_*}
}

# Read the inputs
foreach name {LEVEL CHECK_DB} {
  if {![info exists ::env($name)]} {
    puts "FAIL  inputs: $name is not set"
    exit 1
  }
}
set level $::env(LEVEL)
if {$level ni {tile engine}} {
  puts "FAIL  inputs: level $level is neither tile nor engine"
  exit 1
}
set database $::env(CHECK_DB)
set report_dir [file join [file dirname $database] reports]
if {[info exists ::env(CHECK_REPORT_DIR)]} {
  set report_dir $::env(CHECK_REPORT_DIR)
}
set flow_dir flow/$level
if {[info exists ::env(CHECK_FLOW_DIR)]} {
  set flow_dir $::env(CHECK_FLOW_DIR)
}
set settings_file $flow_dir/settings.tcl
foreach file [list $database $settings_file] {
  if {![file exists $file]} {
    puts "FAIL  inputs: $file is missing"
    exit 1
  }
}
puts "check_targets: level $level, database $database, settings $settings_file, reports $report_dir"
# The settings name kit files by the platform's folder
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
}
source $settings_file
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# A lower chain limit may be given, to see the length check fail.
set chain_limit [expr {min($spec_chain_limit, $scan_chain_limit)}]
if {[info exists ::env(CHECK_CHAIN_LIMIT)]} {
  set chain_limit [expr {min($chain_limit, $::env(CHECK_CHAIN_LIMIT))}]
}

# Run one check
set results {}
proc check {name body} {
  if {[catch {uplevel #0 $body} outcome]} {
    set outcome [list 0 "could not run: [lindex [split $outcome \n] 0]"]
  }
  lassign $outcome passed figure
  set verdict [expr {$passed ? "PASS" : "FAIL"}]
  puts [format "%-4s  %s: %s" $verdict $name $figure]
  lappend ::results [list $name $verdict]
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} {
    error "layer $name is not a metal layer"
  }
  return $number
}

proc box_text {box} {
  return [format "(%.3f %.3f %.3f %.3f)" [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc signal_ports {} {
  set ports {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lappend ports $bterm
  }
  if {![llength $ports]} {
    error "no signal ports"
  }
  return $ports
}

proc pin_boxes {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {![llength $boxes]} {
    error "port [$bterm getName] has no pin shape"
  }
  return $boxes
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc is_buffer {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [regexp {^(BUF|HB|INV|CKINV)} [$master getName]]}]
}

# Loads through buffers and inverters
proc loads_of {net} {
  set loads {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[$net getId] in $seen} continue
    lappend seen [$net getId]
    if {[llength $seen] > 256} {
      error "buffer tree of [$net getName] over 256 nets"
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } else {
        lappend loads [list iterm $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads [list port $bterm]
      }
    }
  }
  return $loads
}

# Clock port of a pin
set clock_roots [dict create]
proc clock_root {iterm} {
  set net [$iterm getNet]
  set path {}
  set root ""
  while {$root eq ""} {
    if {$net eq "NULL"} {
      set root "(unclocked)"
      break
    }
    if {[dict exists $::clock_roots [$net getId]]} {
      set root [dict get $::clock_roots [$net getId]]
      break
    }
    lappend path [$net getId]
    foreach bterm [$net getBTerms] {
      set root [$bterm getName]
    }
    if {$root ne ""} break
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      set root "(undriven [$net getName])"
    } elseif {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_buffer $driver]} {
      set net [[$driver findITerm A] getNet]
    } else {
      set root "([$driver getName])"
    }
  }
  foreach id $path {
    dict set ::clock_roots $id $root
  }
  return $root
}

# Trace one chain
proc trace_chain {index} {
  set port [$::block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "no connected port scan_in\[$index\]"
  }
  set net [$port getNet]
  set flops {}
  set on_chain {}
  while 1 {
    set loads [loads_of $net]
    set scan_inputs {}
    foreach load $loads {
      lassign $load kind object
      if {$kind eq "iterm" && [[$object getMTerm] getName] eq "SI"} {
        lappend scan_inputs $object
      }
    }
    if {[llength $scan_inputs] > 1} {
      error "chain $index forks after [llength $flops] flops"
    }
    if {[llength $scan_inputs] == 0} {
      if {[list port [$::block findBTerm "scan_out\[$index\]"]] ni $loads} {
        error "chain $index stops after [llength $flops] flops without reaching scan_out\[$index\]"
      }
      return $flops
    }
    set inst [[lindex $scan_inputs 0] getInst]
    if {[dict exists $on_chain [$inst getId]]} {
      error "chain $index loops at [$inst getName]"
    }
    dict set on_chain [$inst getId] 1
    lappend flops $inst
    set net ""
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        set net [$output getNet]
      }
    }
    if {$net eq "" || $net eq "NULL"} {
      error "chain $index stops at [$inst getName], whose output is open"
    }
  }
}

# Trace the level's chains once
proc chain_ports {} {
  global level plan_tile_chains first_top_chain plan_engine_chains
  if {$level eq "tile"} {
    set count $plan_tile_chains
    set first 0
  } else {
    set count [tcl::mathop::+ {*}[dict values $plan_engine_chains]]
    set first $first_top_chain
  }
  return [lmap index [lsearch -all [lrepeat $count x] x] {expr {$first + $index}}]
}
set chains [dict create]
set chain_error ""
if {[catch {
  foreach index [chain_ports] {
    dict set chains $index [trace_chain $index]
  }
} message]} {
  set chain_error $message
}
proc traced_chains {} {
  if {$::chain_error ne ""} {
    error $::chain_error
  }
  return $::chains
}

# Synchronizer flops by name
proc is_synchronizer {name} {
  return [matches_any $name $::scan_exclude]
}

# Routing layer limits of the flow
proc flow_routing_layers {} {
  set found {}
  foreach variable [info globals *routing_layer*] {
    foreach layer [regexp -all -inline {M\d+} [set ::$variable]] {
      lappend found [list "$::settings_file $variable" $layer]
    }
  }
  foreach file [lsort [glob -nocomplain $::flow_dir/*.tcl]] {
    set text [read [set channel [open $file]]]
    close $channel
    foreach {line range} [regexp -all -inline -line {set_routing_layers.*-signal\s+(M\d+-M\d+)} $text] {
      lappend found [list "$file set_routing_layers" [lindex [split $range -] 1]]
    }
  }
  if {[$::block getMaxRoutingLayer] > 0} {
    lappend found [list "database" [[$::tech findRoutingLayer [$::block getMaxRoutingLayer]] getName]]
  }
  if {![llength $found]} {
    error "no routing layer limit in $::settings_file, no set_routing_layers in $::flow_dir and none in the database"
  }
  return $found
}

# Shape layers by net kind
proc shape_layers {} {
  set layers [dict create power {} signal {}]
  foreach net [$::block getNets] {
    set kind [expr {[$net getSigType] in {POWER GROUND} ? "power" : "signal"}]
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
          dict lappend layers $kind [[$via getTopLayer] getName]
        } else {
          dict lappend layers $kind [[$sbox getTechLayer] getName]
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set iterator [odb::dbWirePathItr]
      set path [odb::dbWirePath]
      set shape [odb::dbWirePathShape]
      $iterator begin $wire
      while {[$iterator getNextPath $path]} {
        dict lappend layers $kind [[$path cget -layer] getName]
        while {[$iterator getNextShape $shape]} {
          dict lappend layers $kind [[$shape cget -layer] getName]
        }
      }
    }
    foreach guide [$net getGuides] {
      dict lappend layers $kind [[$guide getLayer] getName]
    }
  }
  foreach bterm [$::block getBTerms] {
    set kind [expr {[$bterm getSigType] in {POWER GROUND} ? "power" : "signal"}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend layers $kind [[$box getTechLayer] getName]
      }
    }
  }
  return $layers
}

proc layer_counts {names} {
  set counts [dict create]
  foreach name $names {
    dict incr counts $name
  }
  return [lsort -dictionary -stride 2 $counts]
}

# Values from a report line
proc report_values {file pattern} {
  if {![file exists $file]} {
    error "$file is missing"
  }
  set text [read [set channel [open $file]]]
  close $channel
  set values [regexp -inline -line $pattern $text]
  if {![llength $values]} {
    error "no line matching {$pattern} in $file"
  }
  return [lrange $values 1 end]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# ---------------------------------------------------------------------------
# Tile

if {$level eq "tile"} {

  # Hold the settings to the targets
  check "tile settings against the targets" {
    set faults {}
    if {abs($aspect_ratio - $spec_aspect_ratio) > 1e-9} {
      lappend faults "aspect_ratio $aspect_ratio"
    }
    if {abs(100.0 * $target_utilization - $spec_utilization) > 1e-9} {
      lappend faults "target_utilization $target_utilization"
    }
    if {$scan_chain_limit > $spec_chain_limit} {
      lappend faults "scan_chain_limit $scan_chain_limit"
    }
    if {$scan_chains != $plan_tile_chains} {
      lappend faults "scan_chains $scan_chains"
    }
    foreach layer $pin_layers {
      if {[layer_number $layer] > $spec_tile_top_layer} {
        lappend faults "pin layer $layer"
      }
    }
    list [expr {![llength $faults]}] [expr {[llength $faults] ? "off target: $faults" : \
      "aspect $aspect_ratio, utilization $target_utilization, $scan_chains chains of at most $scan_chain_limit, pins on $pin_layers"}]
  }

  # Measure the outline
  check "tile aspect ratio" {
    set ratio [expr {$die_width / $die_height}]
    list [expr {abs($ratio / $spec_aspect_ratio - 1.0) <= $spec_aspect_tolerance}] \
      [format "die %.3f x %.3f um, %.4f:1 (target %.1f:1 within %.0f%%)" $die_width $die_height $ratio \
        $spec_aspect_ratio [expr {100 * $spec_aspect_tolerance}]]
  }

  # Recompute starting utilization
  check "tile starting utilization" {
    set report $report_dir/2_floorplan.txt
    lassign [report_values $report {^cell area ([0-9.]+) um2, scan growth ([0-9.]+) um2 included}] cell_area growth
    lassign [report_values $report {^die ([0-9.]+) x ([0-9.]+) um}] report_width report_height
    lassign [report_values $report {^starting utilization ([0-9.]+)%}] reported
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set utilization [expr {100.0 * $cell_area / $core_area}]
    set same_die [expr {abs($report_width - $die_width) < 0.001 && abs($report_height - $die_height) < 0.001}]
    set consistent [expr {abs($reported - $utilization) < 0.06}]
    set passed [expr {$same_die && $consistent && abs($utilization - $spec_utilization) <= $spec_utilization_tolerance}]
    set figure [format "%.1f%% = %.1f um2 (scan growth %.1f included) over %.1f um2 of core (target %.0f%% within %.0f points)" \
      $utilization $cell_area $growth $core_area $spec_utilization $spec_utilization_tolerance]
    if {!$same_die} {
      append figure [format ", but the report's die %.3f x %.3f is not this database's" $report_width $report_height]
    }
    if {!$consistent} {
      append figure ", but the report says $reported%"
    }
    list $passed $figure
  }

  # Check the pin edge
  check "tile pins on the north edge" {
    set off {}
    set count 0
    foreach bterm [signal_ports] {
      foreach box [pin_boxes $bterm] {
        if {[$box yMax] != [$die yMax]} {
          lappend off "[$bterm getName] [box_text $box]"
        }
      }
      incr count
    }
    set long [expr {$die_width > $die_height}]
    list [expr {$long && ![llength $off]}] \
      "$count ports, [llength $off] off the north edge[expr {$long ? "" : ", which is not the long edge"}] [lrange $off 0 4]"
  }

  check "tile pin layers" {
    set wrong {}
    set used {}
    foreach bterm [signal_ports] {
      foreach box [pin_boxes $bterm] {
        set layer [[$box getTechLayer] getName]
        lappend used $layer
        if {$layer ni $pin_layers || [layer_number $layer] > $spec_tile_top_layer} {
          lappend wrong "[$bterm getName] $layer"
        }
      }
    }
    list [expr {![llength $wrong]}] "[layer_counts $used] (allowed $pin_layers, M$spec_tile_top_layer at most), wrong [llength $wrong] [lrange $wrong 0 4]"
  }

  # Check routing layers
  check "tile routing layer setting" {
    set found [flow_routing_layers]
    set over [lsearch -all -inline -index 1 -regexp $found "^M(\[7-9\]|\[1-9\]\[0-9\])$"]
    list [expr {![llength $over]}] "[join [lmap item $found {join $item ": "}] ", "] (target M$spec_tile_top_layer at most)"
  }

  check "tile shapes on M1-M$spec_tile_top_layer" {
    set layers [shape_layers]
    set all [concat [dict get $layers power] [dict get $layers signal]]
    set over [lmap name [lsort -unique $all] {expr {[layer_number $name] > $spec_tile_top_layer ? $name : [continue]}}]
    list [expr {[llength $all] && ![llength $over]}] "power [layer_counts [dict get $layers power]], signal [layer_counts [dict get $layers signal]]"
  }
}

# ---------------------------------------------------------------------------
# Engine

if {$level eq "engine"} {

  # Hold the settings to the targets
  check "engine settings against the targets" {
    set faults {}
    if {$tile_channel > $spec_channel_limit} {
      lappend faults "tile_channel $tile_channel"
    }
    if {$scan_chain_limit > $spec_chain_limit} {
      lappend faults "scan_chain_limit $scan_chain_limit"
    }
    if {$clk_chains != [dict get $plan_engine_chains clk] || $hclk_chains != [dict get $plan_engine_chains hclk]} {
      lappend faults "chains $clk_chains on clk and $hclk_chains on hclk"
    }
    foreach layer [concat $pin_layers_horizontal $pin_layers_vertical $clock_pin_layer] {
      if {[layer_number $layer] > $spec_engine_top_signal_layer} {
        lappend faults "pin layer $layer"
      }
    }
    list [expr {![llength $faults]}] [expr {[llength $faults] ? "off target: $faults" : \
      "channel $tile_channel um, chains $clk_chains + $hclk_chains of at most $scan_chain_limit, pins on $pin_layers_horizontal and $pin_layers_vertical"}]
  }

  # Compare die and core
  check "engine die and core" {
    lassign [report_values $report_dir/2_floorplan.txt {^die ([0-9.]+) x ([0-9.]+) um, core ([0-9.]+) x ([0-9.]+) um}] \
      report_width report_height report_core_width report_core_height
    set margins [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
      [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]]
    set margin_ok 1
    foreach margin $margins {
      if {abs([microns $margin] - $die_margin) > 0.001} {
        set margin_ok 0
      }
    }
    set same [expr {abs($report_width - $die_width) < 0.001 && abs($report_height - $die_height) < 0.001 &&
      abs($report_core_width - [microns [$core dx]]) < 0.001 && abs($report_core_height - [microns [$core dy]]) < 0.001}]
    set outside {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
          lappend outside [$inst getName]
        }
      }
    }
    list [expr {$margin_ok && $same && ![llength $outside]}] [format \
      "die %.3f x %.3f um (report %.3f x %.3f), core %.3f x %.3f um, margins %s um (setting %.2f), macros outside the core %d %s" \
      $die_width $die_height $report_width $report_height [microns [$core dx]] [microns [$core dy]] \
      [lmap margin $margins {format %.3f [microns $margin]}] $die_margin [llength $outside] [lrange $outside 0 3]]
  }

  # Collect the tiles by index
  set tiles [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master && [regexp {^u_tile(\d+)$} [$inst getName] -> index]} {
      dict set tiles $index $inst
    }
  }
  proc tile {index} {
    if {[dict size $::tiles] != $::plan_tiles || ![dict exists $::tiles $index]} {
      error "[dict size $::tiles] tiles u_tile0..u_tile[expr {$::plan_tiles - 1}] of $::tile_master found, $::plan_tiles expected"
    }
    return [dict get $::tiles $index]
  }

  # Check tile placement
  # The floorplan moves each tile by up to a few tracks so that its pins land on the top's tracks.
  set tile_snap_tolerance 0.1
  check "tile orientation and placement" {
    set faults {}
    set tile_width [microns [[[tile 0] getMaster] getWidth]]
    set first_x [microns [lindex [[tile 0] getLocation] 0]]
    set row_y [list [microns [[[tile 0] getBBox] yMin]] [microns [[[tile 1] getBBox] yMin]]]
    for {set index 0} {$index < $plan_tiles} {incr index} {
      set inst [tile $index]
      set row [expr {$index % 2}]
      set want [expr {$row ? "MX" : "R0"}]
      if {[$inst getOrient] ne $want} {
        lappend faults "u_tile$index [$inst getOrient], not $want"
      }
      set box [$inst getBBox]
      set x [expr {$first_x + ($index / 2) * ($tile_width + $tile_channel)}]
      if {abs([microns [$box xMin]] - $x) > $tile_snap_tolerance} {
        lappend faults [format "u_tile%d at x %.3f, column %d wants %.3f" $index [microns [$box xMin]] [expr {$index / 2}] $x]
      }
      if {abs([microns [$box yMin]] - [lindex $row_y $row]) > 0.001} {
        lappend faults [format "u_tile%d at y %.3f, off row %d" $index [microns [$box yMin]] $row]
      }
    }
    set spine [expr {[lindex $row_y 1] - [microns [[[tile 0] getBBox] yMax]]}]
    if {$spine < $spine_height} {
      lappend faults [format "spine %.3f um, less than %.3f" $spine $spine_height]
    }
    list [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults "; "] : \
      [format "%d tiles, even R0 in row 0 at y %.3f, odd MX in row 1 at y %.3f, columns from x %s um (pitch %.3f within %.2f), spine %.3f um" \
        $plan_tiles {*}$row_y [lmap index {0 2 4 6} {format %.3f [microns [[[tile $index] getBBox] xMin]]}] \
        [expr {$tile_width + $tile_channel}] $tile_snap_tolerance $spine]}]
  }

  # Check tile pin edges
  check "tile pin edges face the spine" {
    set faults {}
    set pins 0
    dict for {index inst} $tiles {
      set box [$inst getBBox]
      set edge [expr {$index % 2 ? [$box yMin] : [$box yMax]}]
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        incr pins
        if {[$pin yMin] > $edge || [$pin yMax] < $edge} {
          lappend faults "u_tile$index/[[$iterm getMTerm] getName]"
        }
      }
    }
    tile 0
    list [expr {$pins && ![llength $faults]}] "$pins tile pins, [llength $faults] off the spine edge [lrange $faults 0 3]"
  }

  # Measure the channels between neighbouring tiles of a row
  set channels {}
  dict for {index inst} $tiles {
    if {![dict exists $tiles [expr {$index + 2}]]} continue
    set left [$inst getBBox]
    set right [[dict get $tiles [expr {$index + 2}]] getBBox]
    lappend channels [list "u_tile$index-u_tile[expr {$index + 2}]" [list [$left xMax] [$left yMin] [$right xMin] [$left yMax]]]
  }
  check "channels between tiles" {
    tile 0
    set widths [lmap item $channels {lassign [lindex $item 1] x0 y0 x1; format %.3f [microns [expr {$x1 - $x0}]]}]
    set wide [lmap width $widths {expr {$width > $spec_channel_limit || $width <= 0 ? $width : [continue]}}]
    list [expr {[llength $channels] == $plan_tiles - 2 && ![llength $wide]}] \
      "[llength $channels] channels of $widths um (limit $spec_channel_limit)"
  }

  # Check channel keep-outs
  check "channel keep-outs" {
    tile 0
    set faults {}
    set rows 0
    set cells 0
    foreach item $channels {
      lassign $item name region
      lassign $region x0 y0 x1 y1
      set covered 0
      foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [$blockage getMaxDensity] == 0.0 && [$box xMin] <= $x0 && [$box yMin] <= $y0 &&
            [$box xMax] >= $x1 && [$box yMax] >= $y1} {
          set covered 1
        }
      }
      if {!$covered} {
        lappend faults "$name has no hard blockage"
      }
      foreach row [$block getRows] {
        if {[overlaps [corners [$row getBBox]] $region]} {
          incr rows
          lappend faults "row [$row getName] in $name"
        }
      }
    }
    set regions [lmap item $channels {lindex $item 1}]
    foreach inst [$block getInsts] {
      if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
      set box [corners [$inst getBBox]]
      foreach region $regions {
        if {[overlaps $box $region]} {
          incr cells
        }
      }
    }
    if {$cells} {
      lappend faults "$cells cells in the channels"
    }
    list [expr {[llength $channels] && ![llength $faults]}] \
      "[llength $channels] channels, [llength [$block getBlockages]] blockages, $rows rows and $cells cells inside [lrange $faults 0 3]"
  }

  # Check macro halos
  check "macro halos" {
    set halo [expr {round($macro_halo * $dbu) - 1}]
    set macros 0
    set faults {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      incr macros
      set box [$inst getBBox]
      set keep [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
      foreach row [$block getRows] {
        if {[overlaps [corners [$row getBBox]] $keep]} {
          lappend faults "[$row getName] within $macro_halo um of [$inst getName]"
        }
      }
    }
    list [expr {$macros && ![llength $faults]}] "$macros macros, [llength $faults] rows inside the $macro_halo um halo [lrange $faults 0 2]"
  }

  # Check memory orientation and pin side
  check "memory orientation" {
    set faults {}
    set found 0
    dict for {name place} $plan_memory_places {
      lassign $place orient side
      set inst [$block findInst "u_sram_$name/u_macro"]
      if {$inst eq "NULL"} {
        set inst [$block findInst "u_sram_$name.u_macro"]
      }
      if {$inst eq "NULL"} {
        lappend faults "u_sram_$name missing"
        continue
      }
      incr found
      if {[$inst getOrient] ne $orient} {
        lappend faults "u_sram_$name [$inst getOrient], not $orient"
      }
      set box [$inst getBBox]
      set sum 0.0
      set pins 0
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set sum [expr {$sum + [$pin xMin] + [$pin xMax]}]
        incr pins
      }
      set facing [expr {$pins && $sum / $pins > [$box xMin] + [$box xMax] ? "east" : "west"}]
      if {$facing ne $side} {
        lappend faults "u_sram_$name pins face $facing, not $side"
      }
    }
    set memories 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] in $memory_macros} {
        incr memories
      }
    }
    list [expr {$found == $plan_memories && $memories == $plan_memories && ![llength $faults]}] \
      "$found of $plan_memories memories in the page's table, $memories in the database, faults [llength $faults] [lrange $faults 0 3]"
  }

  # Sort the ports into the page's groups
  proc port_group {name} {
    foreach {group side patterns} $::plan_port_groups {
      if {[matches_any $name $patterns]} {
        return [list $group $side]
      }
    }
    return {}
  }

  check "engine pins by edge" {
    set faults {}
    set sides [dict create]
    set extent [dict create]
    foreach bterm [signal_ports] {
      set name [$bterm getName]
      set group [port_group $name]
      if {![llength $group]} {
        lappend faults "$name in no group"
        continue
      }
      lassign $group group side
      foreach box [pin_boxes $bterm] {
        set on [expr {$side eq "west" ? [$box xMin] == [$die xMin] : [$box yMin] == [$die yMin]}]
        if {!$on} {
          lappend faults "$name off the $side edge [box_text $box]"
        }
        set position [expr {$side eq "west" ? [$box yMin] + [$box yMax] : [$box xMin] + [$box xMax]}]
        set position [expr {$position / 2.0 / $dbu}]
        if {![dict exists $extent $group]} {
          dict set extent $group [list $position $position]
        }
        lassign [dict get $extent $group] low high
        dict set extent $group [list [expr {min($low, $position)}] [expr {max($high, $position)}]]
      }
      dict incr sides $side
    }

    # Check the order along each edge: clock, test, return, fabric up the west, result then operand along the south
    foreach {lower upper} {clock test test return return fabric result operand} {
      if {![dict exists $extent $lower] || ![dict exists $extent $upper]} {
        lappend faults "no $lower or no $upper ports"
      } elseif {[lindex [dict get $extent $lower] 1] > [lindex [dict get $extent $upper] 0]} {
        lappend faults "$lower ports overlap or pass $upper ports"
      }
    }
    if {[dict exists $extent clock] && [lindex [dict get $extent clock] 0] - [microns [$die yMin]] > 5.0} {
      lappend faults "clk [lindex [dict get $extent clock] 0] um from the southwest corner"
    }
    set spans [lmap {group range} $extent {format "%s %.1f-%.1f" $group {*}$range}]
    list [expr {![llength $faults]}] "[join [lmap {side count} $sides {list $side $count}] ", "] ports, spans [join $spans ", "] um[expr {[llength $faults] ? "; faults [llength $faults]: [lrange $faults 0 4]" : ""}]"
  }

  check "engine pin layers" {
    set wrong {}
    set used {}
    foreach bterm [signal_ports] {
      set group [port_group [$bterm getName]]
      lassign $group group side
      set allowed [expr {$group eq "clock" ? $clock_pin_layer : ($side eq "west" ? $pin_layers_horizontal : $pin_layers_vertical)}]
      foreach box [pin_boxes $bterm] {
        set layer [[$box getTechLayer] getName]
        lappend used $layer
        if {$layer ni $allowed || [layer_number $layer] > $spec_engine_top_signal_layer} {
          lappend wrong "[$bterm getName] $layer"
        }
      }
    }
    list [expr {![llength $wrong]}] "[layer_counts $used], wrong [llength $wrong] [lrange $wrong 0 4]"
  }

  # Check routing layers
  check "engine routing layer setting" {
    set found [flow_routing_layers]
    set over [lsearch -all -inline -index 1 -regexp $found "^M(\[8-9\]|\[1-9\]\[0-9\])$"]
    list [expr {![llength $over]}] "[join [lmap item $found {join $item ": "}] ", "] (target M$spec_engine_top_signal_layer at most)"
  }

  check "engine M8-M9 power only" {
    set layers [shape_layers]
    set signal_high [lmap name [dict get $layers signal] {expr {[layer_number $name] > $spec_engine_top_signal_layer ? $name : [continue]}}]
    set power_high [lmap name [dict get $layers power] {expr {[layer_number $name] in $spec_power_layers ? $name : [continue]}}]
    set missing [lmap number $spec_power_layers {expr {"M$number" in $power_high ? [continue] : "M$number"}}]
    list [expr {![llength $signal_high] && ![llength $missing]}] \
      "power on M8-M9 [layer_counts $power_high], signal shapes above M$spec_engine_top_signal_layer [llength $signal_high] [layer_counts $signal_high][expr {[llength $missing] ? ", no power on $missing" : ""}]"
  }

  # Check tile chain ports
  check "tile chains to engine ports" {
    set faults {}
    set links 0
    dict for {index inst} $tiles {
      for {set chain 0} {$chain < $plan_tile_chains} {incr chain} {
        set port [expr {$plan_tile_chains * $index + $chain}]
        set bterm [$block findBTerm "scan_in\[$port\]"]
        set reached [expr {$bterm ne "NULL" && [$bterm getNet] ne "NULL" &&
          [list iterm [$inst findITerm "scan_in\[$chain\]"]] in [loads_of [$bterm getNet]]}]
        set output [[$inst findITerm "scan_out\[$chain\]"] getNet]
        set leaves [expr {$output ne "NULL" && [list port [$block findBTerm "scan_out\[$port\]"]] in [loads_of $output]}]
        if {$reached && $leaves} {
          incr links
        } else {
          lappend faults "scan_in/scan_out\[$port\] to u_tile$index chain $chain"
        }
      }
    }
    tile 0
    list [expr {$links == $plan_tiles * $plan_tile_chains}] "$links of [expr {$plan_tiles * $plan_tile_chains}] tile chains reach their ports [lrange $faults 0 3]"
  }
}

# ---------------------------------------------------------------------------
# Scan chains of the level

check "scan chain count" {
  set chains [traced_chains]
  set figure [join [lmap {index flops} $chains {format "%d: %d" $index [llength $flops]}] ", "]
  list [expr {[dict size $chains] == [llength [chain_ports]] && [dict size $chains]}] "[dict size $chains] chains traced from scan_in to scan_out ($figure)"
}

check "scan chain length" {
  set chains [traced_chains]
  set longest 0
  dict for {index flops} $chains {
    set longest [expr {max($longest, [llength $flops])}]
  }
  list [expr {[dict size $chains] && $longest <= $chain_limit}] "longest $longest flops (limit $chain_limit)"
}

check "scan chain clocks" {
  set chains [traced_chains]
  set faults {}
  set roots {}
  set by_clock [dict create]
  dict for {index flops} $chains {
    set clocks [lsort -unique [lmap flop $flops {clock_root [$flop findITerm CLK]}]]
    lappend roots "$index $clocks"
    if {[llength $clocks] != 1 || [string match (* $clocks]} {
      lappend faults "chain $index on $clocks"
    }
    dict incr by_clock [lindex $clocks 0]
  }
  if {$level eq "engine" && [lsort -stride 2 $by_clock] ne [lsort -stride 2 $plan_engine_chains]} {
    lappend faults "chains by clock $by_clock, the plan has $plan_engine_chains"
  }
  list [expr {[dict size $chains] && ![llength $faults]}] "[join $roots ", "][expr {[llength $faults] ? "; faults: $faults" : ""}]"
}

check "scan chain ends" {
  set chains [traced_chains]
  set faults {}
  dict for {index flops} $chains {
    foreach flop [list [lindex $flops 0] [lindex $flops end]] {
      if {$flop ne "" && [is_synchronizer [$flop getName]]} {
        lappend faults "chain $index ends on [$flop getName]"
      }
    }
  }
  set synchronizers 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [is_synchronizer [$inst getName]]} {
      incr synchronizers
    }
  }
  list [expr {[dict size $chains] && ![llength $faults]}] \
    "[expr {2 * [dict size $chains]}] ends, none may match {$scan_exclude}, which $synchronizers flops match; faults [llength $faults] [lrange $faults 0 3]"
}

check "scan coverage" {
  set chains [traced_chains]
  set on_chain [dict create]
  dict for {index flops} $chains {
    foreach flop $flops {
      dict set on_chain [$flop getId] 1
    }
  }
  set chained 0
  set synchronizers 0
  set off {}
  set synchronizers_on {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    set name [$inst getName]
    set on [dict exists $on_chain [$inst getId]]
    if {[is_synchronizer $name]} {
      incr synchronizers
      if {$on} {
        lappend synchronizers_on $name
      }
    } elseif {$on} {
      incr chained
    } else {
      lappend off $name
    }
  }
  list [expr {$chained && ![llength $off] && ![llength $synchronizers_on]}] \
    "$chained flops on chains, $synchronizers synchronizer flops, [llength $off] other flops off the chains [lrange $off 0 2], [llength $synchronizers_on] synchronizer flops on them [lrange $synchronizers_on 0 2]"
}

# Sum up
set failed [lsearch -all -inline -index 1 $results FAIL]
puts "check_targets $level: [llength $results] checks, [llength $failed] failed[expr {[llength $failed] ? ": [join [lmap item $failed {lindex $item 0}] ", "]" : ""}]"
exit [expr {[llength $failed] ? 1 : 0}]
