# Dauntless-DFT clock trees

source flow/common.tcl
load_stage 3_place
set block [ord::get_db_block]

# Estimate clock wires on M5
# The kit's clock wire value (51 ohm/um) is that of the lower layers, and the trees run on M4 to M7.
set_wire_rc -clock -layer M5

# Build the trees
# The slew aim keeps the register clock pins under 60 ps at the typical corner with room for routing.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -max_sink_slew $cts_sink_slew \
    -max_skew $cts_max_skew
set_propagated_clock [all_clocks]

# Time the ports from the mean arrival of the trees
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Repair setup, then hold at both corners
estimate_parasitics -placement
repair_design_with_test_inputs
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement -verbose

# Report the trees and the timing
set reports $out/reports
file mkdir $reports
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.rpt
report_worst_slack -max > $reports/cts_wns.rpt
report_worst_slack -min > $reports/cts_whs.rpt
report_tns -max > $reports/cts_tns.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/cts_hold.rpt
report_design_area > $reports/cts_area.rpt
foreach file {cts_wns cts_whs cts_tns cts_area} {
    set channel [open $reports/$file.rpt]
    puts "cts: [string trim [read $channel]]"
    close $channel
}
check_macros
check_supplies
check_timing_setup
save_stage 4_cts

# Report arrivals at the registers and macros
source flow/clock_report.tcl
report_clock_arrivals $reports/cts_clocks.rpt
