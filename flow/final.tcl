# Dauntless-DFT final database

set ::clock_tree_built 1
source flow/common.tcl
load_stage 5_3_eco
set block [ord::get_db_block]

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement -verbose

# Write the database ahead of extraction, which drops the router's patches
check_macros
check_supplies
save_stage 6_final

# Report on extracted wires
set reports $out/reports
time_extracted_wires $out/6_final.spef
report_worst_slack -max > $reports/final_wns.rpt
report_worst_slack -min > $reports/final_whs.rpt
report_tns -max > $reports/final_tns.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/final_hold.rpt
report_design_area > $reports/final_area.rpt

# Check slew and load with the test inputs free, as in the shift mode
unset_case_analysis [get_ports {scan_en scan_mode}]
report_check_types -violators -max_slew -max_capacitance -max_fanout > $reports/final_electrical.rpt
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set channel [open $reports/final_electrical.rpt]
puts "final: [regexp -all {VIOLATED} [read $channel]] slew, load and fanout violations"
close $channel
foreach file {final_wns final_whs final_tns final_area} {
    set channel [open $reports/$file.rpt]
    puts "final: [string trim [read $channel]]"
    close $channel
}
source flow/clock_report.tcl
report_clock_arrivals $reports/final_clocks.rpt
