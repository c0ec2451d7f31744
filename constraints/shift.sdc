# ==============================================================================
# shift.sdc    Scan shift mode constraints
# ==============================================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The tester drives both clocks in phase from one source, so paths between
# them are timed as synchronous here, lockup latches included
create_clock -name clk     -period 40.00 [get_ports clk]
create_clock -name cfg_clk -period 40.00 [get_ports cfg_clk]

set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -setup 0.60 [get_clocks cfg_clk]
set_clock_uncertainty -hold  0.05 [get_clocks {clk cfg_clk}]

# Scan flops take scan data, every clock gate is open and the resets come
# straight from their ports
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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
# Scan ports
# ------------------------------------------------------------------------------

set clk_outside [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk]

# A chain starts and ends in one clock domain, and either domain may hold a
# given chain, so each scan port is timed against both clocks
set_input_delay  {*}$clk_outside -max 10.00            [get_ports {scan_in[*]}]
set_input_delay  {*}$clk_outside -min  0.00            [get_ports {scan_in[*]}]
set_input_delay  {*}$cfg_outside -max 10.00 -add_delay [get_ports {scan_in[*]}]
set_input_delay  {*}$cfg_outside -min  0.00 -add_delay [get_ports {scan_in[*]}]
set_output_delay {*}$clk_outside -max 10.00            [get_ports {scan_out[*]}]
set_output_delay {*}$clk_outside -min  0.00            [get_ports {scan_out[*]}]
set_output_delay {*}$cfg_outside -max 10.00 -add_delay [get_ports {scan_out[*]}]
set_output_delay {*}$cfg_outside -min  0.00 -add_delay [get_ports {scan_out[*]}]

# ------------------------------------------------------------------------------
# Other ports
# ------------------------------------------------------------------------------

set clk_inputs  {rst_n in_valid in_data[*]}
set clk_outputs {out_valid out_data[*]}
set cfg_inputs  {cfg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*]}
set cfg_outputs {reg_ack reg_rdata[*]}

set_input_delay  {*}$clk_outside -max 10.00 [get_ports $clk_inputs]
set_input_delay  {*}$clk_outside -min  0.00 [get_ports $clk_inputs]
set_output_delay {*}$clk_outside -max 10.00 [get_ports $clk_outputs]
set_output_delay {*}$clk_outside -min  0.00 [get_ports $clk_outputs]
set_input_delay  {*}$cfg_outside -max 10.00 [get_ports $cfg_inputs]
set_input_delay  {*}$cfg_outside -min  0.00 [get_ports $cfg_inputs]
set_output_delay {*}$cfg_outside -max 10.00 [get_ports $cfg_outputs]
set_output_delay {*}$cfg_outside -min  0.00 [get_ports $cfg_outputs]
