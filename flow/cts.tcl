# ==============================================================================
# cts.tcl    Clock tree, SRAM clock taps and timing repair
# ==============================================================================

source flow/open.tcl
source flow/report.tcl
open_stage $build/4_place.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

read_constraints constraints/func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ------------------------------------------------------------------------------
# Root clock gates
# ------------------------------------------------------------------------------

# The two root gates go beside the clock port, so that they see the clock
# well ahead of the leaves and their enables keep most of the period
set root_gates {u_pipe_gate.u_icg u_tables.u_clock_gate.u_icg}
set core [$block getCoreArea]
set port_box [[$block findBTerm clk] getBBox]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set gate_x [expr {[$core xMin] + 10 * $dbu}]
set gate_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
foreach name $root_gates {
  set inst [$block findInst $name]
  $inst setLocation $gate_x $gate_y
  $inst setPlacementStatus PLACED
  set gate_y [expr {$gate_y + $row_height}]
}
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# The SRAM inputs need about 1 ns of hold at the slow corner. Each SRAM is
# left off the tree and tapped afterwards from a tree net that is early by
# sram_clock_lead against the registers that launch into it, which also adds
# that time to the read path.
set sram_clock_lead 0.30
set srams_clocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set sram [$inst getName]
  set paths [find_timing_paths -to [get_pins $sram/A_*] -path_delay min \
    -group_path_count 1000 -endpoint_path_count 1]
  set launch {}
  foreach path $paths {
    set start [get_property $path startpoint]
    if {[string match */CLK [get_full_name $start]]} {
      lappend launch $start
    }
  }
  if {![llength $launch]} {
    error "no register launches into $sram"
  }
  set clock_pin [$inst findITerm A_CLK]
  dict set srams_clocked $sram [list [[$clock_pin getNet] getName] $launch]
  $clock_pin disconnect
}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Liberty's fanout limit of 8 binds the clock nets too, so the leaf clusters
# hold eight sinks at most
clock_tree_synthesis \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -root_buf sg13g2_buf_16 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 \
  -repair_clock_nets

set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# SRAM clock taps
# ------------------------------------------------------------------------------

proc slow_arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  set arrival [lindex [dict values $times] 0]
  return [sta::time_sta_ui [dict get $arrival slow]]
}

# Nets reached from a source net through buffers only, so that a tap never
# crosses a clock gate
proc buffered_nets {source} {
  set found {}
  set pending [list $source]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    }
  }
  return $found
}

set taps [open $reports/sram_clock_taps.rpt w]
dict for {sram clocking} $srams_clocked {
  lassign $clocking source_name launch
  set inst [$block findInst $sram]
  lassign [[$inst findITerm A_CLK] getAvgXY] found pin_x pin_y
  set launch_times [lmap pin $launch { slow_arrival $pin }]
  set launch_mean [expr {[tcl::mathop::+ {*}$launch_times] / [llength $launch_times]}]
  set target [expr {$launch_mean - $sram_clock_lead}]

  # An error of 50 ps in arrival weighs as much as 150 um of clock wire
  set best ""
  set best_cost 1e9
  foreach net [buffered_nets [$block findNet $source_name]] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$driver getInst] eq "NULL"} continue
    if {[llength [$net getITerms]] > 8} continue
    set driver_inst [$driver getInst]
    set arrival [slow_arrival [get_pins [$driver_inst getName]/X]]
    lassign [$driver_inst getLocation] x y
    set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
    set cost [expr {abs($arrival - $target) + $distance * 0.05 / 150}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
      set best_arrival $arrival
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no clock net can tap $sram"
  }
  [$inst findITerm A_CLK] connect $best
  puts $taps [format "%-32s %-28s launch %.3f ns, target %.3f ns, tap %.3f ns at %.0f um" \
    $sram [$best getName] $launch_mean $target $best_arrival $best_distance]
}
close $taps
puts [exec cat $reports/sram_clock_taps.rpt]

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------

# Port budgets now count from the mean register arrival
set ::clock_tree_built 1
read_constraints constraints/func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
write_summary 5_cts_tree

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Setup keeps some margin, because global routing reads it worse
repair_timing -setup -setup_margin 0.10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.05 -verbose
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose
write_db $build/5_cts.odb

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Reports are taken in functional mode, as signed off
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
write_timing_reports 5_cts
write_summary 5_cts

# SRAM clock arrival against the registers that launch into each SRAM
set taps [open $reports/sram_clock_taps.rpt a]
dict for {sram clocking} $srams_clocked {
  lassign $clocking source_name launch
  set clock_times [::clock_arrival::at_vertex [lindex [[get_pins $sram/A_CLK] vertices] 0] rise]
  foreach corner {slow fast} {
    set launch_times {}
    foreach pin $launch {
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      lappend launch_times [dict get [lindex [dict values $times] 0] $corner]
    }
    set launch_mean [expr {[tcl::mathop::+ {*}$launch_times] / [llength $launch_times]}]
    set sram_time [dict get [lindex [dict values $clock_times] 0] $corner]
    puts $taps [format "%-32s %-4s SRAM clock %.3f ns, launch mean %.3f ns, lead %.3f ns" $sram $corner \
      [sta::time_sta_ui $sram_time] [sta::time_sta_ui $launch_mean] \
      [sta::time_sta_ui [expr {$launch_mean - $sram_time}]]]
  }
}
close $taps
