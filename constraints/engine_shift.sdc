# Engine, scan shift mode

# Shift clocks
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name hclk -period 5000 [get_ports hclk]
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
# Scan test holds test_mode high, so every clock gate is open.
set_case_analysis 1 [get_ports test_mode]
# Shift holds scan_en high, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads outside the engine
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets from the mean register clock arrival of each domain
source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Scan chains: 0 to 39 on clk, 40 on hclk
set compute_scan_in {}
set compute_scan_out {}
for {set chain 0} {$chain < 40} {incr chain} {
  lappend compute_scan_in "scan_in\[$chain\]"
  lappend compute_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$compute -max 1500 [get_ports $compute_scan_in]
set_input_delay {*}$compute -min 0 [get_ports $compute_scan_in]
set_output_delay {*}$compute -max 1500 [get_ports $compute_scan_out]
set_output_delay {*}$compute -min 0 [get_ports $compute_scan_out]
set_input_delay {*}$fabric -max 1500 [get_ports {scan_in[40]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[40]}]
set_output_delay {*}$fabric -max 1500 [get_ports {scan_out[40]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[40]}]

# Every other port of the compute clock
set compute_inputs [get_ports {opin_valid opin_data[*] opin_kind[*] opin_last res_ready dqr_valid dqr_data[*] dqr_last dqr_seq[*] sem_req_ready sem_gnt_valid sem_gnt_seq[*] test_mode scan_en rst_n}]
set compute_outputs [get_ports {opin_ready res_valid res_data[*] res_kind[*] res_last dqr_ready sem_req_valid sem_req_seq[*] sem_gnt_ready}]
set_input_delay {*}$compute -max 1500 $compute_inputs
set_input_delay {*}$compute -min 0 $compute_inputs
set_output_delay {*}$compute -max 1500 $compute_outputs
set_output_delay {*}$compute -min 0 $compute_outputs

# Every other port of the fabric clock
set fabric_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set_input_delay {*}$fabric -max 1500 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 1500 [get_ports {hreadyout hresp hrdata[*]}]
set_output_delay {*}$fabric -min 0 [get_ports {hreadyout hresp hrdata[*]}]

# Resets
# rst_n reaches only the clk reset synchronizer, which samples it on clk for assertion and release alike. The raw
# reset is asynchronous to clk and enters a two-flop synchronizer, so its path has no setup relation to clk, and
# the bound keeps it within one shift clock period, with the clock latency counted at both ends as the port
# budgets count it.
set_max_delay 5000 -from [get_ports rst_n]
# The asynchronous reset enters a two-flop synchronizer, so its path has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]
# hresetn reaches the hclk reset synchronizer, which samples it on hclk the same way, and clears the register
# block's address-phase valid flag and second ERROR cycle directly on hclk, which may take a change one edge
# late as the interface allows. Its paths are bounded to one shift clock period for the same reason as rst_n.
set_max_delay 5000 -from [get_ports hresetn]
# The asynchronous reset has no hold relation to hclk at any of these flops.
set_false_path -hold -from [get_ports hresetn]

# Clock domain crossings
# The synchronizers and handshakes between the domains are not on a chain; the bound keeps the bits of a held
# word within one shift clock period of each other.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# The synchronizer takes the crossing on an unrelated edge, so there is no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# The same holds from the fabric side.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# The synchronizer takes the crossing on an unrelated edge, so there is no hold relation.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
