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
# SRAM launch registers
# ------------------------------------------------------------------------------

# Registers that reach a pin through at most a few gates
proc launch_registers {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth > 4} {
    return {}
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  if {[$inst findITerm CLK] ne "NULL"} {
    return [list [$inst getName]]
  }
  set found {}
  foreach input [$inst getITerms] {
    if {[$input isInputSignal]} {
      lappend found {*}[launch_registers $input [expr {$depth + 1}]]
    }
  }
  return $found
}

set sram_launch {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set launch {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "A_CLK"} {
      lappend launch {*}[launch_registers $iterm 0]
    }
  }
  if {![llength $launch]} {
    error "no register launches into [$inst getName]"
  }
  dict set sram_launch [$inst getName] [lsort -unique $launch]
}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Liberty's fanout limit of 8 binds the clock nets too, so the leaf clusters
# hold eight sinks at most. The tree builder finds no layout for its dummy
# loads on this kit (CTS-0118), so they are left out.
clock_tree_synthesis \
  -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 300 \
  -repair_clock_nets \
  -dont_use_dummy_load

# The tree builder leaves branch points without buffers, so that one root
# buffer drove all sixteen buffers of its tree's last level. Each clock net
# over eight loads gets a buffer for each group of at most eight loads,
# grouped along x, until none is left.
set split_cell  sg13g2_buf_16
set split_index 0
for {set round 0} {$round < 4} {incr round} {
  set split_nets 0
  foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x $y [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    if {[llength $loads] <= 8} continue
    incr split_nets
    set loads [lsort -integer -index 0 $loads]
    set groups [expr {([llength $loads] + 7) / 8}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      set x [expr {double([tcl::mathop::+ {*}[lmap load $group { lindex $load 0 }]]) / [llength $group] / $dbu}]
      set y [expr {double([tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]]) / [llength $group] / $dbu}]
      set name clksplit_[incr split_index]
      insert_buffer -buffer_cell $split_cell -load_pins [get_pins [lmap load $group { lindex $load 2 }]] \
        -location [list $x $y] -buffer_name $name -net_name clknet_${name}
    }
  }
  puts "Clock fanout round $round: $split_nets nets over eight loads"
  if {!$split_nets} break
}
if {$split_nets} {
  error "clock nets over eight loads remain"
}

# The tree builder hangs some registers straight on a branch net, far from
# its buffer: in run 010, u_tables.read_gain[1] sat 881 um from the buffer
# of its net, and its clock pin's slew at the typical corner was 188 ps
# against the limit of 150. Each register further than sink_reach from the
# driver of its clock net gets a buffer beside it, shared by the far
# registers of that net within sink_group of each other, up to eight.
set sink_cell  sg13g2_buf_8
set sink_reach 300.0
set sink_group 60.0
set sink_index 0
set far_sinks  0
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst findITerm GATE] ne "NULL" || [$inst findITerm A] ne "NULL"} continue
    lassign [$iterm getAvgXY] found x y
    if {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu) > $sink_reach} {
      lappend far [list $x $y $iterm]
    }
  }
  set far [lsort -integer -index 0 $far]
  while {[llength $far]} {
    lassign [lindex $far 0] first_x first_y
    set group {}
    set rest {}
    foreach sink $far {
      lassign $sink x y
      if {[llength $group] < 8 && (abs($x - $first_x) + abs($y - $first_y)) / double($dbu) <= $sink_group} {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    set far $rest
    set x [expr {double([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 0 }]]) / [llength $group] / $dbu}]
    set y [expr {double([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]]) / [llength $group] / $dbu}]
    # Built in the database, since the pin names hold escaped brackets
    set name clksink_[incr sink_index]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sink_cell] $name]
    set buffer_net [odb::dbNet_create $block clknet_$name]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffer_net
    foreach sink $group {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $buffer_net
    }
    $buffer setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    incr far_sinks [llength $group]
  }
}
puts "Far clock sinks: $far_sinks registers over $sink_reach um from their net's driver, $sink_index buffers"

# The clock port drove the tree's root buffer at the die's middle, about
# 650 um away, beside the root gates' branch: the slow timing model of run
# 010 gave the clk pin 0.129 pF, which the SoC's clock driver must swing, and
# whose slow edge the model's scalar clock arcs do not carry. A buffer at the
# port drives every load of the port's net, so that the port sees one buffer
# input and a short wire (0.02 pF estimated on run 011's placement).
set port_buffer_cell sg13g2_buf_16
set port_net [[$block findBTerm clk] getNet]
set port_box [[$block findBTerm clk] getBBox]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer_cell] clkport_buf]
set buffer_net [odb::dbNet_create $block clknet_clkport]
$buffer_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $buffer_net
}
[$buffer findITerm A] connect $port_net
[$buffer findITerm X] connect $buffer_net
$buffer setLocation [expr {[$core xMin] + 2 * $dbu}] [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
$buffer setPlacementStatus PLACED
puts "Clock port buffer: [llength [$buffer_net getITerms]] pins behind $port_buffer_cell"

set_propagated_clock [all_clocks]
detailed_placement
write_db $build/5_1_clock_tree.odb
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Insertion delay at the root gates and the register clock
# ------------------------------------------------------------------------------

# The tree builder matches the root gates' branches to the free registers
# with its own delay estimate, and leaves the root-gated registers about
# 0.3 ns ahead of the rest. Buffers ahead of each root gate's clock pin close
# that lag. The register port's clock (cfg_clk) has a short tree of its own;
# in shift mode the tester drives both clocks in phase, so its root gets
# buffers until its registers' mean arrival meets that of clk. In functional
# mode the two clocks are asynchronous and the port budgets count from each
# clock's own mean arrival, so the added latency costs no path there.
set delay_cell sg13g2_buf_8

# Register instances below a clock net, through buffers and clock gates
proc tree_registers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match *lgcp* $master]} {
        set output [$inst findITerm GCLK]
      } elseif {[string match sg13g2_buf_* $master]} {
        set output [$inst findITerm X]
      } else {
        # Database names escape brackets; timing names do not
        lappend found [string map {\\ {}} [$inst getName]]
        continue
      }
      if {[$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return $found
}

# Register clock arrivals at the slow corner: {instance ns}
proc register_arrivals {clock} {
  estimate_parasitics -placement
  set found {}
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $all $clock]} {
    error "no register arrival found for $clock"
  }
  dict for {pin corners} [dict get $all $clock] {
    dict set found [string map {\\ {}} [sta::get_full_name [$pin instance]]] \
      [sta::time_sta_ui [dict get $corners slow]]
  }
  return $found
}

proc mean_of {arrivals names} {
  set times [lmap name $names {
    if {![dict exists $arrivals $name]} continue
    dict get $arrivals $name
  }]
  if {![llength $times]} {
    error "no register in the group"
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Buffers in front of the given load pins, nearest to the first
proc insert_delay {count pins prefix} {
  global block dbu delay_cell
  set first [lindex $pins 0]
  set iterm [[$block findInst [file dirname $first]] findITerm [file tail $first]]
  lassign [$iterm getAvgXY] found x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  for {set i 0} {$i < $count} {incr i} {
    set name ${prefix}_[incr ::delay_index]
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $pins] -location $location \
      -buffer_name $name -net_name ${name}_net
    # The tool may add a suffix to the name, so the new buffer is found as
    # the driver of the first load
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    if {[[$buffer getMaster] getName] ne $delay_cell} {
      error "no delay buffer found ahead of $first"
    }
    set iterm [$buffer findITerm A]
    set pins [list [$buffer getName]/A]
  }
}
set ::delay_index 0

set gated {}
foreach gate $root_gates {
  dict set gated $gate [tree_registers [[[$block findInst $gate] findITerm GCLK] getNet]]
}
set behind_gate {}
dict for {gate names} $gated {
  foreach name $names {
    dict set behind_gate $name $gate
  }
}
set arrivals [register_arrivals clk]
set free [lmap name [dict keys $arrivals] {
  if {[dict exists $behind_gate $name]} continue
  set name
}]

set delay_lines {}
foreach gate $root_gates {
  for {set round 0} {$round < 4} {incr round} {
    set arrivals [register_arrivals clk]
    set lag [expr {[mean_of $arrivals $free] - [mean_of $arrivals [dict get $gated $gate]]}]
    lappend delay_lines [format "%-28s lags the free registers by %6.3f ns" $gate $lag]
    if {$lag < 0.06} break
    # About 0.1 ns a buffer at the slow corner; measured again each round
    insert_delay [expr {max(1, int(round($lag / 0.1)))}] [list $gate/CLK] root_delay
  }
}

set clk_mean [mean_of [register_arrivals clk] $free]
for {set round 0} {$round < 4} {incr round} {
  set cfg_arrivals [register_arrivals cfg_clk]
  set lag [expr {$clk_mean - [mean_of $cfg_arrivals [dict keys $cfg_arrivals]]}]
  lappend delay_lines [format "%-28s lags clk by %6.3f ns" cfg_clk $lag]
  if {$lag < 0.06} break
  set port_net [[$block findBTerm cfg_clk] getNet]
  set loads [lmap iterm [$port_net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
  insert_delay [expr {max(1, int(round($lag / 0.1)))}] $loads cfg_clk_delay
}
detailed_placement
set handle [open $reports/clock_insertion.rpt w]
puts $handle [join $delay_lines \n]
close $handle
puts [join $delay_lines \n]

# ------------------------------------------------------------------------------
# SRAM clock taps
# ------------------------------------------------------------------------------

# The SRAM inputs need about 1 ns of hold at the slow corner. The tree builder
# balances each SRAM with the registers through a chain of delay buffers, so
# the SRAM clock pin is moved up its chain to the net that leads the
# registers that launch into it by sram_clock_lead, allowing 0.2 ns for each
# millimetre of wire. The lead also adds that time to the read path. Buffers
# left without loads are removed.
set sram_clock_lead 0.30

proc arrival_at {pin corner} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [sta::time_sta_ui [dict get [lindex [dict values $times] 0] $corner]]
}

proc driver_pin {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
}

proc launch_mean {sram corner} {
  global sram_launch
  set times [lmap name [dict get $sram_launch $sram] { arrival_at [get_pins $name/CLK] $corner }]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc sram_lead {sram corner} {
  return [expr {[launch_mean $sram $corner] - [arrival_at [get_pins $sram/A_CLK] $corner]}]
}

sta::worst_slack -max
set tap_lines {}
set moves {}
dict for {sram launch} $sram_launch {
  set clock_pin [[$block findInst $sram] findITerm A_CLK]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set target [expr {[launch_mean $sram slow] - $sram_clock_lead}]
  set tree_lead [sram_lead $sram slow]

  set net [$clock_pin getNet]
  set levels 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
    if {[arrival_at [driver_pin $net] slow] + 0.0002 * $distance <= $target} break
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
    set net [$input getNet]
    incr levels
  }
  dict set moves $sram $net
  lappend tap_lines [format "%-32s tree lead %6.3f ns, tapped %d buffers up on %s" \
    $sram $tree_lead $levels [$net getName]]
}

dict for {sram net} $moves {
  set clock_pin [[$block findInst $sram] findITerm A_CLK]
  set old_net [$clock_pin getNet]
  $clock_pin connect $net
  while {[llength [$old_net getITerms]] == 1 && ![llength [$old_net getBTerms]]} {
    set buffer [[$old_net getFirstOutput] getInst]
    set input_net [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $old_net
    set old_net $input_net
  }
}

detailed_placement
estimate_parasitics -placement
sta::worst_slack -max
dict for {sram launch} $sram_launch {
  lappend tap_lines [format "%-32s lead %.3f ns at slow, %.3f ns at fast" $sram \
    [sram_lead $sram slow] [sram_lead $sram fast]]
}
set taps [open $reports/sram_clock_taps.rpt w]
puts $taps [join $tap_lines \n]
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

# Setup keeps some margin, because routing detours lengthen the wires that
# the estimate gives. Hold keeps a margin too, since 0.05 ns here left misses
# of up to 0.12 ns on the extracted layout.
repair_timing -setup -setup_margin 0.20 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.08 -verbose
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose
write_db $build/5_2_cts_func.odb

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Reports are taken in functional mode, as signed off
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
write_timing_reports 5_cts
write_summary 5_cts

# SRAM clock lead after repair
set taps [open $reports/sram_clock_taps.rpt a]
dict for {sram launch} $sram_launch {
  puts $taps [format "%-32s lead %.3f ns at slow, %.3f ns at fast, after repair" $sram \
    [sram_lead $sram slow] [sram_lead $sram fast]]
}
close $taps
