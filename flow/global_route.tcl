# ==============================================================================
# global_route.tcl    Global routing, antennas and incremental repair
# ==============================================================================

source flow/open.tcl
source flow/report.tcl
open_stage $build/5_cts.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_constraints constraints/func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------

# Metal2 is kept sparse, since crowding it slows detailed routing most
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

pin_access
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $reports/6_1_congestion.rpt

estimate_parasitics -global_routing
write_summary 6_1_global_route_first

# ------------------------------------------------------------------------------
# Incremental repair
# ------------------------------------------------------------------------------

# Single-size gates (a221oi_1, nand3_1, nand4_1) drove 250 to 800 um of
# routed wire in run 006, which no later repair could rebuffer. A wire
# length limit buffers such nets while the repair still sees the wire.
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 300

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_1_congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.05 -verbose

# Delay cells ahead of a gate slow its output, which left SRAM data pins
# over their 0.6 ns slew limit after hold repair, so slew is repaired again
repair_design -slew_margin 10 -cap_margin 10

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_1_congestion_repair_timing.rpt

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# A diode at each SRAM input and at each gate that an SRAM drives, once the
# repairs above have settled those nets (macro_diodes.tcl)
source flow/macro_diodes.tcl
global_route -start_incremental
macro_diodes::add
macro_diodes::legalize
global_route -end_incremental -congestion_report_file $reports/6_1_congestion_macro_diodes.rpt
macro_diodes::report $reports/6_1_macro_diodes.rpt

set diode sg13g2_antennanp
repair_antennas $diode -iterations 5 -ratio_margin 20

global_connect
check_placement -verbose
check_antennas -report_file $reports/6_1_antennas.rpt
write_guides $build/6_1_global_route.guide
write_db $build/6_1_global_route.odb

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing
write_timing_reports 6_1_global_route
write_summary 6_1_global_route
