# Receive cluster, scan shift mode (times in ps, loads in fF)

# Clocks
set period 5000
create_clock -name clk -period $period [get_ports clk]
create_clock -name reg_clk -period $period [get_ports reg_clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Test ports held
# Shift mode moves every scan flop to its scan input and holds every clock gate open.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The codeword buffer SRAM has only a typical view, so it carries twice the cells' derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# Crossings between reg_clk and clk
# The clocks stay asynchronous in shift mode and no chain mixes them, so the function-mode bound
# of one core period still holds the skew between the bits of a bundle, from the register port to
# the core.
set_max_delay 711 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# The same bound from the core to the register port.
set_max_delay 711 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Hold across the boundary is replaced by the synchronizers.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Hold across the boundary is replaced by the synchronizers.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Resets
# rst_n and reg_rst_n are asynchronous and enter two-flop synchronizers, so they get a bound of one
# core period to the first stage and no hold check.
set_max_delay 711 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# Hold on an asynchronous reset input is replaced by its synchronizer.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Port budgets from the mean clock arrival, half the period each way
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set registers [at_mean_arrival reg_clk]
set budget [expr {0.5 * $period}]

# The last scan chain holds the register block and is timed on its own clock, as in function mode.
set register_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $register_chain} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set core_inputs [concat [get_ports {rx_data[*] rx_valid[*] pass_in[*]}] $core_scan_in]
set_input_delay {*}$core -max $budget $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [concat [get_ports {flit_* pass_out[*]}] $core_scan_out]
set_output_delay {*}$core -max $budget $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set register_inputs [concat [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}] \
    [get_ports "scan_in\[$register_chain\]"]]
set_input_delay {*}$registers -max $budget $register_inputs
set_input_delay {*}$registers -min 0 $register_inputs
set register_outputs [concat [get_ports {reg_ack reg_rdata[*]}] [get_ports "scan_out\[$register_chain\]"]]
set_output_delay {*}$registers -max $budget $register_outputs
set_output_delay {*}$registers -min 0 $register_outputs
