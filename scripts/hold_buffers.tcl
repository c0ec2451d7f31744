# ==============================================================================
# hold_buffers.tcl    Area of hold-repair buffers against cell area
# ==============================================================================

source scripts/measure_open.tcl

set limit_percent 8.0

# The resizer names every buffer that hold repair inserts hold<N>
set hold_prefix hold

set pre_path  [expr {[info exists ::env(HOLD_PRE_DB)] ? $::env(HOLD_PRE_DB) : ""}]
set post_path [expr {[info exists ::env(HOLD_POST_DB)] ? $::env(HOLD_POST_DB) : ""}]

set pre_block [load_block $pre_path]
set block [open_design $post_path]
read_slow_liberty

# ------------------------------------------------------------------------------
# Areas
# ------------------------------------------------------------------------------

set existing {}
foreach inst [$pre_block getInsts] {
  dict set existing [$inst getName] 1
}

set cell_area 0.0
set hold_area 0.0
set hold_count 0
set other_count 0
set by_master {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![logic_cell $master]} continue
  set area [master_area $master]
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $existing [$inst getName]] || [master_kind $master] ne "buffer"} continue
  if {[string match $hold_prefix* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr by_master [$master getName]
  } else {
    incr other_count
  }
}

if {$cell_area == 0.0} {
  puts "FAIL hold buffers: no cells in $post_path"
  exit 1
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

puts [format "%-24s %8s" cell count]
dict for {master count} $by_master {
  puts [format "%-24s %8d" $master $count]
}
puts [format "%-24s %8d" "other new buffers" $other_count]

set percent [expr {100.0 * $hold_area / $cell_area}]
set verdict [expr {$percent < $limit_percent ? "PASS" : "FAIL"}]
puts [format "%s hold buffers: %.2f %% of cell area (%d buffers, %.0f of %.0f um2, limit %.0f %%), %s against %s" \
  $verdict $percent $hold_count $hold_area $cell_area $limit_percent $post_path $pre_path]
exit [expr {$percent < $limit_percent ? 0 : 1}]
