# Dauntless-DFT placement

source flow/common.tcl

proc drop_if_unread {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    if {[llength [$net getBTerms]]} {
        return
    }
    foreach iterm [$net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
}

proc buffer_port {bterm} {
    # Puts a buffer beside a scan port, which buffer_ports passed over while the port was tied or unread.
    global scan_buffer
    set block [ord::get_db_block]
    set name [string map {[ _ ] {}} [$bterm getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_buffer] ${name}_port_buffer]
    set inside [odb::dbNet_create $block ${name}_inside]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set outside [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $outside
    } else {
        $bterm disconnect
        $bterm connect $inside
        drop_if_unread $outside
    }
    [$buffer findITerm Y] connect $inside
    return $buffer
}

load_stage 2_pdn
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Swap every flop for its scan twin
# ASAP7's SDFH has the D, CLK and QN pins of DFFHQN, so each flop is remade under its own name with the same
# wiring, and its scan enable joins scan_en.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach {plain scan} $scan_flops {
        if {![regexp "^${plain}_(ASAP7_75t_.*)\$" $master -> suffix]} {
            continue
        }
        set name [$inst getName]
        set wiring {}
        foreach pin {D CLK QN} {
            lappend wiring $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster ${scan}_$suffix] $name]
        foreach {pin net} $wiring {
            if {$net ne "NULL"} {
                [$inst findITerm $pin] connect $net
            }
        }
        [$inst findITerm SE] connect $scan_enable
        incr swapped
    }
}
puts "place: $swapped flops swapped for scan flops"

# Open every clock gate in shift
# Synthesis ties the test enable of the gates that it infers low, so each gate's SE joins scan_en here.
set released {}
set joined 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set enable [$inst findITerm SE]
    set net [$enable getNet]
    if {$net eq $scan_enable} {
        continue
    }
    if {$net ne "NULL"} {
        $enable disconnect
        lappend released $net
    }
    $enable connect $scan_enable
    incr joined
}
foreach net [lsort -unique $released] {
    drop_if_unread $net
}
puts "place: $joined clock gates joined to scan_en"

# Buffer the ports
# Repairs keep the port buffers, which sign-off asks for at every port. The test controls sit under case
# analysis, which buffer_ports passes over, so they get their buffers here.
set_opt_config -keep_port_buffers 1
buffer_ports
foreach port {scan_en scan_mode} {
    insert_buffer -buffer_cell $scan_buffer -net [[$block findBTerm $port] getNet] -buffer_name ${port}_buffer -net_name ${port}_buffered
}
global_connect

# Place for timing
set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -density $place_density

# Stitch the chains by place
# Each clock has chains of its own, so no chain needs a lockup latch. Flops are taken in a serpentine over
# bands of the core and cut into chains of equal length. A chain may not end on the first stage of a
# synchronizer, so such a flop is moved one place up its chain.
foreach {clock chains} $scan_chains {
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {[$inst findITerm SI] eq "NULL"} {
            continue
        }
        set box [$inst getBBox]
        set band [expr {int(([$box yMin] / double($dbu)) / $scan_band)}]
        set x [expr {[$box xMin] / double($dbu)}]
        lappend flops [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    set flops [lsort -real -index 1 $flops]
    set flops [lmap item [lsort -integer -index 0 $flops] {lindex $item 2}]
    set length [expr {int(ceil([llength $flops] / double([llength $chains])))}]
    foreach chain $chains {
        set members [lrange $flops 0 [expr {$length - 1}]]
        set flops [lrange $flops $length end]
        if {[string match $synchronizer_first [[lindex $members end] getName]]} {
            set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
        }
        set previous [[[buffer_port [$block findBTerm scan_in\[$chain\]]] findITerm Y] getNet]
        foreach inst $members {
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create $block [$inst getName]_scan]
            }
            set previous [$output getNet]
        }
        [[buffer_port [$block findBTerm scan_out\[$chain\]]] findITerm A] connect $previous
        puts "place: chain $chain on $clock holds [llength $members] flops"
    }
}
global_connect

# Repair slew, load and setup
estimate_parasitics -placement
repair_design_with_test_inputs
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# Repair again on the legal placement
# Legalization moves cells after the first repair, which left 17 endpoints up to 76 ps short; a second pass
# on the legal placement closes them with sizing and threshold swaps alone.
estimate_parasitics -placement
repair_timing -setup -setup_margin $legal_setup_margin
detailed_placement
check_placement -verbose

# Report the placed design
set reports $out/reports
file mkdir $reports
estimate_parasitics -placement
report_worst_slack -max > $reports/place_wns.rpt
report_tns -max > $reports/place_tns.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $reports/place_setup.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $reports/place_electrical.rpt
report_design_area > $reports/place_area.rpt
foreach file {place_wns place_tns place_area} {
    set channel [open $reports/$file.rpt]
    puts "place: [string trim [read $channel]]"
    close $channel
}

check_macros
check_supplies
check_timing_setup
save_stage 3_place
