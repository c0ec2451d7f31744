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

# Registers and SRAMs below a clock net, through buffers and clock gates
proc clock_sinks_below {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match *lgcp* $master]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[string match sg13g2_buf_* $master]} {
        lappend nets [[$inst findITerm X] getNet]
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

# Each root gate goes to the centre of the registers below it, so that its
# branch starts where its sinks are and the trunk carries one net to it
set root_gates {}
foreach inst [$block getInsts] {
  if {[string match *.u_icg [$inst getName]]} {
    lappend root_gates [$inst getName]
  }
}
if {[llength $root_gates] != 3} {
  error "expected three root clock gates, found: $root_gates"
}
foreach name $root_gates {
  set inst [$block findInst $name]
  set sum_x 0
  set sum_y 0
  set sinks [clock_sinks_below [[$inst findITerm GCLK] getNet]]
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $sinks]}]
  set y [expr {$sum_y / [llength $sinks]}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts [format "Root gate %-28s at %7.1f %6.1f um, %d sinks" $name \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $sinks]]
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
# loads on this kit (CTS-0118), so they are left out. Its own balancing of
# gated against free branches padded the free registers with chains of up to
# twenty buffers (2.6 mW in run 013), so it is turned off and the arrivals
# are balanced below, at the root of each early subtree.
clock_tree_synthesis \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -root_buf sg13g2_buf_8 \
  -sink_clustering_buffer sg13g2_buf_2 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 300 \
  -no_insertion_delay \
  -repair_clock_nets \
  -dont_use_dummy_load

# The tree builder leaves branch points without buffers, so that one root
# buffer drove all sixteen buffers of its tree's last level. Each clock net
# over eight loads gets a buffer for each group of at most eight loads,
# grouped along x, until none is left.
set split_cell  sg13g2_buf_8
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
set sink_cell  sg13g2_buf_4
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
# The cfg_clk port gets the same buffer: without it, the pads that align its
# registers with clk (below) stood at its tree's root 1.15 mm from the pin,
# and the slow timing model of run 015 gave the pin 0.166 pF and an edge of
# 0.274 ns from the constraints' sg13g2_buf_4.
set port_buffer_cell sg13g2_buf_16
proc add_port_buffer {port name} {
  global block dbu port_buffer_cell
  set core [$block getCoreArea]
  set port_net [[$block findBTerm $port] getNet]
  set port_box [[$block findBTerm $port] getBBox]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer_cell] ${name}_buf]
  set buffer_net [odb::dbNet_create $block clknet_$name]
  $buffer_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $buffer_net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $buffer_net
  $buffer setLocation [expr {[$core xMin] + 2 * $dbu}] [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  puts "Clock port buffer of $port: [llength [$buffer_net getITerms]] pins behind $port_buffer_cell"
}
add_port_buffer clk clkport
add_port_buffer cfg_clk cfgclkport

set_propagated_clock [all_clocks]
detailed_placement
write_db $build/5_1_clock_tree.odb
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Leaf buffer sizes
# ------------------------------------------------------------------------------

# A leaf drives registers and register-level gates only. The tree builder
# drives the leaves below register-level gates with its root buffer, so every
# leaf is first set to the smallest buffer and moves up one size while a pin
# it drives sees more than leaf_slew at the slow corner. The 150 ps limit
# applies at the typical corner, where slews are about a third shorter, which
# leaves room for the routed wires.
set leaf_slew  0.150
set leaf_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

proc clock_cell_output {inst} {
  set master [[$inst getMaster] getName]
  if {[string match *lgcp* $master]} {
    return [$inst findITerm GCLK]
  }
  if {[string match sg13g2_buf_* $master]} {
    return [$inst findITerm X]
  }
  return ""
}

proc leaf_buffers {} {
  global block
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ([[[$iterm getInst] getMaster] isBlock] || [clock_cell_output [$iterm getInst]] ne "")} {
        set leaf 0
      }
    }
    if {$leaf} {
      lappend leaves $inst
    }
  }
  return $leaves
}

proc worst_load_slew {inst} {
  set worst 0.0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

set leaves [leaf_buffers]
foreach inst $leaves {
  $inst swapMaster [[ord::get_db] findMaster [lindex $leaf_sizes 0]]
}
for {set round 0} {$round < [llength $leaf_sizes]} {incr round} {
  estimate_parasitics -placement
  set resized 0
  foreach inst $leaves {
    set size [lsearch $leaf_sizes [[$inst getMaster] getName]]
    if {$size < 0 || $size == [llength $leaf_sizes] - 1} continue
    if {[worst_load_slew $inst] > $leaf_slew} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $leaf_sizes [expr {$size + 1}]]]
      incr resized
    }
  }
  puts "Leaf sizes, round $round: $resized of [llength $leaves] leaves one size up"
  if {!$resized} break
}
set leaf_count {}
foreach inst $leaves {
  dict incr leaf_count [[$inst getMaster] getName]
}
puts "Leaf buffers: $leaf_count"
detailed_placement

# ------------------------------------------------------------------------------
# Clock arrivals
# ------------------------------------------------------------------------------

proc arrival_at {pin corner} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk $corner]} {
    error "no clk arrival at [get_full_name $pin] at $corner: $times"
  }
  return [sta::time_sta_ui [dict get $times clk $corner]]
}

# Register and SRAM clock arrivals at the slow corner, keyed by database
# instance name
proc clock_arrivals {clock} {
  estimate_parasitics -placement
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $all $clock]} {
    error "no register arrival found for $clock"
  }
  set found {}
  dict for {pin corners} [dict get $all $clock] {
    dict set found [[sta::sta_to_db_inst [$pin instance]] getName] [sta::time_sta_ui [dict get $corners slow]]
  }
  if {$clock eq "clk"} {
    foreach sram [dict keys $::sram_launch] {
      dict set found $sram [arrival_at [get_pins $sram/A_CLK] slow]
    }
  }
  return $found
}

# ------------------------------------------------------------------------------
# SRAM clock taps
# ------------------------------------------------------------------------------

# The SRAM inputs need about 1 ns of hold at the slow corner, so each SRAM
# clock pin is to lead the registers that launch into it by sram_clock_lead
# once the arrivals are balanced. Before balancing, each pin is moved up its
# chain to the first net whose driver is early enough for the balancing to
# pad it to that lead, allowing 0.2 ns for each millimetre of wire, and
# buffers left without loads are removed. Tapped after balancing, a pin
# loaded a pad chain and made the registers below it 0.45 ns late. The lead
# also adds that time to the read path.
set sram_clock_lead 0.30
set tolerance       0.10
set register_arrivals [dict remove [clock_arrivals clk] {*}[dict keys $sram_launch]]
set balance_target [expr {[tcl::mathfunc::max {*}[dict values $register_arrivals]] - $tolerance}]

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
  set target [expr {$balance_target - $sram_clock_lead - $tolerance}]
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

# ------------------------------------------------------------------------------
# Arrival balancing
# ------------------------------------------------------------------------------

# An SRAM clock pin counts as if it were sram_clock_lead later, so that it is
# balanced to lead its launch registers by that much
proc sink_arrival {inst arrivals} {
  set arrival [dict get $arrivals [$inst getName]]
  if {[[$inst getMaster] isBlock]} {
    set arrival [expr {$arrival + $::sram_clock_lead}]
  }
  return $arrival
}

proc subtree_latest {net arrivals} {
  upvar #0 latest_below cache
  set key [$net getName]
  if {[info exists cache($key)]} {
    return $cache($key)
  }
  set latest -1.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [clock_cell_output $inst]
    if {$output ne "" && [$output getNet] ne "NULL"} {
      set latest [expr {max($latest, [subtree_latest [$output getNet] $arrivals])}]
    } elseif {[dict exists $arrivals [$inst getName]]} {
      set latest [expr {max($latest, [sink_arrival $inst $arrivals])}]
    }
  }
  set cache($key) $latest
  return $latest
}

# A chain of pad buffers ahead of the given pins of one net, the last of the
# size that drives them. Given the driver's place, the pads stand evenly on
# the line from the pins to it, as repeaters.
proc insert_pads {iterms count last_cell {driver {}}} {
  global block pad_cell
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set x [expr {$x / [llength $iterms]}]
  set y [expr {$y / [llength $iterms]}]
  set source [[lindex $iterms 0] getNet]
  set load_x $x
  set load_y $y
  for {set i 0} {$i < $count} {incr i} {
    if {[llength $driver]} {
      set share [expr {($i + 1.0) / ($count + 1)}]
      set x [expr {int($load_x + $share * ([lindex $driver 0] - $load_x))}]
      set y [expr {int($load_y + $share * ([lindex $driver 1] - $load_y))}]
    }
    set cell [expr {$i == 0 ? $last_cell : $pad_cell}]
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clkpad_[incr ::pad_index]]
    set pad_net [odb::dbNet_create $block clknet_clkpad_$::pad_index]
    $pad_net setSigType CLOCK
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $pad_net
    }
    [$pad findITerm A] connect $source
    [$pad findITerm X] connect $pad_net
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    set iterms [list [$pad findITerm A]]
  }
}
set ::pad_index 0

# The deepest registers set the target. Walking down from the port, every
# cell whose subtree ends earlier than the target by more than the tolerance
# gets pad buffers ahead of it, and registers hung early on a branch net
# share one chain. A pad takes 0.10 to 0.12 ns at slow with its wire once
# legalized. A chain counted at 0.10 ns a pad overshot by up to 0.27 ns, and
# an overshoot cannot be undone below, so chains are counted at the longer
# figure and a subtree left early is padded again a level down. Each level
# is legalized and timed again before the next.
set pad_cell  sg13g2_buf_2
set pad_delay 0.12
set balance_lines {}
proc balance_clock {clock target} {
  global block tolerance pad_delay pad_cell
  upvar #0 balance_lines balance_lines
  set frontier [list [[$block findBTerm $clock] getNet]]
  for {set level 1} {[llength $frontier]} {incr level} {
    set arrivals [clock_arrivals $clock]
    array unset ::latest_below
    set next {}
    set padded 0
    foreach net $frontier {
      set early_registers {}
      set register_gap 0.0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set output [clock_cell_output $inst]
        if {$output ne ""} {
          if {[$output getNet] eq "NULL"} continue
          lappend next [$output getNet]
          set gap [expr {$target - [subtree_latest [$output getNet] $arrivals]}]
          if {$gap > $tolerance && $gap < $target} {
            set count [expr {int(($gap - $tolerance) / $pad_delay) + 1}]
            insert_pads [list $iterm] $count $pad_cell
            incr padded $count
          }
        } elseif {[[$inst getMaster] isBlock]} {
          set gap [expr {$target - [sink_arrival $inst $arrivals]}]
          if {$gap > $tolerance} {
            set count [expr {int(($gap - $tolerance) / $pad_delay) + 1}]
            insert_pads [list $iterm] $count sg13g2_buf_4
            incr padded $count
          }
        } elseif {[dict exists $arrivals [$inst getName]]} {
          set gap [expr {$target - [dict get $arrivals [$inst getName]]}]
          if {$gap > $tolerance} {
            lappend early_registers $iterm
            set register_gap [expr {max($register_gap, $gap)}]
          }
        }
      }
      for {set first 0} {$first < [llength $early_registers]} {incr first 8} {
        set count [expr {int(($register_gap - $tolerance) / $pad_delay) + 1}]
        insert_pads [lrange $early_registers $first [expr {$first + 7}]] $count sg13g2_buf_4
        incr padded $count
      }
    }
    lappend balance_lines [format "%-7s level %2d  %4d nets  target %.3f ns  %4d pads" $clock $level [llength $frontier] $target $padded]
    if {$padded} {
      detailed_placement
    }
    set frontier $next
  }
}
balance_clock clk $balance_target
estimate_parasitics -placement
lassign [arrival_spread clk slow] earliest mean latest
lappend balance_lines [format "clk arrival at slow after balancing: %.3f %.3f %.3f ns, %d pads" $earliest $mean $latest $::pad_index]

# ------------------------------------------------------------------------------
# Register port clock
# ------------------------------------------------------------------------------

# In shift mode the tester drives both clocks in phase, so the cfg_clk root
# gets pad buffers until its registers' mean arrival meets that of clk. In
# functional mode the two clocks are asynchronous and the port budgets count
# from each clock's own mean arrival, so the added latency costs no path.
proc mean_arrival {arrivals} {
  return [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
}

# The cfg_clk tree is balanced on its own first, to a target 0.10 ns before
# its latest register, as the clk tree is. Left as the tree builder made it,
# its 84 registers spread over 0.563 ns at slow in run 015, and its port
# registers came within 0.11 ns of sign-off's port-skew limit of 0.6 ns.
set cfg_arrivals [clock_arrivals cfg_clk]
balance_clock cfg_clk [expr {[tcl::mathfunc::max {*}[dict values $cfg_arrivals]] - $tolerance}]
estimate_parasitics -placement
lassign [arrival_spread cfg_clk slow] earliest mean latest
lappend balance_lines [format "cfg_clk arrival at slow after balancing: %.3f %.3f %.3f ns" $earliest $mean $latest]

# The pads go between the port buffer and the tree's root, as repeaters on
# that wire. Stacked beside the pin and legalized among the input registers,
# 17 pads zigzagged over 100 um and made the registers 0.58 ns later than
# their count gave.
set root_pins {}
foreach iterm [[[[$block findInst cfgclkport_buf] findITerm X] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend root_pins $iterm
  }
}
set clk_mean [mean_arrival [dict remove [clock_arrivals clk] {*}[dict keys $sram_launch]]]
for {set round 0} {$round < 4} {incr round} {
  set lag [expr {$clk_mean - [mean_arrival [clock_arrivals cfg_clk]]}]
  lappend balance_lines [format "cfg_clk lags clk by %6.3f ns" $lag]
  if {$lag < 0.06} break
  set driver [[[[lindex $root_pins 0] getNet] getFirstOutput] getInst]
  insert_pads $root_pins [expr {max(1, int(round($lag / $pad_delay)))}] $pad_cell [$driver getLocation]
  detailed_placement
}
set handle [open $reports/clock_insertion.rpt w]
puts $handle [join $balance_lines \n]
close $handle
puts [join $balance_lines \n]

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
