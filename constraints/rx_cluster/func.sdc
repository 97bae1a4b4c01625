# Receive cluster, function mode (times in ps, loads in fF)

# Clocks
set period 711
create_clock -name clk -period $period [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Test ports held
# Function mode keeps the scan flops on their data inputs and every clock gate on its enable.
set_case_analysis 0 [get_ports {scan_en test_mode}]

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
# The clocks are asynchronous. Each crossing is a request, acknowledge or status bit into a two-flop
# synchronizer, or a bundle held until such a bit has passed, so one core period bounds the skew
# between the bits of a bundle, from the register port to the core.
set_max_delay $period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# The same bound from the core to the register port.
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Hold across the boundary is replaced by the synchronizers.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Hold across the boundary is replaced by the synchronizers.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Resets
# rst_n and reg_rst_n are asynchronous and enter two-flop synchronizers, so they get a bound of one
# core period to the first stage and no hold check.
set_max_delay $period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# Hold on an asynchronous reset input is replaced by its synchronizer.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set registers [at_mean_arrival reg_clk]

# Lane inputs from the adjacent SerDes
set lane_inputs [get_ports {rx_data[*] rx_valid[*]}]
set_input_delay {*}$core -max 285 $lane_inputs
set_input_delay {*}$core -min 0 $lane_inputs

# Flit outputs to the link layer across the die
set flit_outputs [get_ports {flit_*}]
set_output_delay {*}$core -max 390 $flit_outputs
set_output_delay {*}$core -min 0 $flit_outputs

# Pass-through bus
set_input_delay {*}$core -max 320 [get_ports {pass_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {pass_in[*]}]
set_output_delay {*}$core -max 320 [get_ports {pass_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {pass_out[*]}]

# Register port, half the register clock's period each way
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$registers -max 2500 $register_inputs
set_input_delay {*}$registers -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$registers -max 2500 $register_outputs
set_output_delay {*}$registers -min 0 $register_outputs

# Scan chains, idle in this mode but timed like every port
# The test ports are on the east edge, up to 500 um from the chains' ends in the western columns. A
# chain input runs straight to its tile, whose clock pin sees the clock some 200 ps before the
# registers' mean arrival, so the inputs get a twentieth of the period and the outputs a tenth. The
# test controller holds both still in this mode. The last chain holds the register block and is
# timed on its own clock.
set register_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $register_chain} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set register_scan_in [get_ports "scan_in\[$register_chain\]"]
set register_scan_out [get_ports "scan_out\[$register_chain\]"]
set_input_delay {*}$core -max [expr {0.05 * $period}] $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max [expr {0.1 * $period}] $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$registers -max 500 $register_scan_in
set_input_delay {*}$registers -min 0 $register_scan_in
set_output_delay {*}$registers -max 500 $register_scan_out
set_output_delay {*}$registers -min 0 $register_scan_out
