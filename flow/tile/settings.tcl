# Tile implementation settings

# Routing layers of the tile; the top crosses it on M7
set max_routing_layer M6

# Outline
set target_utilization 0.60
set aspect_ratio 1.5
set core_margin 0.54

# Pins on the north edge, west to east, bus by bus
set pin_layers {M3 M5}
set pin_depth 0.20
set pin_corner_keepout 1.0
proc lane_pins {lane} {
  set pins {}
  foreach bus {bcast_data own_data} {
    for {set bit [expr {16 * $lane}]} {$bit < 16 * $lane + 16} {incr bit} {
      lappend pins "$bus\[$bit\]"
    }
  }
  return $pins
}
proc bus_pins {name width} {
  set pins {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend pins "$name\[$bit\]"
  }
  return $pins
}
proc pin_order {} {
  set order {}

  # Test and reset
  lappend order {*}[bus_pins scan_in 4] scan_en test_mode rst_n

  # Issue control
  lappend order in_valid {*}[bus_pins in_phase 3] {*}[bus_pins in_acc 2] in_first in_last
  lappend order in_own_next in_quad_next in_half_next {*}[bus_pins in_seg_next 2] in_row_half_next

  # Buffer writes
  lappend order {*}[bus_pins sc_data 16] sc_col_we sc_row_we sc_half {*}[bus_pins sc_index 6]
  lappend order kb_we kb_half {*}[bus_pins kb_key 2]

  # Operands, lane by lane, with the clock in the middle
  for {set lane 0} {$lane < 8} {incr lane} {
    lappend order {*}[lane_pins $lane]
  }
  lappend order clk
  for {set lane 8} {$lane < 16} {incr lane} {
    lappend order {*}[lane_pins $lane]
  }

  # Row values
  lappend order {*}[bus_pins scale 32] {*}[bus_pins row_value 32] {*}[bus_pins preload 32]

  # Results and scan out
  lappend order out_valid {*}[bus_pins out_phase 3] {*}[bus_pins out_acc 2] {*}[bus_pins out_data 128]
  lappend order {*}[bus_pins scan_out 4]
  return $order
}

# Power grid: M1 and M2 rails, M5 and M6 straps, pins on M6
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 2.7 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 2.7 offset 0.513}

# Scan
set scan_chains 4
set scan_chain_limit 2000
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_exclude {*sync*}
set scan_column_width 4.0
# Delay cell in each scan link between two flops, placed at the capturing flop ("" for none). The clock
# stage's last hold repair otherwise adds its buffers there after the last setup repair.
set scan_link_delay ""

# Placement and repair, in LVT and then with SLVT
set place_density 0.70
set port_buffer BUFx4_ASAP7_75t_L
set flow_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* ICG* *_ASAP7_75t_R *_ASAP7_75t_SL}
set flow_dont_use_slvt {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* ICG* *_ASAP7_75t_R}
set place_repair_timing 1

# SLVT share of cells: the specification's limit, and the recovery's aim and slack margins in ps
set slvt_limit 28.0
set slvt_target 25.0
set slvt_recovery_guards {200 150 100 70 50}

# Static drop estimate
set ir_activity 0.2
set ir_limit_pct 1.0
