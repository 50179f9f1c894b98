# Dauntless-DFT routed repair

set ::clock_tree_built 1
source flow/common.tcl
load_stage 5_2_route
set reports $out/reports

# Time the routed wires
# The estimates before routing put the clock trees about 40% later than extraction does, so the last
# hold and setup misses are only known here.
set_routing_layers -signal $signal_layers -clock $clock_layers
time_extracted_wires $out/5_2_route.spef
report_worst_slack -max > $reports/eco_before_wns.rpt
report_worst_slack -min > $reports/eco_before_whs.rpt
report_tns -min > $reports/eco_before_ths.rpt
foreach file {eco_before_wns eco_before_whs eco_before_ths} {
    set channel [open $reports/$file.rpt]
    puts "eco: before, [string trim [read $channel]]"
    close $channel
}

# Repair slew and load, hold, then setup, and route the touched nets again
global_route -start_incremental
repair_design_with_test_inputs
repair_timing -hold -hold_margin $eco_hold_margin
repair_timing -setup -setup_margin $eco_setup_margin

# Buffer the ports that the repairs left bare
# A repair that rebuilds a cone of logic for timing can take in a port's buffer, and sign-off wants a
# buffer or an inverter alone on every port net. The clock ports keep their trees instead.
set bare_ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in {clk pclk}} {
        continue
    }
    set buffered 1
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
            set buffered 0
        }
    }
    if {!$buffered} {
        set name [string map {[ _ ] {}} [$bterm getName]]
        insert_buffer -buffer_cell $port_buffer -net $net -buffer_name ${name}_eco_buffer -net_name ${name}_eco_buffered
        incr bare_ports
    }
}
puts "eco: $bare_ports bare ports buffered"
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
check_placement -verbose
save_stage 5_3_eco

# Report on the new wires
time_extracted_wires $out/5_3_eco.spef
report_worst_slack -max > $reports/eco_wns.rpt
report_worst_slack -min > $reports/eco_whs.rpt
report_tns -min > $reports/eco_ths.rpt
foreach file {eco_wns eco_whs eco_ths} {
    set channel [open $reports/$file.rpt]
    puts "eco: after, [string trim [read $channel]]"
    close $channel
}
