# ==============================================================================
# macro_diodes.tcl    Antenna diodes at the SRAMs' pins and at their loads
# ==============================================================================

# check_antennas counts the routed metal of a net, not the metal inside an
# SRAM: the views give each SRAM input's own wire as ANTENNAPARTIALMETALAREA,
# up to 72 times its gate area (A_ADDR[3], 36 % of the cumulative limit of
# 200), and the output drivers' own wire as well. A net into or out of an SRAM can so pass check_antennas and break
# the kit's rule in the layout. A driver or diode protects a gate only from
# the metal layer that joins it, so each such gate gets a diode of its own
# beside it, where the router joins it on the lowest layers:
#
#   - every SRAM input whose net a cell drives, beside the pin, just outside
#     the SRAM's halo on the pin's edge;
#   - every cell input that an SRAM output drives, beside that cell.
#
# Inputs tied by a tie cell are left out: a tie net joins up to eight SRAM
# gates (ties.tcl), which keeps its ratio low, and the layout check of the
# final GDS covers them with every other net.
#
# macro_diodes is run where the nets into and out of the SRAMs are settled
# (global_route.tcl after its repair, eco.tcl after each repair round). It
# adds a diode only where the gate has none on its net within the distances
# below, so a second call after a repair adds only what the repair needs.
# It places each new diode at its target and leaves legalization to the
# caller; macro_diodes_report writes where they ended.

namespace eval macro_diodes {
  variable master     sg13g2_antennanp
  # A diode within these distances (um, pin centre to diode centre, sum of
  # x and y) of its gate counts as beside it. The SRAMs' rows stop at the
  # halo, so the first free site at an SRAM pin lies the halo away.
  variable pin_reach  [expr {$::macro_halo + 15.0}]
  variable load_reach 10.0
  variable added      {}
}

proc macro_diodes::centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc macro_diodes::is_diode {inst} {
  expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}
}

proc macro_diodes::is_tie {inst} {
  string match sg13g2_tie* [[$inst getMaster] getName]
}

proc macro_diodes::gate_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# True if the pin's net holds a diode placed for this pin, or another
# diode (of repair_antennas) within reach (um) of the pin. Where the rows in front of an SRAM pin are
# full or absent (a channel between two SRAMs), its diode lands at the
# nearest free site, farther than the reach; the property that names its
# gate keeps a later call from adding a second one.
proc macro_diodes::has_diode {iterm reach} {
  set block [ord::get_db_block]
  set limit [expr {$reach * [$block getDbUnitsPerMicron]}]
  set name [gate_name $iterm]
  lassign [centre [$iterm getBBox]] x y
  foreach other [[$iterm getNet] getITerms] {
    set inst [$other getInst]
    if {![is_diode $inst]} continue
    set property [odb::dbStringProperty_find $inst macro_diode_gate]
    if {$property ne "NULL"} {
      # A diode of this script serves the gate that it was placed for
      if {[$property getValue] eq $name} {
        return 1
      }
      continue
    }
    lassign [centre [$inst getBBox]] dx dy
    if {abs($dx - $x) + abs($dy - $y) <= $limit} {
      return 1
    }
  }
  return 0
}

proc macro_diodes::signal_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} {
    return 0
  }
  expr {[$net getSigType] in {SIGNAL CLOCK}}
}

# The net's driver, or NULL
proc macro_diodes::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc macro_diodes::new_diode {net x y kind iterm} {
  variable master
  variable added
  set block [ord::get_db_block]
  set index [llength $added]
  while {[$block findInst macro_diode_$index] ne "NULL"} {
    incr index
  }
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster $master] macro_diode_$index]
  [$diode findITerm A] connect $net
  set width [[$diode getMaster] getWidth]
  set height [[$diode getMaster] getHeight]
  $diode setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
  $diode setPlacementStatus PLACED
  odb::dbStringProperty_create $diode macro_diode_gate [gate_name $iterm]
  lappend added [list $diode $kind $iterm]
  return $diode
}

# Legalizes the diodes that this session added, with every other cell held
# where it stands
proc macro_diodes::legalize {} {
  variable added
  set new {}
  foreach entry $added {
    dict set new [lindex $entry 0] 1
  }
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $new $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# Adds the missing diodes; returns the number added
proc macro_diodes::add {} {
  variable pin_reach
  variable load_reach
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($::macro_halo * $dbu)}]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {![signal_net $iterm]} continue
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        set source [driver $net]
        if {$source ne "NULL" && [is_tie $source]} continue
        if {[has_diode $iterm $pin_reach]} continue
        # Target: outside the halo, across the edge that the pin lies on
        lassign [centre [$iterm getBBox]] x y
        set gaps [list \
          [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
          [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
        set edge [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
        set out [expr {$halo + 2 * $dbu}]
        switch $edge {
          west  { set x [expr {[$box xMin] - $out}] }
          east  { set x [expr {[$box xMax] + $out}] }
          south { set y [expr {[$box yMin] - $out}] }
          north { set y [expr {[$box yMax] + $out}] }
        }
        new_diode $net $x $y pin $iterm
        incr count
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set load_inst [$load getInst]
          if {$load_inst eq $inst || ![$load isInputSignal]} continue
          if {[[$load_inst getMaster] isBlock] || [is_diode $load_inst]} continue
          if {[has_diode $load $load_reach]} continue
          lassign [centre [$load getBBox]] x y
          new_diode $net $x $y load $load
          incr count
        }
      }
    }
  }
  return $count
}

# Where the diodes that this session added ended, after legalization
proc macro_diodes::report {file} {
  variable added
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set far {pin 0.0 load 0.0}
  set counts {pin 0 load 0}
  set lines {}
  foreach entry $added {
    lassign $entry diode kind iterm
    lassign [centre [$diode getBBox]] dx dy
    lassign [centre [$iterm getBBox]] x y
    set gate [gate_name $iterm]
    set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($dbu)}]
    dict incr counts $kind
    if {$distance > [dict get $far $kind]} {
      dict set far $kind $distance
    }
    lappend lines [format "%-18s %-5s %8.2f um  %s" [$diode getName] $kind $distance $gate]
  }
  set handle [open $file w]
  puts $handle [format "diodes added at SRAM inputs   %6d, farthest %7.2f um from its pin" \
    [dict get $counts pin] [dict get $far pin]]
  puts $handle [format "diodes added at SRAM loads    %6d, farthest %7.2f um from its pin" \
    [dict get $counts load] [dict get $far load]]
  puts $handle [join $lines \n]
  close $handle
  puts [format "macro diodes: %d at SRAM inputs, %d at SRAM loads" \
    [dict get $counts pin] [dict get $counts load]]
}
