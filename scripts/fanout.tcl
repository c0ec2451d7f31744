# ==============================================================================
# fanout.tcl    Flop output loads through buffer and inverter trees
# ==============================================================================

source scripts/measure_open.tcl

set limit 16
set shown 10

set block [open_design [expr {[info exists ::env(FANOUT_DB)] ? $::env(FANOUT_DB) : ""}]]
read_slow_liberty

# ------------------------------------------------------------------------------
# Loads of a net
# ------------------------------------------------------------------------------

# A buffer or inverter passes its loads on; every other input pin and every
# output port counts once
proc tree_loads {net} {
  set count 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr count
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[master_kind $master] eq "other"} {
      incr count
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        incr count [tree_loads [$output getNet]]
      }
    }
  }
  return $count
}

# ------------------------------------------------------------------------------
# Flops
# ------------------------------------------------------------------------------

set results {}
foreach cell [all_registers -cells -edge_triggered] {
  set inst [sta::sta_to_db_inst $cell]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    lappend results [list [tree_loads [$iterm getNet]] \
      "[$inst getName]/[[$iterm getMTerm] getName]" [[$inst getMaster] getName]]
  }
}

if {![llength $results]} {
  puts "FAIL fanout: no flop found in $::env(FANOUT_DB)"
  exit 1
}

set results [lsort -integer -decreasing -index 0 $results]
set over 0
foreach result $results {
  if {[lindex $result 0] > $limit} {
    incr over
  }
}

puts [format "%6s  %-20s  %s" loads cell "flop output"]
foreach result [lrange $results 0 [expr {$shown - 1}]] {
  lassign $result loads pin master
  puts [format "%6d  %-20s  %s" $loads $master $pin]
}

set worst [lindex $results 0 0]
set verdict [expr {$worst <= $limit ? "PASS" : "FAIL"}]
puts "$verdict fanout: worst flop output drives $worst loads through buffer trees,\
  $over of [llength $results] outputs over $limit ($::env(FANOUT_DB))"
exit [expr {$worst <= $limit ? 0 : 1}]
