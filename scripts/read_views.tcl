# ==============================================================================
# read_views.tcl    Hand-off views read back as an integrator would
# ==============================================================================

source scripts/measure_open.tcl

set view   [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : ""}]
set views  [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build/views"}]
set output [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "build/read_views"}]
file mkdir $output

if {$view ni {lef func_slow func_fast shift_slow shift_fast}} {
  puts "FAIL VIEW is '$view', not lef or MODE_CORNER (func_slow, func_fast, shift_slow, shift_fast)"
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
# Timing model of one mode at one corner
# ==============================================================================

lassign [split $view _] mode corner
set corner_name [dict get $corners $corner cells]
set block_lib    $views/${design}_$view.lib
set clocks_file  $views/${design}_$view.clocks
set block_sdc    $views/${design}_$mode.sdc
set signoff_dir  [expr {[info exists ::env(SIGNOFF_DIR)] ? $::env(SIGNOFF_DIR) : "build/signoff/full"}]
set signoff_table $signoff_dir/timing/$mode/$corner_name/sta.tsv
foreach path [list $block_lib $clocks_file $block_sdc $signoff_table] {
  require_file $path
}

read_lef $tech_lef
read_lef $block_lef
read_liberty $block_lib
set lib_cell [get_lib_cells -quiet ${design}_$view/$design]
if {$lib_cell eq ""} {
  puts "FAIL $block_lib holds no cell $design"
  exit 1
}

# ------------------------------------------------------------------------------
# Clock pins as the model assumes them
# ------------------------------------------------------------------------------

# The generator's record of each clock pin: the edge rate that the model's
# arcs assume, the share of sign-off's clock arrival that lies ahead of the
# pin (its driving cell), and sign-off's budget reference with its early and
# late arrival
set probe [dict create]
foreach line [split [read_text $clocks_file] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[catch {dict set probe {*}$line}]} {
    puts "FAIL $clocks_file: unread line '$line'"
    exit 1
  }
}

# ------------------------------------------------------------------------------
# Block constraints
# ------------------------------------------------------------------------------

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
set cases {}
set port_delays {}
set excepted {}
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
    set_case_analysis {
      lassign $call - value target
      lappend cases [list $value [lindex $target 1]]
    }
    set_input_delay -
    set_output_delay {
      set side [expr {"-max" in $call ? "max" : "-min" in $call ? "min" : "both"}]
      set clock [lindex $call [expr {[lsearch $call -clock] + 1}]]
      set words [lrange $call 1 end]
      set target [lindex $words end]
      set value [lindex [lsearch -all -inline -regexp [lrange $words 0 end-1] {^-?[0-9.]+$}] end]
      if {"-mean_arrival" ni $call} {
        puts "FAIL $block_sdc: a port delay without the mean-arrival reference: $call"
        exit 1
      }
      foreach one [expr {$side eq "both" ? {max min} : [list $side]}] {
        lappend port_delays [list $command $clock $one $value [lindex $target 1]]
      }
    }
    set_max_delay -
    set_false_path {
      foreach word $call {
        if {[lindex $word 0] eq "ports"} {
          lappend excepted {*}[lindex $word 1]
        }
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Port groups and budgets
# ------------------------------------------------------------------------------

set groups {
  input_stream     {in  {in_valid in_data[*]}}
  register_inputs  {in  {reg_req reg_write reg_addr[*] reg_wdata[*]}}
  resets           {in  {rst_n cfg_rst_n}}
  scan_in          {in  {scan_in[*]}}
  output_stream    {out {out_valid out_data[*]}}
  register_outputs {out {reg_ack reg_rdata[*]}}
  scan_out         {out {scan_out[*]}}
}

# Integration notes, section 4: the budgets by mode, each counted from the
# mean clock arrival
set stated {
  func  {input_stream {clk 2.90} register_inputs {cfg_clk 9.00}
         output_stream {clk 3.60} register_outputs {cfg_clk 9.00}}
  shift {input_stream {clk 10.00} register_inputs {cfg_clk 10.00} resets {{rst_n clk cfg_rst_n cfg_clk} 10.00}
         output_stream {clk 10.00} register_outputs {cfg_clk 10.00}
         scan_in {{clk cfg_clk} 10.00} scan_out {{clk cfg_clk} 10.00}}
}

proc matches {pattern name} {
  return [string match [string map {[ \\[ ] \\]} $pattern] $name]
}

set group_clocks_used {}
dict for {group definition} $groups {
  set used {}
  foreach delay $port_delays {
    lassign $delay - clock - - patterns
    foreach pattern [lindex $definition 1] {
      if {$pattern in $patterns} {
        lappend used $clock
      }
    }
  }
  dict set group_clocks_used $group [lsort -unique $used]
}

set budget_faults {}
dict for {group budget} [dict get $stated $mode] {
  lassign $budget clocks value
  set direction [lindex [dict get $groups $group] 0]
  set command [expr {$direction eq "in" ? "set_input_delay" : "set_output_delay"}]
  set group_clocks $clocks
  foreach pattern [lindex [dict get $groups $group] 1] {
    if {[llength $group_clocks] % 2 == 0 && [dict exists $group_clocks $pattern]} {
      set clocks [dict get $group_clocks $pattern]
    }
    foreach side {max min} {
      set found {}
      foreach delay $port_delays {
        lassign $delay found_command clock found_side found_value patterns
        if {$found_command eq $command && $found_side eq $side && $pattern in $patterns} {
          lappend found [list $clock $found_value]
        }
      }
      set want [expr {$side eq "max" ? $value : 0.0}]
      set clocks_found [lsort [lmap item $found { lindex $item 0 }]]
      set values_ok [expr {[llength $found] > 0}]
      foreach item $found {
        if {[lindex $item 1] != $want} {
          set values_ok 0
        }
      }
      if {$clocks_found ne [lsort $clocks] || !$values_ok} {
        lappend budget_faults "$pattern $side: $found, $clocks $want stated"
      }
    }
  }
}
verdict "budgets" [expr {![llength $budget_faults]}] \
  "$mode constraints against the integration notes; [llength $budget_faults] differ [lrange $budget_faults 0 3]"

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

# The clock pins get the edge rate that the model assumes and, as source
# latency, the share of sign-off's arrival that lies ahead of them. The model's
# arcs carry the block's derates, so the top sets none.
dict for {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
  foreach side {setup hold} {
    if {[dict exists $uncertainty $clock -$side]} {
      set_clock_uncertainty -$side [dict get $uncertainty $clock -$side] [get_clocks $clock]
    }
  }
  foreach side {max min} {
    foreach edge {rise fall} {
      set_input_transition -$side -$edge [dict get $probe $clock slew $side $edge] [get_ports $clock]
    }
  }
  foreach flavor {early late} {
    set_clock_latency -source -$flavor [dict get $probe $clock pin $flavor] [get_clocks $clock]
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
foreach case $cases {
  lassign $case value patterns
  set_case_analysis $value [get_ports $patterns]
}

# Sign-off counts each budget from its reference register's arrival: the late
# one for max delays and the early one for min delays. The top's own clock at
# the port is its source latency, which is taken back out: the late one where
# an input launches on max and an output captures on min, the early one
# otherwise.
foreach delay $port_delays {
  lassign $delay command clock side value patterns
  set flavor [expr {$side eq "max" ? "late" : "early"}]
  set top_flavor [expr {($side eq "max") == ($command eq "set_input_delay") ? "late" : "early"}]
  set reference [expr {[dict get $probe $clock reference $flavor] - [dict get $probe $clock pin $top_flavor]}]
  set shifted [expr {$command eq "set_input_delay" ? $value + $reference : $value - $reference}]
  set ports [expr {$patterns eq "all_inputs" ? [all_inputs] : [get_ports $patterns]}]
  $command -clock $clock -$side -add_delay $shifted $ports
}

# ------------------------------------------------------------------------------
# Sign-off figures
# ------------------------------------------------------------------------------

# Sign-off's endpoint table gives the worst path of every endpoint with its
# startpoint. A port's figure is the worst row that it starts (an input) or
# ends (an output).
set signoff [dict create]
set signoff_end [dict create]
set rows 0
foreach line [split [read_text $signoff_table] \n] {
  if {![string match "slack\t*" $line]} continue
  set fields [split $line \t]
  if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 4]] \
      || [lindex $fields 1] ni {max min}} {
    puts "FAIL $signoff_table: unread slack row '$line'"
    exit 1
  }
  lassign $fields - side kind - value endpoint startpoint
  incr rows
  if {![dict exists $signoff_end $side $endpoint] || [dict get $signoff_end $side $endpoint] > $value} {
    dict set signoff_end $side $endpoint $value
  }
  foreach name [list $startpoint $endpoint] {
    if {[string first / $name] >= 0} continue
    if {[dict exists $signoff $side $name] && [dict get $signoff $side $name] <= $value} continue
    dict set signoff $side $name $value
  }
}
if {!$rows} {
  puts "FAIL $signoff_table holds no slack rows"
  exit 1
}

# Integration notes, section 4: a model figure may not be more optimistic
# than sign-off's beyond the six decimals that sign-off prints, nor more
# pessimistic than the model's guard band and rounding allow
set rounding  0.000010
set pessimism_bound 0.000200

# ------------------------------------------------------------------------------
# Flat figures where sign-off's table has none
# ------------------------------------------------------------------------------

# A port whose worst path is not the worst at its endpoint has no row in
# sign-off's table. scripts/flat_ports.tcl times sign-off's layout and
# parasitics flat with the same constraints, and gives each port's worst path
# and the worst path at that path's endpoint. Its figures stand in for such a
# port only if every endpoint figure that it gives equals sign-off's, and a
# port figure is never above the figure of its own endpoint. Both sessions
# print six decimals, and their sums of a path's delays, up to 28 ns in shift
# mode, differ in the last digits (2 fs on run 016), so figures agree within
# the rounding allowed to the model.
set flat_agreement $rounding
set flat_largest 0.0
set flat_file [expr {[info exists ::env(FLAT_FILE)] ? $::env(FLAT_FILE) : "$output/flat/$view.tsv"}]
set flat [dict create]
set flat_port_end [dict create]
set flat_end [dict create]
foreach line [split [read_text $flat_file] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set fields [split $line \t]
  set kind [lindex $fields 0]
  if {!(($kind eq "port" && [llength $fields] == 6) || ($kind eq "endpoint" && [llength $fields] == 5))
      || [lindex $fields 2] ni {max min} || ![string is double -strict [lindex $fields 3]]} {
    puts "FAIL $flat_file: unread line '$line'"
    exit 1
  }
  lassign $fields kind name side value endpoint
  if {$kind eq "port"} {
    dict set flat $side $name $value
    dict set flat_port_end $side $name $endpoint
  } else {
    dict set flat_end $side $name $value
  }
}
set flat_faults {}
set flat_checked 0
dict for {side ends} $flat_end {
  dict for {endpoint value} $ends {
    incr flat_checked
    if {![dict exists $signoff_end $side $endpoint]} {
      lappend flat_faults "$endpoint $side: no row in sign-off's table"
    } else {
      set difference [expr {abs($value - [dict get $signoff_end $side $endpoint])}]
      set flat_largest [expr {max($flat_largest, $difference)}]
      if {$difference > $flat_agreement} {
        lappend flat_faults "$endpoint $side: flat $value, sign-off [dict get $signoff_end $side $endpoint]"
      }
    }
  }
}
dict for {side ports} $flat {
  dict for {port value} $ports {
    set endpoint [dict get $flat_port_end $side $port]
    if {![dict exists $flat_end $side $endpoint]} {
      lappend flat_faults "$port $side: its endpoint $endpoint has no flat figure"
    } elseif {$value < [dict get $flat_end $side $endpoint] - $flat_agreement} {
      lappend flat_faults "$port $side: $value below its endpoint's worst [dict get $flat_end $side $endpoint]"
    }
    if {[dict exists $signoff $side $port] && $value > [dict get $signoff $side $port] + $flat_agreement} {
      lappend flat_faults "$port $side: flat $value above sign-off's row [dict get $signoff $side $port]"
    }
  }
}
verdict "flat session" [expr {$flat_checked > 0 && ![llength $flat_faults]}] \
  "$flat_checked endpoint figures of $flat_file against sign-off's table, largest difference [format %.6f $flat_largest] ns, [llength $flat_faults] faults [lrange $flat_faults 0 3]"

# ------------------------------------------------------------------------------
# Model against sign-off, port by port
# ------------------------------------------------------------------------------

proc model_slack {direction port side} {
  set from [expr {$direction eq "in" ? "-from" : "-to"}]
  set paths [find_timing_paths $from [get_ports $port] -path_delay $side -group_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  return [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
}


say ""
say "Model against sign-off, $mode mode at $corner_name ($rows sign-off rows)"
say [format "%-17s %-5s %7s %-16s %10s %-16s %10s %9s %9s  %s" Group Side Ports "Reference worst" "" \
  "Model worst" "" "Optimism" "Pessimism" Verdict]
set compared 0
set from_flat 0
set excluded {}
set port_lines {}
set model_worst_by_group {}
dict for {group definition} $groups {
  lassign $definition direction patterns
  set ports {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    foreach pattern $patterns {
      if {[matches $pattern $name]} {
        lappend ports $name
      }
    }
  }
  set wire_bound [expr {[llength [lmap pattern $patterns {
    expr {[lsearch -exact $excepted $pattern] >= 0 ? $pattern : [continue]}
  }]] > 0}]
  if {$wire_bound} {
    lappend excluded $group
    say [format "%-17s %-5s %7d  not compared: a wire bound (set_max_delay -ignore_clock_latency), which no timing model holds" \
      $group - [llength $ports]]
    continue
  }
  foreach side {max min} {
    set signoff_worst {}
    set model_worst {}
    set optimism -1e9
    set pessimism 0.0
    set worst_port ""
    set pairs 0
    set unmatched {}
    foreach port $ports {
      set model [model_slack $direction $port $side]
      set has_signoff [dict exists $signoff $side $port]
      set has_flat [dict exists $flat $side $port]
      if {$model eq "" && !$has_signoff && !$has_flat} continue
      if {$model eq "" || (!$has_signoff && !$has_flat)} {
        lappend unmatched "$port ([expr {$model eq "" ? "no model path" : "model [format %.6f $model], not in sign-off's table nor the flat session"}])"
        continue
      }
      if {$has_signoff} {
        set figure [dict get $signoff $side $port]
        set source sign-off
      } else {
        set figure [dict get $flat $side $port]
        set source flat
        incr from_flat
      }
      incr pairs
      if {$signoff_worst eq "" || $figure < [lindex $signoff_worst 0]} {
        set signoff_worst [list $figure $port]
      }
      if {$model_worst eq "" || $model < [lindex $model_worst 0]} {
        set model_worst [list $model $port]
      }
      set difference [expr {$model - $figure}]
      lappend port_lines [format "     %-17s %-5s %-16s %10.6f %10.6f %+10.6f %s" $group $side $port $figure $model $difference $source]
      if {$difference > $optimism} {
        set optimism $difference
        set worst_port $port
      }
      set pessimism [expr {max($pessimism, -$difference)}]
    }
    set side_name [expr {$side eq "max" ? "setup" : "hold"}]
    if {!$pairs && ![llength $unmatched]} {
      say [format "%-17s %-5s %7d  no timed path in either" $group $side_name [llength $ports]]
      continue
    }
    incr compared $pairs
    lappend model_worst_by_group $group $side $model_worst
    set ok [expr {![llength $unmatched] && $optimism <= $rounding && $pessimism <= $pessimism_bound}]
    say [format "%-17s %-5s %7d %10.6f %-16s %10.6f %-16s %+9.6f %9.6f  %s" $group $side_name $pairs \
      {*}$signoff_worst {*}$model_worst $optimism $pessimism [expr {$ok ? "PASS" : "FAIL"}]]
    if {[llength $unmatched]} {
      say "     [llength $unmatched] ports on one side only: [lrange $unmatched 0 3]"
    }
    if {!$ok} {
      incr failures
    }
  }
}
# ------------------------------------------------------------------------------
# Model against the budgets of the integration notes
# ------------------------------------------------------------------------------

# The notes count every budget from the mean arrival, which lies between the
# reference register's early and late arrival. Counted from the mean, input
# slack gains and output slack loses the reference's distance from it.
say ""
say "Model slack with the budgets counted from the mean arrival (integration notes, section 4)"
say [format "%-17s %-5s %10s %-16s %9s  %s" Group Side Slack "" Shift Verdict]
foreach {group side worst} $model_worst_by_group {
  lassign [dict get $groups $group] direction
  # Where a group has two clocks, the smaller gain and the larger loss
  set distances {}
  foreach clock [dict get $group_clocks_used $group] {
    set flavor [expr {$side eq "max" ? "late" : "early"}]
    lappend distances [expr {abs([dict get $probe $clock reference $flavor] - [dict get $probe $clock reference mid])}]
  }
  set shift [expr {$direction eq "in" ? [tcl::mathfunc::min {*}$distances] : -[tcl::mathfunc::max {*}$distances]}]
  lassign $worst slack port
  set mean_slack [expr {$slack + $shift}]
  set ok [expr {$mean_slack >= 0}]
  say [format "%-17s %-5s %10.6f %-16s %+9.6f  %s" $group [expr {$side eq "max" ? "setup" : "hold"}] \
    $mean_slack $port $shift [expr {$ok ? "PASS" : "FAIL"}]]
  if {!$ok} {
    incr failures
  }
}

puts $report ""
puts $report "Port by port (reference, model, model less reference, reference's source)"
foreach line $port_lines {
  puts $report $line
}
verdict "compared" [expr {$compared > 0}] \
  "$compared port figures, $from_flat of them from the flat session where sign-off's table has none; not compared: $excluded"

finish
