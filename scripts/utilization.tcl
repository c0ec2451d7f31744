# ==============================================================================
# utilization.tcl    Cell and macro area over core area
# ==============================================================================

source scripts/measure_open.tcl

# The start target holds on the floorplan database, before any buffering;
# rows and the strip length move the outline in steps of about a point
set target_percent    54.0
set tolerance_percent 1.0

set path  [expr {[info exists ::env(UTIL_DB)] ? $::env(UTIL_DB) : ""}]
set block [open_design $path]
set dbu   [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } elseif {[logic_cell $master]} {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
if {$core_area == 0.0} {
  puts "FAIL utilization: $path has no core area"
  exit 1
}

set percent [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set good [expr {abs($percent - $target_percent) <= $tolerance_percent}]
puts [format "%-20s %12.0f um2" "standard cells" $cell_area]
puts [format "%-20s %12.0f um2" "macros" $macro_area]
puts [format "%-20s %12.0f um2  (%.2f x %.2f um)" "core" $core_area \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts [format "%s utilization: %.1f %% of the core (start target %.0f %% within %.0f point), %s" \
  [expr {$good ? "PASS" : "FAIL"}] $percent $target_percent $tolerance_percent $path]
exit [expr {$good ? 0 : 1}]
