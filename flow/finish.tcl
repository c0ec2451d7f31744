# ==============================================================================
# finish.tcl    Final database, netlist and extracted timing
# ==============================================================================

source flow/open.tcl
source flow/report.tcl
open_stage $build/6_2_route.odb
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------

# Verilog keeps instances and nets in one name space, and the tie cells
# share their names with their nets
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

# Written ahead of extraction, which drops the router's patches
global_connect
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/6_final.v

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef

set ::clock_tree_built 1
read_constraints constraints/func.sdc

write_timing_reports 6_final
write_summary 6_final
check_antennas -report_file $reports/6_final_antennas.rpt
