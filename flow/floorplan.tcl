# ==============================================================================
# floorplan.tcl    Outline, SRAM strips, pins, rows and power grid
# ==============================================================================

source flow/open.tcl
open_stage $build/2_scan.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Synthesis buffers
# ------------------------------------------------------------------------------

# ABC buffers its own fanout. They are all removed here and the placed design
# is buffered again by repair_design.
set synth_cells [llength [$block getInsts]]
remove_buffers
set kept_cells [llength [$block getInsts]]
puts "Removed [expr {$synth_cells - $kept_cells}] synthesis buffers, $kept_cells instances remain"

source flow/replicate.tcl

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

lassign [placed_areas $block] cell_area macro_area
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

proc master_size {name} {
  global dbu
  set master [[ord::get_db] findMaster $name]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
lassign [master_size $frame_sram] bank_length sram_depth

# A strip holds three banks along the long edge and one turned table SRAM,
# with a channel of two halos after each
set channel [expr {2 * $macro_halo}]
set strip_length [expr {$sram_depth + 3 * ($bank_length + $channel)}]

set site [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
lassign $core_size core_width core_height
if {$core_width < $strip_length} {
  error "core width $core_width um is below the strip length $strip_length um"
}
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6
    || abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
  error "core $core_width x $core_height um is off the site grid"
}

lassign $core_margin margin_x margin_y
set core_box [list $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set die_box [list 0 0 \
  [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]]
initialize_floorplan -die_area $die_box -core_area $core_box -site CoreSite

set outline [open $reports/floorplan.rpt w]
puts $outline [format "%-22s %12d" "synthesis instances" $synth_cells]
puts $outline [format "%-22s %12d" "after buffer removal" $kept_cells]
puts $outline [format "%-22s %12.1f um2" "standard cell area" $cell_area]
puts $outline [format "%-22s %12.1f um2" "macro area" $macro_area]
puts $outline [format "%-22s %12.2f um" "strip length" $strip_length]
puts $outline [format "%-22s %12.2f x %.2f um" "core" $core_width $core_height]
puts $outline [format "%-22s %12.1f %%" "start utilization" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $outline
puts [exec cat $reports/floorplan.rpt]

# ------------------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------------------

# The kit's tracks on Metal1 to Metal5 miss the cell grid. Site width and a
# ninth of the row height put every track on it.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# ------------------------------------------------------------------------------
# SRAM strips
# ------------------------------------------------------------------------------

proc find_macro {master pattern} {
  global macros
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

proc place_sram {inst x y orient} {
  global dbu
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%-30s %-5s (%.2f %.2f) (%.2f %.2f)" [$inst getName] $orient \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

lassign $core_box core_left core_bottom core_right core_top

# Banks 0 to 2 line the south edge from the west corner, pins up
for {set bank 0} {$bank < 3} {incr bank} {
  set x [expr {$core_left + $bank * ($bank_length + $channel)}]
  place_sram [find_macro $frame_sram "*u_bank$bank?u_sram"] $x $core_bottom MX
}

# Banks 3 to 5 line the north edge east of the kernel SRAM, pins down
for {set bank 3} {$bank < 6} {incr bank} {
  set x [expr {$core_left + $sram_depth + $channel + ($bank - 3) * ($bank_length + $channel)}]
  place_sram [find_macro $frame_sram "*u_bank$bank?u_sram"] $x [expr {$core_top - $sram_depth}] R0
}

# Kernel SRAM in the north-west corner, turned with its pins to the east
set kernel [find_macro $frame_sram "*u_kernel?u_sram"]
place_sram $kernel $core_left [expr {$core_top - $bank_length}] R90

# Gain SRAM in the south-east corner, turned with its pins to the west
set gain [find_macro $gain_sram "*u_gain?u_sram"]
place_sram $gain [expr {$core_right - $sram_depth}] $core_bottom R270

if {[llength $macros] != 8} {
  error "expected eight SRAMs, found [llength $macros]"
}

# ------------------------------------------------------------------------------
# Rows and halos
# ------------------------------------------------------------------------------

# The kit has no tap cells, since every cell ties its own wells. Rows are cut
# under each SRAM and its halo, which closes the channels between SRAMs.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# West pins sit between the south strip and the kernel SRAM, east pins between
# the gain SRAM and the north strip
set west_low  [expr {$core_bottom + $sram_depth + $macro_halo}]
set west_high [expr {double([[$kernel getBBox] yMin]) / $dbu - $macro_halo}]
set east_low  [expr {double([[$gain getBBox] yMax]) / $dbu + $macro_halo}]
set east_high [expr {$core_top - $sram_depth - $macro_halo}]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

set input_stream  [port_names {in_valid in_data[*]}]
set clock_reset   [port_names {clk rst_n cfg_clk cfg_rst_n}]
set register_port [port_names {reg_req reg_write reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*]}]
set test_ports    [port_names {scan_en test_mode scan_in[*] scan_out[*]}]
set output_stream [port_names {out_valid out_data[*]}]

set west [concat $input_stream $clock_reset $register_port $test_ports]
set_io_pin_constraint -group -order -pin_names $west -region left:$west_low-$west_high
set_io_pin_constraint -group -order -pin_names $output_stream -region right:$east_low-$east_high
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 0.84

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

source flow/pdn.tcl

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

write_db $build/3_floorplan.odb
write_def $build/3_floorplan.def
