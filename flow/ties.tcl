# ==============================================================================
# ties.tcl    Tie cells shared by neighbouring loads
# ==============================================================================

# Every flop of the kit has a reset pin, so each flop without a reset takes a
# tie-high input. One tie cell for each load would add thousands of cells, so
# a tie serves up to eight loads within one 50 um square.
set tie_loads 8
set tie_square [expr {50 * [$block getDbUnitsPerMicron]}]

foreach {master port} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  set bins {}
  set old_ties {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    lappend old_ties $inst
    set net [[$inst findITerm $port] getNet]
    if {$net eq "NULL"} continue
    foreach load [concat [$net getITerms] [$net getBTerms]] {
      if {[string match *dbITerm* $load] && ![$load isInputSignal]} continue
      set box [$load getBBox]
      dict lappend bins "[expr {[$box xMin] / $tie_square}] [expr {[$box yMin] / $tie_square}]" $load
    }
  }

  set count 0
  dict for {bin loads} $bins {
    for {set first 0} {$first < [llength $loads]} {incr first $tie_loads} {
      set name "tie_${port}_$count"
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      set net [odb::dbNet_create $block $name]
      [$tie findITerm $port] connect $net
      foreach load [lrange $loads $first [expr {$first + $tie_loads - 1}]] {
        $load connect $net
      }
      set box [[lindex $loads $first] getBBox]
      $tie setLocation [$box xMin] [$box yMin]
      $tie setPlacementStatus PLACED
      incr count
    }
  }

  foreach inst $old_ties {
    set net [[$inst findITerm $port] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
  puts "$master: [llength $old_ties] tie cells replaced by $count"
}
