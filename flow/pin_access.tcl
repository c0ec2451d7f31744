# ==============================================================================
# pin_access.tcl    Router pin access of the turned SRAMs
# ==============================================================================

source flow/open.tcl
open_stage $build/3_floorplan.odb
set block [ord::get_db_block]

# Only the turned SRAMs stay in this session. With thousands of unplaced cells
# stacked at the origin the access search does not finish.
set turned {}
set connected {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] in {R90 R270 MXR90 MYR90}} {
    lappend turned $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        dict set connected [[$inst getMaster] getName] [[$iterm getMTerm] getName] 0
      }
    }
  } else {
    odb::dbInst_destroy $inst
  }
}
if {[llength $turned] != 2} {
  error "expected two turned SRAMs, found [llength $turned]"
}

# The two turned SRAMs have different masters, so every access point of a
# master's pin belongs to one instance
pin_access
foreach point [$block getAccessPoints] {
  if {[$point getMPin] eq "NULL"} continue
  set mterm [[$point getMPin] getMTerm]
  set master [[$mterm getMaster] getName]
  if {[dict exists $connected $master [$mterm getName]]} {
    set count [dict get $connected $master [$mterm getName]]
    dict set connected $master [$mterm getName] [incr count]
  }
}

set report [open $reports/sram_pin_access.rpt w]
set failed 0
foreach inst $turned {
  set master [[$inst getMaster] getName]
  set missing [dict keys [dict filter [dict get $connected $master] value 0]]
  set pins [dict size [dict get $connected $master]]
  puts $report [format "%-28s %-5s %4d connected pins, %4d access points, %d without access %s" \
    [$inst getName] [$inst getOrient] $pins \
    [tcl::mathop::+ {*}[dict values [dict get $connected $master]]] [llength $missing] $missing]
  incr failed [llength $missing]
}
close $report
puts [exec cat $reports/sram_pin_access.rpt]
if {$failed} {
  error "$failed pins of the turned SRAMs have no access point"
}
