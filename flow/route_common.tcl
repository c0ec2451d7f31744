# ==============================================================================
# route_common.tcl    Fill, detailed routing and antenna rounds
# ==============================================================================

# Plain fill only, because the kit's decap cells break M1.b beside some cells.
# Placed ahead of routing, the fill is routed around and stays clean. Diodes
# need room, so the fill is taken out for each round of antenna repair.
# Each round routes the whole block again.
proc route_with_fill {drc_report {antenna_rounds 3}} {
  set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  set diode sg13g2_antennanp
  set route_options [list -output_drc $drc_report -drc_report_iter_step 10 -verbose 1]

  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  detailed_route {*}$route_options

  for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
    remove_fillers
    repair_antennas $diode -iterations 1
    filler_placement $fill_cells
    global_connect
    detailed_route {*}$route_options
  }
  if {![design_is_routed]} {
    error "the design has unrouted nets"
  }
}
