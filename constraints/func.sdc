# ==============================================================================
# func.sdc    Functional mode constraints
# ==============================================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk     -period  7.27 [get_ports clk]
create_clock -name cfg_clk -period 20.00 [get_ports cfg_clk]

set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -setup 0.60 [get_clocks cfg_clk]
set_clock_uncertainty -hold  0.05 [get_clocks {clk cfg_clk}]

# Test controls stay inactive
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {out_valid out_data[*]}]

# ------------------------------------------------------------------------------
# Input and output streams (clk)
# ------------------------------------------------------------------------------

set clk_outside [at_mean_arrival clk]

set_input_delay  {*}$clk_outside -max 2.90 [get_ports {in_valid in_data[*]}]
set_input_delay  {*}$clk_outside -min 0.00 [get_ports {in_valid in_data[*]}]
set_output_delay {*}$clk_outside -max 3.60 [get_ports {out_valid out_data[*]}]
set_output_delay {*}$clk_outside -min 0.00 [get_ports {out_valid out_data[*]}]

# ------------------------------------------------------------------------------
# Register port (cfg_clk)
# ------------------------------------------------------------------------------

set cfg_outside [at_mean_arrival cfg_clk]

set_input_delay  {*}$cfg_outside -max 9.00 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay  {*}$cfg_outside -min 0.00 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$cfg_outside -max 9.00 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$cfg_outside -min 0.00 [get_ports {reg_ack reg_rdata[*]}]

# ------------------------------------------------------------------------------
# Scan ports and resets
# ------------------------------------------------------------------------------

# These ports have no budget in functional mode. A zero delay gives each one a
# clock, and the bounds below hold their wires.
set_input_delay  {*}$clk_outside 0.00 [get_ports {rst_n scan_in[*]}]
set_input_delay  {*}$cfg_outside 0.00 [get_ports cfg_rst_n]
set_output_delay {*}$clk_outside 0.00 [get_ports {scan_out[*]}]

# Scan data moves only in shift mode, which shift.sdc times. Here the chain
# ends carry nothing, so their wires are only bounded, like asynchronous ports.
set_max_delay  7.27 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay  7.27 -ignore_clock_latency -to   [get_ports {scan_out[*]}]
set_false_path -hold                      -from [get_ports {scan_in[*]}]
set_false_path -hold                      -to   [get_ports {scan_out[*]}]

# Each reset enters through a synchronizer's first stage, so it has no timing
# relation to either clock. The bound keeps the wire to that stage within a
# core period, and hold has no meaning there.
set_max_delay  7.27 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold                      -from [get_ports {rst_n cfg_rst_n}]

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

# clk and cfg_clk are asynchronous. Every path between them is the register
# port handshake: its request and acknowledge synchronizers, and the command
# and response words, which are held stable while the other side samples
# them. Each is bounded by one core period so that the synchronizers keep
# their settling time and a word settles before its qualifier arrives. Hold
# has no meaning between asynchronous clocks.
set_max_delay  7.27 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay  7.27 -ignore_clock_latency -from [get_clocks clk]     -to [get_clocks cfg_clk]
set_false_path -hold                      -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold                      -from [get_clocks clk]     -to [get_clocks cfg_clk]
