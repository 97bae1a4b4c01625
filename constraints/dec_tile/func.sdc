# Decoder tile, function mode (times in ps, loads in fF)

# Clock
set period 711
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Test ports held
# Function mode keeps the scan flops on their data inputs and the clock gate on its enable.
set_case_analysis 0 [get_ports {scan_en test_mode}]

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

# Beats from the top's aligner register, over a short wire
set inputs [get_ports {in_valid in_first in_data[*]}]
set_input_delay {*}$outside -max [expr {0.6 * $period}] $inputs
set_input_delay {*}$outside -min 0 $inputs

# Clock gate enable and reset from the top's lane control registers
# Both reach the tile's clock gates, which see the clock earlier than the registers and fan the
# enable out to over a hundred gate copies, so they keep half the period inside the tile.
set controls [get_ports {clock_enable rst_n}]
set_input_delay {*}$outside -max [expr {0.5 * $period}] $controls
set_input_delay {*}$outside -min 0 $controls

# Error beats and status to the top's corrector and the wire to the north band
set outputs [get_ports {out_valid out_first out_error[*] status_*}]
set_output_delay {*}$outside -max [expr {0.5 * $period}] $outputs
set_output_delay {*}$outside -min 0 $outputs

# Scan chains, idle in this mode but timed like every port, at half the period
set_input_delay {*}$outside -max [expr {0.5 * $period}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.5 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
