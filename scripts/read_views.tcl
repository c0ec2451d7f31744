# ==============================================================================
# read_views.tcl    Hand-off views read back as an integrator would
# ==============================================================================

source scripts/measure_open.tcl
package require json

set view   [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : ""}]
set views  [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build/views"}]
set output build/read_views
set signoff_report build/signoff/full/report.json
file mkdir $output

if {$view ni {lef slow fast}} {
  puts "FAIL VIEW is '$view', not lef, slow or fast"
  exit 1
}

set failures 0
set report [open $output/$view.rpt w]

proc say {line} {
  global report
  puts $line
  puts $report $line
}

proc verdict {name ok detail} {
  global failures
  say [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc finish {} {
  global failures report view
  close $report
  if {$failures} {
    puts "read_views $view: $failures checks failed"
    exit 1
  }
  puts "read_views $view: all checks passed"
  exit 0
}

proc read_text {path} {
  require_file $path
  set handle [open $path]
  fconfigure $handle -encoding utf-8
  set text [read $handle]
  close $handle
  return $text
}

# A figure that a document or a setting states; one that can't be found fails
proc stated {text pattern what} {
  set found [regexp -inline -- $pattern [regsub -all {\s+} $text " "]]
  if {![llength $found]} {
    puts "FAIL no $what found (pattern '$pattern')"
    exit 1
  }
  return [lmap value [lrange $found 1 end] { string map {, ""} $value }]
}

# ------------------------------------------------------------------------------
# Ports as the interface states them
# ------------------------------------------------------------------------------

# Interface, section 1: the output stream leaves on the east edge and every
# other port enters on the west edge
set east_ports {out_valid out_data}

set port_list {}
foreach line [split [read_text doc/interface.rst] \n] {
  if {[regexp {^\s+``(\w+)``\s+(in|out)\s+(\d+)\s} $line -> name direction width]} {
    lappend port_list $name $direction $width
  }
}
set stated_pins {}
foreach {name direction width} $port_list {
  set edge [expr {$name in $east_ports ? "east" : "west"}]
  set io [expr {$direction eq "in" ? "INPUT" : "OUTPUT"}]
  if {$width == 1} {
    dict set stated_pins $name [list $io $edge]
  } else {
    for {set bit 0} {$bit < $width} {incr bit} {
      dict set stated_pins "$name\[$bit\]" [list $io $edge]
    }
  }
}
if {[dict size $stated_pins] == 0} {
  puts "FAIL no port rows read from the interface document"
  exit 1
}

set block_lef $views/$design.lef
require_file $tech_lef
require_file $cell_lef
require_file $block_lef
foreach lef $sram_lefs {
  require_file $lef
}

if {$view eq "lef"} {

# ==============================================================================
# Abstract
# ==============================================================================

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_lef $block_lef

set db    [ord::get_db]
set tech  [$db getTech]
set dbu   [$tech getDbUnitsPerMicron]
set block_master [$db findMaster $design]
if {$block_master eq "NULL"} {
  puts "FAIL $block_lef holds no macro $design"
  exit 1
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc dbu_of {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

verdict "class" [expr {[$block_master getType] eq "BLOCK"}] "[$block_master getType]"
say "     pins in the interface document: [dict size $stated_pins]"

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set specification [read_text doc/specification.rst]
lassign [stated $specification {the core is ([\d,.]+) \S+ by ([\d,.]+) \S+} "core size"] \
  core_width core_height
lassign [stated $specification {margin of ([\d.]+) \S+ at the sides and ([\d.]+) \S+ at the top} \
  "die margins"] margin_x margin_y
lassign [stated $specification {The ([\d,]+) west pins} "west pin count"] west_count
lassign [stated $specification {the ([\d,]+) output pins on the east edge} "east pin count"] east_count

set limits [read_text signoff/$design.limits.toml]
lassign [stated $limits {figure\s*=\s*"die_area_um2"[^\[]*max\s*=\s*([\d.]+)} "die_area_um2 goal"] \
  die_area_limit

set width  [$block_master getWidth]
set height [$block_master getHeight]
set stated_width  [expr {$core_width + 2 * $margin_x}]
set stated_height [expr {$core_height + 2 * $margin_y}]
verdict "outline size" [expr {$width == [dbu_of $stated_width] && $height == [dbu_of $stated_height]}] \
  [format "%.2f x %.2f um, the specification gives %.2f x %.2f um (core %.2f x %.2f plus margins)" \
    [um $width] [um $height] $stated_width $stated_height $core_width $core_height]

set die_area [expr {[um $width] * [um $height]}]
verdict "die area" [expr {$die_area <= $die_area_limit}] \
  [format "%.0f um2, goal at most %.0f um2" $die_area $die_area_limit]

# Rows are whole, so a 2:1 core is exact only to one row height
set site NULL
foreach lib [$db getLibs] {
  if {[$lib findSite CoreSite] ne "NULL"} {
    set site [$lib findSite CoreSite]
  }
}
if {$site eq "NULL"} {
  puts "FAIL no CoreSite in the kit's cell LEF"
  exit 1
}
set row_height [um [$site getHeight]]
set inner_width  [expr {[um $width] - 2 * $margin_x}]
set inner_height [expr {[um $height] - 2 * $margin_y}]
verdict "aspect" [expr {abs($inner_width / 2 - $inner_height) < $row_height}] \
  [format "core %.2f x %.2f um, half the width is %.2f um, row %.2f um" \
    $inner_width $inner_height [expr {$inner_width / 2}] $row_height]

# ------------------------------------------------------------------------------
# Signal pins
# ------------------------------------------------------------------------------

lassign [stated [read_text flow/floorplan.tcl] {-hor_layers ([A-Za-z0-9]+)} "edge pin layer"] \
  pin_layer

# Pin spans of the floorplan: between the south strip and the kernel SRAM on
# the west edge, between the gain SRAM and the north strip on the east edge,
# one keep-out from each. The pin placer holds a pin's centre to its span, so
# the centre is checked and the shape may reach past it by half its width.
set frame [$db findMaster $frame_sram]
set gain  [$db findMaster $gain_sram]
set sram_depth   [um [$frame getHeight]]
set frame_length [um [$frame getWidth]]
set gain_length  [um [$gain getWidth]]
set core_bottom  $margin_y
set core_top     [expr {[um $height] - $margin_y}]
set spans [dict create \
  west [list [expr {$core_bottom + $sram_depth + $macro_halo}] [expr {$core_top - $frame_length - $macro_halo}]] \
  east [list [expr {$core_bottom + $gain_length + $macro_halo}] [expr {$core_top - $sram_depth - $macro_halo}]]]
dict for {edge span} $spans {
  say [format "     %s span %.2f to %.2f um" $edge {*}$span]
}

set found_pins {}
set supplies {}
set wrong_direction {}
set wrong_layer {}
set wrong_edge {}
set outside_span {}
set edge_count {west 0 east 0}
foreach mterm [$block_master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supplies $name $mterm
    continue
  }
  dict set found_pins $name 1
  if {![dict exists $stated_pins $name]} continue
  lassign [dict get $stated_pins $name] io edge
  if {[$mterm getIoType] ne $io} {
    lappend wrong_direction "$name [$mterm getIoType]"
  }
  dict incr edge_count $edge
  lassign [dict get $spans $edge] low high
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr shapes
      set layer [[$box getTechLayer] getName]
      if {$layer ne $pin_layer} {
        lappend wrong_layer "$name on $layer"
      }
      set on_edge [expr {$edge eq "west" ? [$box xMin] == 0 : [$box xMax] == $width}]
      if {!$on_edge} {
        lappend wrong_edge [format "%s at x %.2f to %.2f" $name [um [$box xMin]] [um [$box xMax]]]
      }
      set centre [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {$centre < $low || $centre > $high} {
        lappend outside_span [format "%s at y %.2f" $name $centre]
      }
    }
  }
  if {!$shapes} {
    lappend wrong_layer "$name has no shape"
  }
}

set missing {}
foreach name [dict keys $stated_pins] {
  if {![dict exists $found_pins $name]} {
    lappend missing $name
  }
}
set extra {}
foreach name [dict keys $found_pins] {
  if {![dict exists $stated_pins $name]} {
    lappend extra $name
  }
}
verdict "signal pins" [expr {![llength $missing] && ![llength $extra]}] \
  "[dict size $found_pins] in the abstract; missing [llength $missing] [lrange $missing 0 4]; unstated [llength $extra] [lrange $extra 0 4]"
verdict "pin directions" [expr {![llength $wrong_direction]}] \
  "[llength $wrong_direction] against the interface [lrange $wrong_direction 0 4]"
verdict "pin layers" [expr {![llength $wrong_layer]}] \
  "$pin_layer wanted; [llength $wrong_layer] astray [lrange $wrong_layer 0 4]"
verdict "pin edges" [expr {![llength $wrong_edge]}] \
  "out_valid and out_data on the east edge, every other pin on the west; [llength $wrong_edge] astray [lrange $wrong_edge 0 4]"
verdict "pin spans" [expr {![llength $outside_span]}] \
  "[llength $outside_span] outside their span [lrange $outside_span 0 4]"
verdict "pins per edge" \
  [expr {[dict get $edge_count west] == $west_count && [dict get $edge_count east] == $east_count}] \
  "west [dict get $edge_count west] and east [dict get $edge_count east], the specification gives $west_count and $east_count"

# ------------------------------------------------------------------------------
# Supply pins and layers
# ------------------------------------------------------------------------------

set supply_layers {}
set supply_shapes 0
dict for {name mterm} $supplies {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr supply_shapes
      dict set supply_layers [[$box getTechLayer] getName] 1
    }
  }
}
set kinds [lsort [lmap mterm [dict values $supplies] { $mterm getSigType }]]
verdict "supply pins" [expr {[dict size $supplies] == 2 && $kinds eq {GROUND POWER} && $supply_shapes}] \
  "[dict keys $supplies] ($kinds), $supply_shapes shapes"
verdict "supply layer" [expr {[dict keys $supply_layers] eq {TopMetal1}}] \
  "shapes on [dict keys $supply_layers]"

set top_metal2 0
foreach mterm [$block_master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        incr top_metal2
      }
    }
  }
}
set obstructions {}
foreach box [$block_master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] \
    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[dict exists $obstructions TopMetal2]} {
  incr top_metal2 [llength [dict get $obstructions TopMetal2]]
}
verdict "TopMetal2 free" [expr {$top_metal2 == 0}] "$top_metal2 pin or obstruction shapes on TopMetal2"

# ------------------------------------------------------------------------------
# Routing obstructions
# ------------------------------------------------------------------------------

# The uncovered parts of the outline, as rectangles of a grid cut at every
# edge of the obstruction shapes
proc uncovered {boxes width height} {
  set xs [list 0 $width]
  set ys [list 0 $height]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    lappend xs [expr {max(0, min($width, $x1))}] [expr {max(0, min($width, $x2))}]
    lappend ys [expr {max(0, min($height, $y1))}] [expr {max(0, min($height, $y2))}]
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set open {}
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set x [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2.0}]
      set y [expr {([lindex $ys $j] + [lindex $ys [expr {$j + 1}]]) / 2.0}]
      set covered 0
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        lappend open [list [lindex $xs $i] [lindex $ys $j] \
          [lindex $xs [expr {$i + 1}]] [lindex $ys [expr {$j + 1}]]]
      }
    }
  }
  return $open
}

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set boxes [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
  set open [uncovered $boxes $width $height]
  set area 0.0
  set shown {}
  foreach box $open {
    lassign $box x1 y1 x2 y2
    set area [expr {$area + [um [expr {$x2 - $x1}]] * [um [expr {$y2 - $y1}]]}]
    lappend shown [format "(%.2f %.2f)-(%.2f %.2f)" [um $x1] [um $y1] [um $x2] [um $y2]]
  }
  verdict "obstruction $layer" [expr {![llength $open]}] \
    [format "%d shapes, %.1f um2 of the outline open %s" [llength $boxes] $area [lrange $shown 0 3]]
}
foreach layer [dict keys $obstructions] {
  if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
    say "     obstruction also on $layer, [llength [dict get $obstructions $layer]] shapes"
  }
}

finish
}

# ==============================================================================
# Timing model at one corner
# ==============================================================================

set corner_name [dict get $corners $view cells]
set block_lib $views/${design}_$view.lib
set block_sdc $views/$design.sdc
require_file $block_lib
require_file $block_sdc
require_file $signoff_report

read_lef $tech_lef
read_lef $block_lef
read_liberty $block_lib
# The kit's cells at the same corner, for the clock ports' driving cell
read_liberty [lindex [corner_libs $view] 0]
set lib_cell [get_lib_cells -quiet ${design}_$view/$design]
if {$lib_cell eq ""} {
  puts "FAIL $block_lib holds no cell $design"
  exit 1
}

# ------------------------------------------------------------------------------
# Budgets
# ------------------------------------------------------------------------------

# Integration notes, section 3. Each delay counts from the mean clock arrival
# at the block's port registers.
set budgets {
  input_stream     {in  clk     2.90 {in_valid in_data[*]}}
  register_inputs  {in  cfg_clk 9.00 {reg_req reg_write reg_addr[*] reg_wdata[*]}}
  output_stream    {out clk     3.60 {out_valid out_data[*]}}
  register_outputs {out cfg_clk 9.00 {reg_ack reg_rdata[*]}}
}

# The block's constraints are read in an interpreter of their own, where each
# command is only recorded. A command that is not known stops the run.
set sdc_reader [interp create]
$sdc_reader eval {
  set calls {}
  proc record {command args} {
    lappend ::calls [list $command {*}$args]
  }
  foreach command {create_clock set_clock_uncertainty set_case_analysis set_timing_derate
      set_driving_cell set_load set_input_delay set_output_delay set_max_delay set_false_path} {
    interp alias {} $command {} record $command
  }
  proc get_ports {patterns} { return [list ports $patterns] }
  proc get_clocks {patterns} { return [list clocks $patterns] }
  proc all_inputs {} { return {ports all_inputs} }
  proc all_outputs {} { return {ports all_outputs} }
  proc at_mean_arrival {clock} { return [list -clock $clock -mean_arrival] }
  proc source {path} {
    if {$path ne "/opt/signoff/sdc.tcl"} {
      error "source of $path"
    }
  }
}
if {[catch {$sdc_reader eval [read_text $block_sdc]} message]} {
  puts "FAIL $block_sdc: $message"
  exit 1
}
set sdc_calls [$sdc_reader eval {set calls}]
interp delete $sdc_reader

set periods {}
set uncertainty {}
set loads {}
set port_delays {}
foreach call $sdc_calls {
  set command [lindex $call 0]
  switch $command {
    create_clock {
      set name [lindex $call [expr {[lsearch $call -name] + 1}]]
      dict set periods $name [lindex $call [expr {[lsearch $call -period] + 1}]]
    }
    set_clock_uncertainty {
      lassign $call - side value target
      foreach clock [lindex $target 1] {
        dict set uncertainty $clock $side $value
      }
    }
    set_load {
      lassign $call - value target
      lappend loads [list $value [lindex $target 1]]
    }
    set_input_delay -
    set_output_delay {
      set side [expr {"-max" in $call ? "max" : "-min" in $call ? "min" : "both"}]
      set clock [lindex $call [expr {[lsearch $call -clock] + 1}]]
      set words [lrange $call 1 end]
      set target [lindex $words end]
      set value [lindex [lsearch -all -inline -regexp [lrange $words 0 end-1] {^-?[0-9.]+$}] end]
      set reference [expr {"-mean_arrival" in $call ? "mean" : "edge"}]
      foreach pattern [lindex $target 1] {
        dict set port_delays [list $command $pattern $side] [list $clock $value $reference]
      }
    }
  }
}

set budget_faults {}
dict for {group budget} $budgets {
  lassign $budget direction clock value patterns
  set command [expr {$direction eq "in" ? "set_input_delay" : "set_output_delay"}]
  foreach pattern $patterns {
    foreach side {max min} {
      set key [list $command $pattern $side]
      set want [list $clock [expr {$side eq "max" ? $value : 0.0}] mean]
      if {![dict exists $port_delays $key]} {
        lappend budget_faults "$pattern has no $side delay"
        continue
      }
      lassign [dict get $port_delays $key] found_clock found_value found_reference
      if {$found_clock ne $clock || $found_value != [lindex $want 1] || $found_reference ne "mean"} {
        lappend budget_faults "$pattern $side [dict get $port_delays $key], $want stated"
      }
    }
  }
}
verdict "budgets" [expr {![llength $budget_faults]}] \
  "block constraints against the integration notes; [llength $budget_faults] differ [lrange $budget_faults 0 3]"

# ------------------------------------------------------------------------------
# Sign-off figures
# ------------------------------------------------------------------------------

set signoff [json::json2dict [read_text $signoff_report]]
set figures [dict get $signoff figures]
set mean_arrival {}
foreach clock [dict keys $periods] {
  set key clock_arrival_${clock}_func_${corner_name}_ns
  if {![dict exists $figures $key]} {
    puts "FAIL $signoff_report has no $key"
    exit 1
  }
  dict set mean_arrival $clock [dict get $figures $key]
}

set slack_items {}
foreach item [dict get $signoff checks slack items] {
  dict set slack_items [dict get $item name] [dict get $item text]
}

# ------------------------------------------------------------------------------
# Top with the block
# ------------------------------------------------------------------------------

set buses {}
foreach mterm [[[ord::get_db] findMaster $design] getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  set direction [string tolower [$mterm getIoType]]
  set width 0
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> name bit]} {
    set width [expr {$bit + 1}]
  }
  if {[dict exists $buses $name]} {
    set width [expr {max($width, [lindex [dict get $buses $name] 1])}]
  }
  dict set buses $name [list $direction $width]
}
set top_file $output/read_views_top_$view.v
set handle [open $top_file w]
puts $handle "module read_views_top ([join [dict keys $buses] {, }]);"
dict for {name shape} $buses {
  lassign $shape direction width
  puts $handle "  $direction [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$name;"
}
puts $handle "  $design u_block ([join [lmap name [dict keys $buses] { string cat .$name ( $name ) }] {, }]);"
puts $handle "endmodule"
close $handle

read_verilog $top_file
link_design read_views_top

set unmodelled {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[get_lib_pins -quiet ${design}_$view/$design/$name] eq ""} {
    lappend unmodelled $name
  }
}
verdict "model pins" [expr {![llength $unmodelled]}] \
  "[llength [get_ports *]] abstract pins, [llength $unmodelled] without a Liberty pin [lrange $unmodelled 0 4]"

# ------------------------------------------------------------------------------
# Constraints of the top
# ------------------------------------------------------------------------------

# The block's own clock tree is inside the model's arcs, so the clocks are
# propagated from the top's ports with no tree of their own
dict for {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
  foreach side {setup hold} {
    if {[dict exists $uncertainty $clock -$side]} {
      set_clock_uncertainty -$side [dict get $uncertainty $clock -$side] [get_clocks $clock]
    }
  }
}
set_propagated_clock [all_clocks]

foreach load $loads {
  lassign $load value patterns
  if {$patterns eq "all_outputs"} {
    set_load $value [all_outputs]
  } else {
    set_load $value [get_ports $patterns]
  }
}

# The model was written with the block's derates and its data inputs'
# driver, which are in its arcs already, so neither is given again here.
# It leaves out the clock ports' driver, which the top gives as sign-off
# does.
dict for {clock period} $periods {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports $clock]
}

# A budget that counts from the mean arrival moves by that arrival at the
# block's clock port.
dict for {group budget} $budgets {
  lassign $budget direction clock value patterns
  set arrival [dict get $mean_arrival $clock]
  if {$direction eq "in"} {
    set_input_delay -clock $clock -max [expr {$value + $arrival}] [get_ports $patterns]
    set_input_delay -clock $clock -min $arrival [get_ports $patterns]
  } else {
    set_output_delay -clock $clock -max [expr {$value - $arrival}] [get_ports $patterns]
    set_output_delay -clock $clock -min [expr {-$arrival}] [get_ports $patterns]
  }
}

# ------------------------------------------------------------------------------
# Slack per interface group
# ------------------------------------------------------------------------------

proc worst_path {direction patterns side} {
  set from [expr {$direction eq "in" ? "-from" : "-to"}]
  set path [find_timing_paths $from [get_ports $patterns] -path_delay $side -group_path_count 1]
  if {![llength $path]} {
    return {}
  }
  set port [expr {$direction eq "in" ? [get_property $path startpoint] : [get_property $path endpoint]}]
  return [list [get_property $path slack] [get_full_name $port]]
}

say ""
say "Model slack at $corner_name, budgets from the mean clock arrival"
say [format "%-17s %-8s %6s %8s  %-26s %-26s" Group Clock Budget Arrival Setup Hold]
set model {}
dict for {group budget} $budgets {
  lassign $budget direction clock value patterns
  set cells {}
  foreach side {max min} {
    set worst [worst_path $direction $patterns $side]
    if {![llength $worst]} {
      verdict "$group $side" 0 "no timed path in the model"
      lappend cells "none"
      continue
    }
    dict set model $group $side $worst
    lappend cells [format "%8.4f %s" {*}$worst]
  }
  say [format "%-17s %-8s %6.2f %8.4f  %-26s %-26s" $group $clock $value \
    [dict get $mean_arrival $clock] {*}$cells]
}

# ------------------------------------------------------------------------------
# Against sign-off
# ------------------------------------------------------------------------------

# Sign-off prints each slack to five significant digits. Half a unit of the
# last digit is the only difference allowed, because the figures are rounded.
proc print_tolerance {text} {
  regexp {^-?[0-9]+\.([0-9]*)} $text -> decimals
  return [expr {0.5 * pow(10, -[string length $decimals])}]
}

proc port_group {port} {
  global budgets
  dict for {group budget} $budgets {
    foreach pattern [lindex $budget 3] {
      if {[string match [string map {[ \\[ ] \\]} $pattern] $port]} {
        return $group
      }
    }
  }
  return ""
}

say ""
say "Sign-off items of the functional mode at $corner_name"
say [format "%-36s %-12s %10s %10s %9s  %s" Item Port Sign-off Model Difference Verdict]
set compared 0
foreach {kind side role} {setup max start hold min start output_setup max end output_hold min end} {
  set item $kind/func/$corner_name
  if {![dict exists $slack_items $item]} {
    verdict $item 0 "not in $signoff_report"
    continue
  }
  set text [dict get $slack_items $item]
  if {![regexp {^(-?[0-9.]+) ns .*?, (\S+) to (\S+?)(?:;|$)} $text -> figure start end]} {
    verdict $item 0 "unread text '$text'"
    continue
  }
  set port [expr {$role eq "start" ? $start : $end}]
  set group [port_group $port]
  if {[string first / $port] >= 0} {
    say [format "%-36s %-12s %10s %10s %9s  %s" $item - $figure - - "worst path is internal ($start)"]
    continue
  }
  if {$group eq "" || ![dict exists $model $group $side]} {
    verdict $item 0 "$port is in no budget group of the model"
    continue
  }
  incr compared
  lassign [dict get $model $group $side] slack model_port
  set difference [expr {$slack - $figure}]
  set ok [expr {abs($difference) <= [print_tolerance $figure]}]
  set note [expr {$model_port eq $port ? "" : ", model worst at $model_port"}]
  say [format "%-36s %-12s %10s %10.4f %+9.4f  %s%s" $item $port $figure $slack $difference \
    [expr {$ok ? "PASS" : "FAIL"}] $note]
  if {!$ok} {
    incr failures
  }
}
verdict "compared" [expr {$compared > 0}] "$compared sign-off port figures against the model"

finish
