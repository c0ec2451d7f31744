# ==============================================================================
# finish.tcl    Final database, netlist and extracted timing
# ==============================================================================

source flow/open.tcl
source flow/report.tcl
source flow/extract.tcl
open_stage $build/6_4_eco.odb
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

read_extracted_parasitics $build/6_final

set ::clock_tree_built 1
read_constraints constraints/func.sdc

write_timing_reports 6_final
write_summary 6_final
check_antennas -report_file $reports/6_final_antennas.rpt
