# Engine, functional mode

# Compute clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Memory variation
# The fakeram macros have a typical Liberty only, so their delays get 10% each way in place of the 5%.
set memory_cells [get_lib_cells {*/fakeram7_256x256 */fakeram7_64x256 */fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $memory_cells
set_timing_derate -late -cell_delay 1.10 $memory_cells

# Test controls
# Functional mode has scan disabled and holds test_mode low, so every clock gate follows its enable.
# Shift mode is timed by its own SDC at 5 ns.
set_case_analysis 0 [get_ports test_mode]
# Functional mode has scan disabled and holds scan_en low, so every scan flop takes its data input and the
# scan enable tree is timed only in shift mode, by its own SDC at 5 ns.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads outside the engine
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets from the mean register clock arrival of each domain
source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Operand-in, from the adjacent cluster memory
set_input_delay {*}$compute -max 360 [get_ports {opin_valid opin_data[*] opin_kind[*] opin_last}]
set_input_delay {*}$compute -min 0 [get_ports {opin_valid opin_data[*] opin_kind[*] opin_last}]
set_output_delay {*}$compute -max 410 [get_ports opin_ready]
set_output_delay {*}$compute -min 0 [get_ports opin_ready]

# Result-out
set_output_delay {*}$compute -max 410 [get_ports {res_valid res_data[*] res_kind[*] res_last}]
set_output_delay {*}$compute -min 0 [get_ports {res_valid res_data[*] res_kind[*] res_last}]
set_input_delay {*}$compute -max 450 [get_ports res_ready]
set_input_delay {*}$compute -min 0 [get_ports res_ready]

# Running-dQ return, from the network interface
set_input_delay {*}$compute -max 450 [get_ports {dqr_valid dqr_data[*] dqr_last dqr_seq[*]}]
set_input_delay {*}$compute -min 0 [get_ports {dqr_valid dqr_data[*] dqr_last dqr_seq[*]}]
set_output_delay {*}$compute -max 410 [get_ports dqr_ready]
set_output_delay {*}$compute -min 0 [get_ports dqr_ready]

# Semaphore request and grant, from and to the network interface
set_output_delay {*}$compute -max 410 [get_ports {sem_req_valid sem_req_seq[*] sem_gnt_ready}]
set_output_delay {*}$compute -min 0 [get_ports {sem_req_valid sem_req_seq[*] sem_gnt_ready}]
set_input_delay {*}$compute -max 450 [get_ports {sem_req_ready sem_gnt_valid sem_gnt_seq[*]}]
set_input_delay {*}$compute -min 0 [get_ports {sem_req_ready sem_gnt_valid sem_gnt_seq[*]}]

# AHB-Lite slave on the fabric clock
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$fabric -max 1000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1000 [get_ports {hreadyout hresp hrdata[*]}]
set_output_delay {*}$fabric -min 0 [get_ports {hreadyout hresp hrdata[*]}]

# Test ports: chains 0 to 39 on clk, chain 40 on hclk
set compute_scan_in {}
set compute_scan_out {}
for {set chain 0} {$chain < 40} {incr chain} {
  lappend compute_scan_in "scan_in\[$chain\]"
  lappend compute_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$compute -max 450 [get_ports [concat $compute_scan_in test_mode scan_en]]
set_input_delay {*}$compute -min 0 [get_ports [concat $compute_scan_in test_mode scan_en]]
set_output_delay {*}$compute -max 410 [get_ports $compute_scan_out]
set_output_delay {*}$compute -min 0 [get_ports $compute_scan_out]
set_input_delay {*}$fabric -max 450 [get_ports {scan_in[40]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[40]}]
set_output_delay {*}$fabric -max 410 [get_ports {scan_out[40]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[40]}]
# Scan data is used only in shift mode, which times it at 5 ns. With scan_en held at 0 no scan input
# reaches a flop's next state and no scan output carries functional logic: every scan_in reaches only
# scan flop SI pins and tile scan_in pins through buffers, every SE pin follows scan_en through buffers
# with the polarity that ignores SI, and every scan_out is a flop or tile scan_out through buffers.
# make scan-cut-proof checks this structure on the stitched databases of both levels. The hold checks stay.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

# Resets
set_input_delay {*}$compute -max 450 [get_ports rst_n]
set_input_delay {*}$compute -min 0 [get_ports rst_n]
set_input_delay {*}$fabric -max 1000 [get_ports hresetn]
set_input_delay {*}$fabric -min 0 [get_ports hresetn]
# rst_n reaches only the clk reset synchronizer, which samples it on clk for assertion and release alike. The raw
# reset is asynchronous to clk and enters a two-flop synchronizer, so its path has no setup relation to clk, and
# the bound keeps it within one compute clock period. The bound counts the clock latency at both ends, as the
# port's budget counts from the clock as the registers see it.
set_max_delay 909 -from [get_ports rst_n]
# The asynchronous reset enters a two-flop synchronizer, so its path has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]
# hresetn reaches the hclk reset synchronizer, which samples it on hclk for assertion and release alike. It also
# clears the register block's address-phase valid flag and second ERROR cycle directly on hclk, and either flop may
# take a change one edge late, which the interface allows. The raw reset is asynchronous to hclk, so none of these
# paths has a setup relation to hclk, and the bound keeps the reset within one fabric clock period, with the clock
# latency counted at both ends as for rst_n.
set_max_delay 2000 -from [get_ports hresetn]
# The asynchronous reset has no hold relation to hclk at any of these flops.
set_false_path -hold -from [get_ports hresetn]

# Clock domain crossings
# Start, status and counters cross through two-flop synchronizers or a held four-phase handshake; the bound keeps
# the bits of a held word within one compute clock period of each other.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# The synchronizer takes the crossing on an unrelated edge, so there is no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Configuration and the start request cross from the fabric side the same way, bounded to one compute clock period.
set_max_delay 909 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# The synchronizer takes the crossing on an unrelated edge, so there is no hold relation.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
