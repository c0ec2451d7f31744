# ==============================================================================
# place.tcl    Global placement, repair and legalization
# ==============================================================================

source flow/open.tcl
open_stage $build/3_floorplan.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

read_constraints constraints/func.sdc

# The test controls are left free in the flow, so that port buffering and
# repair serve the shift mode as well
unset_case_analysis [get_ports {scan_en test_mode}]

set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

global_placement -density $place_density -routability_driven -timing_driven -pad_left 1 -pad_right 1

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

source flow/scan_stitch.tcl
write_db $build/4_1_global_place.odb

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
source flow/ties.tcl
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# Synthesis leaves weak single-drive fanout trees on the long paths, which
# sizing recovers. The margin stands for routing detours, which the estimate
# leaves out; the clock tree and later stages repair hold
repair_timing -setup -setup_margin 0.20 -max_passes 200 -repair_tns 100
global_connect

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
write_db $build/4_place.odb

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Reports are taken in functional mode, as signed off
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/place_setup_slow.rpt
report_checks -corner fast -path_delay min -group_path_count 5 > $reports/place_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

lassign [placed_areas $block] cell_area macro_area
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

set summary [open $reports/place.rpt w]
puts $summary [format "%-28s %10d" "instances" [llength [$block getInsts]]]
puts $summary [format "%-28s %10.0f um2" "standard cell area" $cell_area]
puts $summary [format "%-28s %10.1f %%" "utilization" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "%-28s %10.3f ns" "setup WNS, slow" [sta::worst_slack -max -corner slow]]
puts $summary [format "%-28s %10.3f ns" "setup TNS, slow" [sta::total_negative_slack -max -corner slow]]
puts $summary [format "%-28s %10.3f ns" "hold WNS, fast" [sta::worst_slack -min -corner fast]]
puts $summary [format "%-28s %10.3f ns" "hold TNS, fast" [sta::total_negative_slack -min -corner fast]]
close $summary
puts [exec cat $reports/place.rpt]
