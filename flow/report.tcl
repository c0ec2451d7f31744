# ==============================================================================
# report.tcl    Stage summary of timing, area and clocks
# ==============================================================================

# Fill and antenna diodes are left out of the cell figures, as sign-off does
proc cell_figures {block} {
  set dbu [$block getDbUnitsPerMicron]
  set figures {cells 0 area 0.0 macros 0.0 hold_cells 0 hold_area 0.0 diodes 0 fill_area 0.0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      dict set figures macros [expr {[dict get $figures macros] + $area}]
    } elseif {[$master getType] eq "CORE_SPACER" || [string match sg13g2_decap* [$master getName]]} {
      dict set figures fill_area [expr {[dict get $figures fill_area] + $area}]
    } elseif {[$master getType] eq "CORE_ANTENNACELL"} {
      dict incr figures diodes
    } else {
      dict incr figures cells
      dict set figures area [expr {[dict get $figures area] + $area}]
      if {[string match hold* [$inst getName]]} {
        dict incr figures hold_cells
        dict set figures hold_area [expr {[dict get $figures hold_area] + $area}]
      }
    }
  }
  return $figures
}

# Spread of the register clock arrivals, as the port budgets measure them
proc arrival_spread {clock corner} {
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    if {[dict exists $corners $corner]} {
      lappend times [dict get $corners $corner]
    }
  }
  if {![llength $times]} {
    return {0 0 0}
  }
  set times [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [sta::time_sta_ui [lindex $times 0]] [sta::time_sta_ui $mean] [sta::time_sta_ui [lindex $times end]]]
}

proc write_summary {stage} {
  global reports
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
  set figures [cell_figures $block]

  set summary [open $reports/$stage.rpt w]
  puts $summary [format "%-28s %10d" "instances, no fill" [dict get $figures cells]]
  puts $summary [format "%-28s %10.0f um2" "standard cell area" [dict get $figures area]]
  puts $summary [format "%-28s %10.1f %%" "utilization" \
    [expr {100 * ([dict get $figures area] + [dict get $figures macros]) / $core_area}]]
  puts $summary [format "%-28s %10d" "hold buffers" [dict get $figures hold_cells]]
  puts $summary [format "%-28s %10.0f um2 (%.2f %%)" "hold buffer area" [dict get $figures hold_area] \
    [expr {100 * [dict get $figures hold_area] / [dict get $figures area]}]]
  puts $summary [format "%-28s %10d" "antenna diodes" [dict get $figures diodes]]
  foreach corner {slow fast} {
    puts $summary [format "%-28s %10.3f ns" "setup WNS, $corner" [sta::worst_slack -max -corner $corner]]
    puts $summary [format "%-28s %10.3f ns" "setup TNS, $corner" [sta::total_negative_slack -max -corner $corner]]
    puts $summary [format "%-28s %10.3f ns" "hold WNS, $corner" [sta::worst_slack -min -corner $corner]]
    puts $summary [format "%-28s %10.3f ns" "hold TNS, $corner" [sta::total_negative_slack -min -corner $corner]]
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach clock {clk cfg_clk} {
      foreach corner {slow fast} {
        lassign [arrival_spread $clock $corner] early mean late
        puts $summary [format "%-28s %6.3f %6.3f %6.3f ns" "$clock arrival, $corner" $early $mean $late]
      }
    }
  }
  close $summary
  puts [exec cat $reports/$stage.rpt]
}

proc write_timing_reports {stage} {
  global reports
  report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} \
    -format full_clock_expanded > $reports/${stage}_setup_slow.rpt
  report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded \
    > $reports/${stage}_hold_fast.rpt
  report_checks -corner slow -path_delay min -group_path_count 5 -format full_clock_expanded \
    > $reports/${stage}_hold_slow.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
}
