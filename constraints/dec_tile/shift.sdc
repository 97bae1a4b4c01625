# Decoder tile, scan shift mode (times in ps, loads in fF)

# Clock
set period 5000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Test ports held
# Shift mode moves every scan flop to its scan input and holds the clock gate open.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Beats and controls, at their function-mode shares
set inputs [get_ports {in_valid in_first in_data[*] clock_enable rst_n}]
set_input_delay {*}$outside -max [expr {0.6 * $period}] $inputs
set_input_delay {*}$outside -min 0 $inputs

set outputs [get_ports {out_valid out_first out_error[*] status_*}]
set_output_delay {*}$outside -max [expr {0.5 * $period}] $outputs
set_output_delay {*}$outside -min 0 $outputs

# Scan chains, half the period each way
set_input_delay {*}$outside -max [expr {0.5 * $period}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.5 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
