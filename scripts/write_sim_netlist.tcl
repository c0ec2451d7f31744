# ==============================================================================
# write_sim_netlist.tcl    Simulation netlist from a placed database
# ==============================================================================

source scripts/measure_open.tcl

set block [open_design $::env(NETLIST_DB)]
puts "SRAM clock pins tied to clk: [tie_open_sram_clocks $block]"
if {[info exists ::env(ROOT_GATES_OPEN)]} {
  puts "root clock gates held open: [open_root_gates $block]"
}

rename_tie_cells $block

write_verilog $::env(NETLIST_OUT)
