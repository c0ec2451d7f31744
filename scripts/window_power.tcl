# ==============================================================================
# window_power.tcl    Power of one simulated window from its VCD
# ==============================================================================

source scripts/measure_open.tcl

set block [open_design $::env(POWER_DB)]
tie_open_sram_clocks $block
if {[info exists ::env(ROOT_GATES_OPEN)]} {
  puts "root clock gates held open: [open_root_gates $block]"
}
rename_tie_cells $block

# ------------------------------------------------------------------------------
# Views at the typical corner
# ------------------------------------------------------------------------------

read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach sram $srams {
  read_liberty $sram_dir/lib/${sram}_typ_1p20V_25C.lib
}
source $platform/setRC.tcl
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------

# The clocks are left off the ports, so that every pin takes its activity
# from the simulation and a stopped gated clock counts as stopped. read_vcd
# needs a clock all the same, hence the virtual one.
create_clock -name activity -period $clock_period
read_vcd -scope stim_harness/dut $::env(POWER_VCD)
report_activity_annotation

report_power
