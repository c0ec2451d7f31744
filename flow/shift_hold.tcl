# ==============================================================================
# shift_hold.tcl    Hold repair in scan shift mode
# ==============================================================================

# The functional repair reads func.sdc, where the two clocks are asynchronous.
# In shift mode the tester drives them in phase, so paths between them and
# the scan paths get hold checks that the functional repair never saw. This
# stage reads shift.sdc alone and repairs hold there. It runs in a session of
# its own, because one session keeps one set of constraints.
#
#   SHIFT_IN   database to read      SHIFT_OUT  database to write
#   SHIFT_TAG  name of the reports

source flow/open.tcl
source flow/report.tcl
open_stage $::env(SHIFT_IN)
set block [ord::get_db_block]
set tag   $::env(SHIFT_TAG)

set ::clock_tree_built 1
read_constraints constraints/shift.sdc
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

set before [list [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
repair_timing -hold -hold_margin 0.08 -verbose
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $::env(SHIFT_OUT)

estimate_parasitics -placement
set handle [open $reports/${tag}_shift_hold.rpt w]
puts $handle [format "%-28s %10.3f ns" "shift hold WNS, slow, before" [lindex $before 0]]
puts $handle [format "%-28s %10.3f ns" "shift hold WNS, fast, before" [lindex $before 1]]
puts $handle [format "%-28s %10.3f ns" "shift hold WNS, slow" [sta::worst_slack -min -corner slow]]
puts $handle [format "%-28s %10.3f ns" "shift hold WNS, fast" [sta::worst_slack -min -corner fast]]
puts $handle [format "%-28s %10.3f ns" "shift setup WNS, slow" [sta::worst_slack -max -corner slow]]
close $handle
puts [exec cat $reports/${tag}_shift_hold.rpt]
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded \
  > $reports/${tag}_shift_hold_fast.rpt
