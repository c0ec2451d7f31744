# ==============================================================================
# gate.tcl    Placement gate on constraints, macros and supplies
# ==============================================================================

source flow/open.tcl
open_stage $build/4_place.odb
set block [ord::get_db_block]
set mode  $::env(MODE)
set failures {}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

read_constraints constraints/$mode.sdc
estimate_parasitics -placement

check_setup -verbose > $reports/check_setup_$mode.rpt
set handle [open $reports/check_setup_$mode.rpt]
set findings [string trim [read $handle]]
close $handle
if {$findings ne ""} {
  lappend failures "check_setup in $mode mode:\n$findings"
}

# The layout does not depend on the mode, so it is judged once
if {$mode eq "func"} {
  source flow/gate_layout.tcl
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] {
    puts "GATE FAIL: $failure"
  }
  error "placement gate failed in $mode mode with [llength $failures] findings"
}
puts "GATE PASS: $mode mode"
