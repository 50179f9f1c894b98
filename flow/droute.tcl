# Dauntless-DFT detailed routing

set ::clock_tree_built 1
source flow/common.tcl
load_stage 5_1_grt

# Route on the tracks
# The router cures antenna faults with bridges as it goes, because the kit has no diode cell.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $out/reports/congestion_droute.rpt
set reports $out/reports
detailed_route -output_drc $reports/droute_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1

save_stage 5_2_route
