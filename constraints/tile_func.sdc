# Tile, functional mode

# Compute clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test controls
# Functional mode has scan disabled and holds test_mode low, so every clock gate follows its enable.
# Shift mode is timed by its own SDC at 5 ns.
set_case_analysis 0 [get_ports test_mode]
# Functional mode has scan disabled and holds scan_en low, so every scan flop takes its data input and the
# scan enable tree is timed only in shift mode, by its own SDC at 5 ns.
set_case_analysis 0 [get_ports scan_en]

# Top-level feeders and spine registers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets from the tile's mean register clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Issue control from the step scheduler's registers, reset from the engine's per-tile reset registers
set control_inputs [get_ports {in_* rst_n}]
set_input_delay {*}$outside -max 500 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs

# Operands from the broadcast column copies and the tile's own feeders
set operand_inputs [get_ports {bcast_data[*] own_data[*] preload[*] row_value[*] scale[*] sc_* kb_*}]
set_input_delay {*}$outside -max 500 $operand_inputs
set_input_delay {*}$outside -min 0 $operand_inputs

# Results to the spine registers
set result_outputs [get_ports {out_*}]
set_output_delay {*}$outside -max 450 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# Scan ports, at the functional clock
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -max 500 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 450 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
