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
# output port counts once. An antenna diode (the flow puts one beside each
# SRAM input) drives nothing and is no load of the flop's logic: it is
# counted apart, and its capacitance is in sign-off's slew and capacitance
# checks. Returns the loads and the diodes.
proc tree_loads {net} {
  set count 0
  set diodes 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr count
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master getType] eq "CORE_ANTENNACELL"} {
      incr diodes
      continue
    }
    if {[master_kind $master] eq "other"} {
      incr count
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lassign [tree_loads [$output getNet]] loads below
        incr count $loads
        incr diodes $below
      }
    }
  }
  return [list $count $diodes]
}

# ------------------------------------------------------------------------------
# Flops
# ------------------------------------------------------------------------------

set results {}
foreach cell [all_registers -cells -edge_triggered] {
  set inst [sta::sta_to_db_inst $cell]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    lassign [tree_loads [$iterm getNet]] loads diodes
    lappend results [list $loads "[$inst getName]/[[$iterm getMTerm] getName]" \
      [[$inst getMaster] getName] $diodes]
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

puts [format "%6s  %6s  %-20s  %s" loads diodes cell "flop output"]
foreach result [lrange $results 0 [expr {$shown - 1}]] {
  lassign $result loads pin master diodes
  puts [format "%6d  %6d  %-20s  %s" $loads $diodes $master $pin]
}
# The same outputs with the diodes counted as loads, for the record
set with_diodes [lsort -integer -decreasing -index 0 [lmap result $results {
  list [expr {[lindex $result 0] + [lindex $result 3]}] [lindex $result 1]
}]]
set over_with_diodes 0
foreach result $with_diodes {
  if {[lindex $result 0] > $limit} {
    incr over_with_diodes
  }
}
puts "note: counting antenna diodes as loads, the worst output has [lindex $with_diodes 0 0]\
  ([lindex $with_diodes 0 1]) and $over_with_diodes outputs are over $limit"

set worst [lindex $results 0 0]
set verdict [expr {$worst <= $limit ? "PASS" : "FAIL"}]
puts "$verdict fanout: worst flop output drives $worst loads through buffer trees,\
  $over of [llength $results] outputs over $limit ($::env(FANOUT_DB))"
exit [expr {$worst <= $limit ? 0 : 1}]
