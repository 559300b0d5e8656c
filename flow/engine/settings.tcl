# Engine implementation settings

# Hardened tile and memories
set tile_master fab_tile
set tile_dir build/tile
if {[info exists ::env(TILE_DIR)]} {
  set tile_dir $::env(TILE_DIR)
}
set tile_lef $tile_dir/fab_tile.lef
# The floorplan reads the routed tile's abstract, so that the layout holds the LEF that sign-off and
# integration get; run engine-10's layout held the placed tile's, whose obstructions differ (macros check)
if {[info exists ::env(TILE_LEF)]} {
  set tile_lef $::env(TILE_LEF)
}
set tile_lib [list slow $tile_dir/fab_tile_slow.lib fast $tile_dir/fab_tile_fast.lib]
set memory_macros {fakeram7_256x256 fakeram7_64x256 fakeram_256x128 fakeram7_128x64}

# Constraints
set func_sdc constraints/engine_func.sdc
set shift_sdc constraints/engine_shift.sdc
if {[info exists ::env(ENGINE_SDC)]} {
  set func_sdc $::env(ENGINE_SDC)
}

# Outline
set die_margin 2.16
set west_strip 10.8
set tile_channel 10.8
set section_gap 10.8
set pair_channel 15.0
set logic_strip 16.2
# The spine holds the merge tree, about half of the top's cells; at the plan's 27 um global routing of
# run engine-3 overflowed by up to 3,200 per 50 x 30 um at its centre, so it is twice that.
set spine_height 54.0
set macro_halo 1.08

# Snap grids: sites and M3/M5 tracks across, rows up, M4 tracks for memory pins
set tile_snap_x 0.432
set tile_snap_y 0.270
set memory_snap_x 0.054
set memory_snap_y 0.048

# Memory pairs in the bands, column by column: K/V macro, then Q or dO macro
set south_pairs {{kv0 qrow0} {kv2 qrow1} {kv4 qcol0} {kv6 qcol1}}
set north_pairs {{kv1 dorow0} {kv3 dorow1} {kv5 docol0} {kv7 docol1}}

# Memory pairs at the east end, north to south
set east_pairs {{p ds} {dk0 dk1} {dv0 dv1}}

# Pins: layers, depth and the groups on each edge
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5}
set clock_pin_layer M4
set pin_corner_keepout 3.0
set west_test_pins {rst_n test_mode scan_en scan_in* scan_out*}
set west_return_pins {dqr_* sem_*}
set west_fabric_pins {hclk hresetn h*}
set south_result_pins {res_*}
set south_operand_pins {opin_*}

# Loader placement region: the operand port's logic and the loader's core stand between the operand
# pins and the south tile row. The write groups' reset copies, one a group since run engine-12, where the
# two shared copies at the port missed by 226.5 ps into the north groups' gates on global-route
# parasitics (runs/engine_12.rst), are placed with their groups. Placed freely in run engine-11, the
# loader's core sat 190 um west of the port beside the sequencer's read-ahead gates, and the head
# register's pop path ran 1,016 um out and back (-309.5 ps after the tree, runs/engine_paths.rst).
# The box spans from the pins' west end to this far past their east end, from the core's south edge
# to the south tile row.
set loader_region_east 90.0
set loader_port_cells {^u_loader/u_port/}
# Run engine-14 (loader core at the port) read -226.8 ps on global-route parasitics from the sequencer's
# kv_read_ahead, in the spine, through the loader at the port into the L/D write gate at the north-west
# corner, and -169.1 ps into write_qd_we[2]: the core stands in the spine above the port instead, between
# the sequencer and the write groups of both bands, while the port's registers stay at the pins.
set loader_core_cells {^u_loader/}

# Registers that load a tile's operand pins from a memory at the east end: each tile's register and
# its clock gate stand in the spine this far from the tile's pins that it drives.
set feed_offset 4.0
# Each group: its cells' name prefix in the sequencer (the tile's number follows it), the tile pins
# that it drives, the memories that it loads from, and for each tile that it moves the share of the
# way from the tile's pins toward the nearer of those memories.
# Scalar registers: placed freely in run engine-11 they sat at the east end beside the P and dS
# memories they load from, and tile 0's scalar inputs failed by 255.4 ps after 780 ps of wire
# (runs/engine_paths.rst); the memories' outputs have the cycle's slack to cross instead. At their
# pins in run engine-14 the P memory's read into tile 0's register read -246.1 ps on global-route
# parasitics over about 600 um, so the registers of tiles 0 and 1 stand half way. In run engine-23
# tiles 2 and 3 missed the same way at their pins (-215.6 ps and -44.5 ps, seven and six wire
# buffers from the P memory; the reset copy into tile 2's scalar gate -51.9 ps), while the register
# to tile 0's pins, half way, had +297.2 ps: tiles 2 and 3 stand half way too. Half way from tiles 0
# and 1 is x 405 um, on top of tiles 4 and 5's registers at their pins (x 408 um), and in run engine-25
# tile 5's register missed by 134.8 ps through a detour in the spine there. At 0.4 of the way (x 350 um,
# run engine-27) tile 0's register missed by 126.2 ps from the P memory 358 um away (-58.4 ps even at
# FF), and tile 5's, at its pins 300 um away, by 81.9 ps; tiles 2 and 3's, 224 um away, met, and the
# register to tile 0's pins had +297.2 ps over 294 um in run engine-23. So the registers stand within
# about 225 um of the memories and at least 30 um apart in the spine: tiles 2 and 3 at 0.5 of the way
# (x 484 um), 0 and 1 at 0.68 (x 517 um), 6 and 7 at their pins (x 557 um), 4 and 5 at 0.6 (x 588 um).
# Preload registers: in run engine-23 the dK memory's read through the preload select into tile 0's
# preload registers, which the placer put beside its pins, read -104.4 ps over about 480 um (32 endpoints, five wire buffers);
# the preload pins take the same input budget as the scalar pins. In run engine-27 tile 1's, beside its
# pins, missed by 93.5 ps from the dV memory, so it stands half way too. The other tiles' preload
# registers met and stay where the placer puts them.
# Gates in front of a register moved toward the memories that move with it (see global_place.tcl)
set feed_cone_depth 4
set feed_groups {
  scalar {
    cells u_sequencer/u_pds/g_scalar
    pins sc_data*
    memories {u_sram_p/u_macro u_sram_ds/u_macro}
    toward {0 0.68 1 0.68 2 0.5 3 0.5 4 0.6 5 0.6 6 0 7 0}
  }
  preload {
    cells u_sequencer/u_acc/g_preload
    pins preload*
    memories {u_sram_dk0/u_macro u_sram_dk1/u_macro u_sram_dv0/u_macro u_sram_dv1/u_macro}
    toward {0 0.5 1 0.5}
  }
}

# Power grid: rails, straps over the logic, links over the tiles and the mesh
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.544 spacing 0.352 pitch 10.8 offset 2.0}
set m8_strap {width 1.6 spacing 1.6 pitch 12.5 offset 3.0}
set m9_strap {width 1.6 spacing 1.6 pitch 12.5 offset 3.0}

# Via arrays that the kit's deck accepts above M6
set m6_m7_cut_pitch {0.34 0.08}
set m8_m9_cut_pitch 0.114

# Bumps: each rail on a 50 um square, the other rail at the centres
set bump_pitch 50.0
set bump_pad 16.0
set bump_points 3

# Extraction rules' resistance for the two top layers, which the platform leaves at zero
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Scan
set clk_chains 8
set hclk_chains 1
set first_top_chain 32
set scan_chain_limit 2000
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_exclude {u_reset_clk/* u_reset_hclk/* */u_sync_*}
set scan_column_width 8.0

# Placement
set place_density 0.60
set port_buffer BUFx4_ASAP7_75t_L
set max_transition 320
set max_wire_length 200
set flow_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* ICG* *_ASAP7_75t_R *_ASAP7_75t_SL}
set flow_dont_use_slvt {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* ICG* *_ASAP7_75t_R}

# Clock trees: a BUFx24 trunk and spine branches, SLVT BUFx12 below, routed on M5 to M7 and estimated at M6's resistance; the memories hang on the register trees
set clock_buffer BUFx12_ASAP7_75t_SL
set clock_root_buffer BUFx24_ASAP7_75t_SL
# Clock wires route on M5 to M7 and the clock stage estimates them on M6. With M4 to M7 allowed, global
# routing put run engine-20's clock wires on M4 and M5 (the trunk 60% M4, 26% M5, 10% M6) where the stage
# had estimated M6, whose resistance is 0.58 of M4's: the registers came 79 ps later on average than the
# stage's figures, 50 ps at the trunk's west end to 130 ps at its east end. Estimated on M4 (run engine-21)
# the stage matched global routing (mean 692.3 against 696.0 ps) but balanced the whole tree to the slow
# wires; on M5 to M7 (run engine-22) the registers sit at 618.0 ps (mean) and the tile pins at 367.6 to
# 408.8 ps on global-route parasitics, about 78 ps earlier, with the same spread.
set clock_wire_layer M6
set clock_layers M5-M7
set memory_clock_pin clk
# At this step a BUFx12f stage takes 53 ps at SS (0.37 ps/um), against 40 ps (0.39 ps/um) at 110 um, with
# the wire estimated on M6 (a study of the tree alone on run engine-18's placement)
set clock_trunk_step 150
set clock_buffer_distance 100
set clock_gate_span 100
set clock_gate_cell ICGx2_ASAP7_75t_L
set clock_gate_cluster_size 2
set clock_gate_cluster_diameter 40
set clock_balance_quantile 0.97
set clock_balance_tolerance 12
set clock_balance_step 22

# Repair margins in ps and the utilization bound
set setup_margin 0
set hold_margin 10
set repair_utilization 80

# Routing: signal layers under the M8 and M9 mesh, and the global router's adjustment
set signal_layers M2-M7
set routing_adjustment 0.25
set route_end_iteration 64
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set extraction_rules $platform_dir/rcx_patterns.rules

# Read the views of the tile and the memories for one corner
proc read_macro_views {corner} {
  global tile_lib memory_macros platform_dir
  read_liberty [dict get $tile_lib [dict get {SS slow FF fast} $corner]]
  foreach macro $memory_macros {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
  }
}

# Open an engine stage's database at one corner
proc open_engine_stage {odb {corner SS}} {
  read_kit_liberty $corner
  read_macro_views $corner
  read_db $odb
  source $::platform_dir/setRC.tcl
}

# Open an engine stage's database with the slow and fast corners loaded
# The memories have a typical view only, read into both; the SDC derates them.
proc open_engine_corners {odb} {
  global tile_lib memory_macros platform_dir
  # The kit's FF and SS views of a few RVT cells differ in their arcs; the flow uses no RVT cell but the clock gate.
  suppress_message STA 1111
  define_corners slow fast
  suppress_message STA 1212
  foreach {scene corner} {slow SS fast FF} {
    foreach vt $::vt_flavours {
      foreach set $::kit_sets {
        lassign [split $set _] group date
        read_liberty -corner $scene $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${date}.lib.gz
      }
      read_liberty -corner $scene $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    }
    read_liberty -corner $scene [dict get $tile_lib $scene]
    foreach macro $memory_macros {
      read_liberty -corner $scene $platform_dir/lib/NLDM/$macro.lib
    }
  }
  read_db $odb
  source $platform_dir/setRC.tcl
}
