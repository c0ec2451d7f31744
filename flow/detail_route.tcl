# ==============================================================================
# detail_route.tcl    Fill cells and detailed routing
# ==============================================================================

source flow/open.tcl
source flow/route_common.tcl
open_stage $build/6_1_global_route.odb
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

route_with_fill $reports/6_2_route_drc.rpt
check_antennas -report_file $reports/6_2_antennas.rpt
write_db $build/6_2_route.odb
