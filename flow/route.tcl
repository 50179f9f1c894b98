# Dauntless-DFT global routing

set ::clock_tree_built 1
source flow/common.tcl
load_stage 4_cts
set block [ord::get_db_block]

# Route on the grid
# M8 and M9 carry the power mesh alone, so signals and clocks stop at M7.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set reports $out/reports
file mkdir $reports
global_route -congestion_report_file $reports/congestion.rpt -critical_nets_percentage 10

# Repair on the routed wires
estimate_parasitics -global_routing
repair_design_with_test_inputs
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin

# Legalize and route the changed nets again
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_incremental.rpt
check_placement -verbose

# Report the routed grid
estimate_parasitics -global_routing
report_worst_slack -max > $reports/grt_wns.rpt
report_worst_slack -min > $reports/grt_whs.rpt
report_tns -max > $reports/grt_tns.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $reports/grt_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/grt_hold.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $reports/grt_electrical.rpt
report_design_area > $reports/grt_area.rpt
foreach file {grt_wns grt_whs grt_tns grt_area} {
    set channel [open $reports/$file.rpt]
    puts "grt: [string trim [read $channel]]"
    close $channel
}

check_macros
check_supplies
check_timing_setup
save_stage 5_1_grt
