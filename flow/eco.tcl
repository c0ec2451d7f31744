# ==============================================================================
# eco.tcl    Timing repair on the routed database, one mode a round
# ==============================================================================

# A round reads the extracted parasitics as sign-off scales them (written by
# extract_stage.tcl from the same database), repairs in
# one mode, legalizes only the new and resized cells, and routes again only
# the nets whose pins changed or moved. One session keeps one set of
# constraints, so each mode is a round of its own.
#
#   ECO_IN    routed database to read     ECO_OUT   database to write
#   ECO_MODE  func or shift               ECO_TAG   name of the reports

source flow/open.tcl
source flow/report.tcl
source flow/extract.tcl
open_stage $::env(ECO_IN)
set block [ord::get_db_block]
set mode  $::env(ECO_MODE)
set tag   $::env(ECO_TAG)

set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

read_scaled_spef $build/${tag}_input

set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
write_summary ${tag}_before

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The state before repair, so that changed cells are found afterwards
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
    [$inst getPlacementStatus]]
}

remove_fillers
global_route -start_incremental

# ------------------------------------------------------------------------------
# Branch alignment
# ------------------------------------------------------------------------------

# The tree is balanced on wire estimates, and extraction moves whole
# branches: in the first full run of release 1.2 the registers below
# u_pipe_gate came 0.14 ns ahead of those below the input gate, which took
# the register skew at slow to 0.408 ns. In the functional round, each root
# gate whose registers' mean arrival at slow is earlier than the latest
# branch mean by more than half a pad gets pads ahead of its clock pin.
proc registers_below {net} {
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
      } elseif {![[$inst getMaster] isBlock]} {
        lappend found [$inst getName]
      }
    }
  }
  return $found
}

proc branch_means {gates} {
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict set arrivals [[sta::sta_to_db_inst [$pin instance]] getName] [sta::time_sta_ui [dict get $corners slow]]
  }
  set means {}
  set gated {}
  dict for {gate names} $gates {
    set times [lmap name $names {
      if {![dict exists $arrivals $name]} continue
      dict get $arrivals $name
    }]
    dict set means $gate [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    foreach name $names {
      dict set gated $name 1
    }
  }
  set times [lmap name [dict keys $arrivals] {
    if {[dict exists $gated $name]} continue
    dict get $arrivals $name
  }]
  dict set means free [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return $means
}

if {$mode eq "func"} {
  set pad_cell  sg13g2_buf_2
  set pad_delay 0.10
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match *.u_icg [$inst getName]]} {
      dict set gates [$inst getName] [registers_below [[$inst findITerm GCLK] getNet]]
    }
  }
  set means [branch_means $gates]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set alignment_lines {}
  set pad_index 0
  dict for {gate mean} $means {
    set count [expr {$gate eq "free" ? 0 : int(round(($latest - $mean) / $pad_delay))}]
    lappend alignment_lines [format "%-28s mean %.3f ns at slow, %d pads" $gate $mean $count]
    if {!$count} continue
    set iterm [[$block findInst $gate] findITerm CLK]
    lassign [$iterm getAvgXY] found x y
    for {set i 0} {$i < $count} {incr i} {
      set source [$iterm getNet]
      set pad [odb::dbInst_create $block [[ord::get_db] findMaster $pad_cell] clkpad_eco_[incr pad_index]]
      set pad_net [odb::dbNet_create $block clknet_clkpad_eco_$pad_index]
      $pad_net setSigType CLOCK
      $iterm disconnect
      $iterm connect $pad_net
      [$pad findITerm A] connect $source
      [$pad findITerm X] connect $pad_net
      $pad setLocation $x $y
      $pad setPlacementStatus PLACED
      set iterm [$pad findITerm A]
    }
  }
  if {$pad_index} {
    set means [branch_means $gates]
    dict for {gate mean} $means {
      lappend alignment_lines [format "%-28s mean %.3f ns at slow after alignment" $gate $mean]
    }
  }
  set handle [open $reports/${tag}_alignment.rpt w]
  puts $handle [join $alignment_lines \n]
  close $handle
  puts [join $alignment_lines \n]
}

# Nets that the repair creates carry no parasitics until they are routed, so
# the setup margin allows for their wires
if {$mode eq "func"} {
  repair_design -slew_margin 0 -cap_margin 0
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
}
repair_timing -hold -hold_margin 0.05 -verbose

# A repair that splits a net into or out of an SRAM leaves a gate without
# its diode; the missing ones are added here and legalized with the other
# new cells below (macro_diodes.tcl)
source flow/macro_diodes.tcl
macro_diodes::add

# No slew repair follows the hold buffers: on the routed database it could
# not rebuild a routed net's tree (RSZ-0074), in the shift round of run 008
# and in the functional round of run 010, and where it ran it changed
# nothing. Sign-off's electrical check covers the hold buffers' nets.

# Only new and resized cells move; the others are held where they are routed
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] ne "LOCKED" && [$inst getPlacementStatus] ne "FIRM"} {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  }
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}

# Nets whose pins changed or moved are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets to route again"
macro_diodes::report $reports/${tag}_macro_diodes.rpt
global_route -end_incremental -congestion_report_file $reports/${tag}_congestion.rpt

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

source flow/route_common.tcl
# One antenna round here, since each round routes the whole block again
if {[dict size $touched]} {
  route_with_fill $reports/${tag}_drc.rpt 1
} else {
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
}
check_antennas -report_file $reports/${tag}_antennas.rpt
write_db $::env(ECO_OUT)

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

read_extracted_parasitics $build/${tag}_output
write_summary ${tag}
write_timing_reports ${tag}
set handle [open $reports/${tag}.rpt a]
puts $handle [format "%-28s %10d" "nets routed again" [dict size $touched]]
close $handle
