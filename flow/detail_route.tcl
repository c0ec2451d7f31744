# ==============================================================================
# detail_route.tcl    Fill cells and detailed routing
# ==============================================================================

source flow/open.tcl
open_stage $build/6_1_global_route.odb
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ------------------------------------------------------------------------------
# Fill cells
# ------------------------------------------------------------------------------

# Plain fill only, because the kit's decap cells break M1.b beside some cells.
# Placed ahead of routing, the fill is routed around and stays clean.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

set route_options [list -output_drc $reports/6_2_route_drc.rpt -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_options

# Diodes need room, so the fill is taken out for each round of antenna repair
set diode sg13g2_antennanp
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  remove_fillers
  repair_antennas $diode -iterations 1
  filler_placement $fill_cells
  global_connect
  detailed_route {*}$route_options
}

check_antennas -report_file $reports/6_2_antennas.rpt
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
write_db $build/6_2_route.odb
