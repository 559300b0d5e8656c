# Tile clock tree, routing and finishing settings

# Clock tree: SLVT BUFx16f on upper layers, estimated at M5's resistance
# Every register sits six to eleven buffers below the port, at 21 to 33 ps each at SS for BUFx12.
set clock_buffer BUFx16f_ASAP7_75t_SL
set clock_gate_cell ICGx2_ASAP7_75t_L
set clock_wire_layer M5
set clock_layers M4-M6

# Repair margins in ps; flat timing at the engine reads hold inside the tile 4 to 6 ps worse
set setup_margin 20
set hold_margin 10

# Margins of the repair on the clock stage's global-route parasitics. Run tile-6 read -25.0 ps there after
# repair and -88.7 ps setup, -7.9 ps hold at FF on the routed tile's extracted parasitics, so routing cost
# about 64 ps of setup and 18 ps of hold beyond that estimate.
set route_setup_margin 70
# Hold: 25 ps took about 5,300 hold buffers, nearly all at scan links' SI pins, after the last setup
# repair, and the routing stage's global route then read -52.0 ps (run tile-13). 10 ps took 336 and that
# route read -10.0 ps, but left only +0.2 ps of hold at FF (run tile-16), where routing cost about 3 ps more
# in runs tile-11 and tile-13. 20 ps took about 4,700 and read -60.3 ps (run tile-17, with a slew margin).
set route_hold_margin 10
set repair_utilization 80

# Slew margin in percent of the ECO's slew repair. Its slew estimate follows the placed pins, not the routed
# wires: on run tile-16 it found 14 slew violations where the extracted parasitics read 105. A 20% margin in
# the clock stage's repairs left one slew pin over the limit on the routing stage's global route (run
# tile-19) against tile-16's 23.
set eco_slew_margin 20

# Hold repair may use the HB delay cells, which the platform's *xp* pattern bars.
# Chains of BUFx2 took 5,071 hold buffers after the tree.
set hold_cells HB*xp67_ASAP7_75t_L

# Global and detailed routing
set routing_adjustment 0.25
set route_end_iteration 64

# Filler without decap, whose M1 shapes could meet routed wires
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# Extraction rules
set extraction_rules $platform_dir/rcx_patterns.rules

# Analysis corners and their Liberty corners
set analysis_corners {slow SS fast FF}

# Open a stage's database with the slow and fast corners loaded
proc open_corners {odb} {
  global platform_dir vt_flavours kit_sets analysis_corners
  suppress_message STA 1212

  # The kit's FF and SS views of a few RVT cells (HAxp5, XOR2, XNOR2) differ in their arcs.
  # The flow uses no RVT cell but the clock gate, so the warning is silenced.
  suppress_message STA 1111
  define_corners {*}[dict keys $analysis_corners]
  dict for {corner kit_corner} $analysis_corners {
    foreach vt $vt_flavours {
      foreach set $kit_sets {
        lassign [split $set _] group date
        read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${kit_corner}_nldm_${date}.lib.gz
      }
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${kit_corner}_nldm_220123.lib
    }
  }
  read_db $odb
  source $platform_dir/setRC.tcl
}

# Read the extracted parasitics into every corner
proc read_corner_parasitics {spef} {
  global analysis_corners
  foreach corner [dict keys $analysis_corners] {
    read_spef -corner $corner $spef
  }
}

# Write setup and hold slack at each corner
proc report_corners {stage prefix note} {
  global report_dir analysis_corners
  set file [open $report_dir/${prefix}_corners.txt w]
  foreach corner [dict keys $analysis_corners] {
    set scene [sta::find_scene $corner]
    set wns [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    set hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
    puts $file [format "%s: %s corner: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps (%s)" \
      $stage $corner $wns $tns $hold $hold_tns $note]
  }
  close $file
  puts [exec cat $report_dir/${prefix}_corners.txt]
  foreach corner [dict keys $analysis_corners] {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 \
      > $report_dir/${prefix}_${corner}_setup.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 \
      > $report_dir/${prefix}_${corner}_hold.rpt
  }
}

# Return the early and late clock arrivals of a pin at one corner
proc clock_arrivals {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene clock]} continue
      if {$scene ne $corner} continue
      dict lappend found $side [sta::time_sta_ui [$path arrival]]
    }
    $paths finish
  }
  if {![dict exists $found min] || ![dict exists $found max]} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}[dict get $found min]] [tcl::mathfunc::max {*}[dict get $found max]]]
}

# Write the clock's insertion delay at the flops and its skew at one corner
proc report_insertion {stage file_name corner} {
  sta::worst_slack_cmd max
  set mids {}
  set lates {}
  set missing 0
  foreach pin [sta::all_registers -clock_pins] {
    set arrivals [clock_arrivals $pin $corner]
    if {![llength $arrivals]} {
      incr missing
      continue
    }
    lassign $arrivals early late
    lappend mids [expr {($early + $late) / 2.0}]
    lappend lates $late
  }
  if {$missing || ![llength $mids]} {
    stage_error "$stage: $missing register clock pins without a propagated $corner arrival"
  }
  set least [tcl::mathfunc::min {*}$mids]
  set most [tcl::mathfunc::max {*}$mids]
  set mean [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
  set file [open $file_name w]
  puts $file [format "%s: %s corner, %d register clock pins, propagated clock" $stage $corner [llength $mids]]
  puts $file [format "insertion delay (midway between early and late): min %.1f ps, max %.1f ps, mean %.1f ps" $least $most $mean]
  puts $file [format "skew (max - min of the same): %.1f ps" [expr {$most - $least}]]
  puts $file [format "late arrival with 5%% derate: min %.1f ps, max %.1f ps" \
    [tcl::mathfunc::min {*}$lates] [tcl::mathfunc::max {*}$lates]]
  close $file
  report_clock_skew -setup -scenes $corner -digits 1 >> $file_name
  report_clock_skew -hold -scenes $corner -digits 1 >> $file_name
  report_clock_latency -scenes $corner -digits 1 >> $file_name
  puts [exec cat $file_name]
}

# Return the share of SLVT cells and the SLVT instances off the clock network
proc slvt_share {} {
  set all 0
  set count 0
  set fast {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match TAPCELL* $name] || [string match FILLER* $name]} continue
    incr all
    if {![string match *_ASAP7_75t_SL $name]} continue
    incr count
    set output [lindex [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] 0]
    if {$output ne "" && ![sta::is_clock $output]} {
      lappend fast [list $inst $output]
    }
  }
  return [list [expr {100.0 * $count / $all}] $fast]
}

# Swap SLVT cells back to LVT where slack allows, the widest margins first
proc recover_slvt {stage} {
  global slvt_target slvt_limit slvt_recovery_guards
  set db [ord::get_db]
  foreach guard $slvt_recovery_guards {
    lassign [slvt_share] share fast
    if {$share <= $slvt_target} break
    set swapped 0
    foreach entry $fast {
      lassign $entry inst output
      if {[get_property $output slack_max] < $guard} continue
      $inst swapMaster [$db findMaster [regsub {_SL$} [[$inst getMaster] getName] _L]]
      incr swapped
    }
    estimate_parasitics -placement
    puts [format "%s: SLVT recovery at %d ps margin: %d cells to LVT, WNS %.1f ps" \
      $stage $guard $swapped [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  }
  lassign [slvt_share] share fast
  puts [format "%s: SLVT share %.1f%% of cells, limit %.0f%%" $stage $share $slvt_limit]
  return $share
}
