# ==============================================================================
# scan_stitch.tcl    Scan chains stitched by placement
# ==============================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Scan flops and their clocks
# ------------------------------------------------------------------------------

# The clock of a pin is found by walking back through buffers, inverters and
# clock gates to a port
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# A first synchronizer stage samples a port or a register of the other clock
# directly, and no chain may end on one
proc first_stage {inst clock} {
  set net [[$inst findITerm D] getNet]
  if {[llength [$net getBTerms]]} {
    return 1
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] findITerm SCD] eq "NULL"} {
    return 0
  }
  return [expr {[clock_port [[$driver getInst] findITerm CLK]] ne $clock}]
}

set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set clock [clock_port [$inst findITerm CLK]]
  if {$clock eq ""} {
    error "[$inst getName] has no clock port"
  }
  dict lappend flops $clock $inst
}

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------

# Flops are ordered along a serpentine over horizontal bands, so that each
# chain is a compact stretch of the die. The configuration domain is small and
# sits at the west edge, so it heads the order and a lockup latch hands its
# data to the core domain.
set band [expr {30 * [$block getDbUnitsPerMicron]}]
proc serpentine {insts} {
  global band
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

set domains [lsort -command {apply {{a b} {
  expr {[llength [dict get $::flops $a]] - [llength [dict get $::flops $b]]}
}}} [dict keys $flops]]
set order {}
foreach clock $domains {
  foreach inst [serpentine [dict get $flops $clock]] {
    lappend order [list $inst $clock]
  }
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

set tie_high [[ord::get_db] findMaster sg13g2_tiehi]
set lockup   [[ord::get_db] findMaster sg13g2_dllrq_1]
set total    [llength $order]
set report   [open $reports/scan_chains.rpt w]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $total / $scan_chains}]
  set last  [expr {($chain + 1) * $total / $scan_chains - 1}]
  set links [lrange $order $first $last]

  # Move a first synchronizer stage off the end of the chain
  lassign [lindex $links end] tail clock
  if {[first_stage $tail $clock]} {
    set links [linsert [lrange $links 0 end-1] end-1 [lindex $links end]]
  }

  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $net
  }
  set previous ""
  set latches 0
  foreach link $links {
    lassign $link inst clock
    if {$previous ne "" && $clock ne $previous} {
      set name "scan_lockup_$chain\_$latches"
      set latch [odb::dbInst_create $block $lockup $name]
      set tie [odb::dbInst_create $block $tie_high "$name\_tie"]
      lassign [$inst getLocation] x y
      foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm RESET_B] connect [output_net $tie L_HI]
      set net [output_net $latch Q]
      incr latches
    }
    [$inst findITerm SCD] connect $net
    set net [output_net $inst Q]
    set previous $clock
    set previous_inst $inst
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  $port disconnect
  $port connect $net
  puts $report [format "chain %d  %5d flops  %d lockup latches  head %s  tail %s" \
    $chain [llength $links] $latches [[lindex $links 0 0] getName] [[lindex $links end 0] getName]]
}
close $report
puts [exec cat $reports/scan_chains.rpt]
