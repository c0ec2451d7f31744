# ==============================================================================
# check_floorplan.tcl    Floorplan, pin, layer and scan targets
# ==============================================================================

source flow/setup.tcl

set placed_db $::env(CHECK_DB)
set start_db  $::env(CHECK_START_DB)
set overlays  [expr {[info exists ::env(CHECK_OVERLAY)] ? $::env(CHECK_OVERLAY) : ""}]

read_db $placed_db
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name ok detail} {
  global failures
  puts [format "%-4s %-26s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# An overlay DEF replaces the placement of the SRAMs it names
foreach overlay $overlays {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
  read_def -incremental $overlay
}

# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------

set target_utilization 0.54
set aspect_ratio       2.0
set die_area_limit     2250000.0
verdict "scan chain setting" [expr {$scan_chains == 8}] "$scan_chains chains"

set tech [ord::get_db_tech]
set top_signal [[$tech findLayer Metal5] getRoutingLevel]
set bottom_signal [[$tech findLayer Metal1] getRoutingLevel]
foreach {kind layers} [list signal $signal_layers clock $clock_layers] {
  lassign [lmap layer $layers { [$tech findLayer $layer] getRoutingLevel }] low high
  verdict "$kind layers" [expr {$low >= $bottom_signal && $high == $top_signal}] [join $layers -]
}
set top_level [$block getMaxRoutingLayer]
verdict "routing layer in database" [expr {$top_level == $top_signal}] \
  "top routing level $top_level, Metal5 is $top_signal"

# ------------------------------------------------------------------------------
# Outline and start utilization
# ------------------------------------------------------------------------------

# The floorplan database holds the cells as synthesis and scan left them
set start [odb::dbDatabase_create]
odb::read_db $start $start_db
set cell_area 0.0
set macro_area 0.0
foreach inst [[[$start getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set core [$block getCoreArea]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set row_height  3.78
lassign [lmap sram $srams { um [[[ord::get_db] findMaster $sram] getWidth] }] bank_length gain_length
set sram_depth [um [[[ord::get_db] findMaster $frame_sram] getHeight]]
set strip_length [expr {$sram_depth + 3 * ($bank_length + 2 * $macro_halo)}]

verdict "outline" [expr {abs($core_width / $aspect_ratio - $core_height) < $row_height}] \
  [format "core %.2f x %.2f um" $core_width $core_height]
set die [$block getDieArea]
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
verdict "die area" [expr {$die_area <= $die_area_limit}] \
  [format "%.0f um2, limit %.0f um2" $die_area $die_area_limit]
verdict "strip fits" [expr {$core_width >= $strip_length}] \
  [format "core width %.2f um, strip %.2f um" $core_width $strip_length]

set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set clamped [expr {$core_width < $strip_length + 1.0}]
set near [expr {abs($utilization - $target_utilization) <= 0.02}]
verdict "start utilization" [expr {$near || ($clamped && $utilization < $target_utilization)}] \
  [format "%.1f %% (cells %.0f um2, SRAMs %.0f um2)%s" [expr {100 * $utilization}] \
    $cell_area $macro_area [expr {$clamped ? ", width held at the strip length" : ""}]]

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------

# The side that a SRAM's pins face is read from its signal pins' shapes
proc pin_side {inst} {
  set box [$inst getBBox]
  set sides {north 0 south 0 east 0 west 0}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set gaps [dict create \
      north [expr {[$box yMax] - [$pin yMax]}] south [expr {[$pin yMin] - [$box yMin]}] \
      east  [expr {[$box xMax] - [$pin xMax]}] west  [expr {[$pin xMin] - [$box xMin]}]]
    set nearest [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
    dict incr sides $nearest
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $sides] 0]
}

proc find_sram {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

set placed {}
set sram_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr sram_count
  }
}
verdict "SRAM count" [expr {$sram_count == 8}] "$sram_count SRAMs"

set expected [list \
  bank0  $frame_sram "*u_bank0?u_sram"  north south \
  bank1  $frame_sram "*u_bank1?u_sram"  north south \
  bank2  $frame_sram "*u_bank2?u_sram"  north south \
  bank3  $frame_sram "*u_bank3?u_sram"  south north \
  bank4  $frame_sram "*u_bank4?u_sram"  south north \
  bank5  $frame_sram "*u_bank5?u_sram"  south north \
  kernel $frame_sram "*u_kernel?u_sram" east  west  \
  gain   $gain_sram  "*u_gain?u_sram"   west  east]

foreach {label master pattern facing edge} $expected {
  set found [find_sram $master $pattern]
  if {[llength $found] != 1} {
    verdict "$label SRAM" 0 "[llength $found] instances of $master match $pattern"
    continue
  }
  set inst [lindex $found 0]
  set box [$inst getBBox]
  set side [pin_side $inst]
  verdict "$label pins" [expr {$side eq $facing}] \
    "[$inst getName] [$inst getOrient], pins face $side, $facing wanted"
  set flush [dict create \
    south [expr {[$box yMin] == [$core yMin]}] north [expr {[$box yMax] == [$core yMax]}] \
    west  [expr {[$box xMin] == [$core xMin]}] east  [expr {[$box xMax] == [$core xMax]}]]
  verdict "$label edge" [dict get $flush $edge] "flush with the core's $edge edge"
  dict set placed $label $box
}

# Strips run from the west corner (south) and from the kernel SRAM (north)
if {[llength [dict keys $placed]] == 8} {
  set x0 [dict get $placed bank0]
  set x3 [dict get $placed bank3]
  set kernel [dict get $placed kernel]
  set gain [dict get $placed gain]
  set order [expr {[$x0 xMin] == [$core xMin] &&
    [[dict get $placed bank0] xMax] < [[dict get $placed bank1] xMin] &&
    [[dict get $placed bank1] xMax] < [[dict get $placed bank2] xMin] &&
    [[dict get $placed bank2] xMax] < [$gain xMin]}]
  verdict "south strip" $order "banks 0 to 2 from the west corner, gain SRAM east of them"
  set order [expr {[$kernel yMax] == [$core yMax] && [$kernel xMax] < [$x3 xMin] &&
    [[dict get $placed bank3] xMax] < [[dict get $placed bank4] xMin] &&
    [[dict get $placed bank4] xMax] < [[dict get $placed bank5] xMin]}]
  verdict "north strip" $order "kernel SRAM in the north-west corner, banks 3 to 5 east of it"
  verdict "corners" [expr {[$kernel xMin] == [$core xMin] && [$gain xMax] == [$core xMax] &&
    [$gain yMin] == [$core yMin]}] "kernel SRAM north-west, gain SRAM south-east"
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

set halo [expr {round($macro_halo * $dbu)}]
set zones {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend zones [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach zone $zones {
    lassign $zone name x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      lappend intruders "[$inst getName] in the halo of $name"
    }
  }
}
verdict "cell keep-outs" [expr {![llength $intruders]}] \
  "[llength $intruders] cells within $macro_halo um of an SRAM [lrange $intruders 0 2]"

set rows_in 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach zone $zones {
    lassign $zone name x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      incr rows_in
    }
  }
}
verdict "row keep-outs" [expr {$rows_in == 0}] "$rows_in rows reach into an SRAM halo"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set die [$block getDieArea]
set misplaced {}
set high_layer {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          lappend high_layer "$name on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set want [expr {[string match out_* $name] ? "east" : "west"}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level > $top_signal} {
        lappend high_layer "$name on [[$box getTechLayer] getName]"
      }
      set side [expr {[$box xMax] == [$die xMax] ? "east" : [$box xMin] == [$die xMin] ? "west" : "other"}]
      if {$side ne $want} {
        lappend misplaced "$name $side"
      }
    }
  }
}
verdict "pin sides" [expr {![llength $misplaced]}] \
  "out_* east, all other ports west; [llength $misplaced] astray [lrange $misplaced 0 4]"
verdict "pin layers" [expr {![llength $high_layer]}] \
  "signals at most Metal5, supplies on TopMetal1; [llength $high_layer] astray [lrange $high_layer 0 4]"

# Nothing of the block may use TopMetal2, which the SoC keeps
set top_metal2 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        incr top_metal2
      }
    }
  }
}
verdict "TopMetal2 free" [expr {$top_metal2 == 0}] "$top_metal2 supply shapes on TopMetal2"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    dict set scan_flops [$inst getName] 0
  }
}

# The clock port that reaches a pin through buffers, inverters and gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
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

# A first synchronizer stage samples a port or another clock's register
proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  if {[llength [$net getBTerms]]} {
    return 1
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] findITerm CLK] eq "NULL"} {
    return 0
  }
  set own [clock_source [$inst findITerm CLK]]
  return [expr {[clock_source [[$driver getInst] findITerm CLK]] ne $own}]
}

# The scan inputs that a net reaches through repair buffers, and the ports
proc scan_sinks {net} {
  set found {}
  set ports {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SCD" || ($pin eq "D" && $master eq "sg13g2_dllrq_1")} {
        lappend found $inst
      } elseif {[string match sg13g2_buf_* $master]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return [list $found $ports]
}

if {![dict size $scan_flops]} {
  verdict "scan flops" 0 "no scan flops in the design"
} else {
  set lengths {}
  set broken {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
      lappend broken "scan_in\[$chain\] missing"
      continue
    }
    set net [$port getNet]
    set length 0
    set tail ""
    while {1} {
      lassign [scan_sinks $net] links ports
      if {[llength $links] != 1} break
      set inst [lindex $links 0]
      if {[dict exists $scan_flops [$inst getName]]} {
        if {[dict get $scan_flops [$inst getName]]} {
          lappend broken "[$inst getName] sits in two chains"
          break
        }
        dict set scan_flops [$inst getName] 1
        incr length
        set tail $inst
      }
      set net [[$inst findITerm Q] getNet]
    }
    if {[llength $links] > 1} {
      lappend broken "chain $chain forks after [expr {$tail eq "" ? "scan_in" : [$tail getName]}]"
    }
    if {"scan_out\[$chain\]" ni $ports} {
      lappend broken "chain $chain does not reach scan_out\[$chain\]"
    }
    if {$tail ne "" && [first_stage $tail]} {
      lappend broken "chain $chain ends on [$tail getName]"
    }
    lappend lengths $length
  }
  set missing [llength [dict keys [dict filter $scan_flops value 0]]]
  verdict "scan chains" [expr {![llength $broken]}] \
    "$scan_chains chains traced; [llength $broken] faults [lrange $broken 0 3]"
  verdict "scan coverage" [expr {$missing == 0}] \
    "[dict size $scan_flops] scan flops, $missing in no chain"
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  verdict "scan balance" [expr {$spread <= 2}] "chain lengths $lengths"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures} {
  error "check_floorplan: $failures checks failed"
}
puts "check_floorplan: all checks passed"
