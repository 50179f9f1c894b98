# Dauntless-DFT common layout steps

source flow/settings.tcl
set out $::env(FLOW_OUT)
set_thread_count $threads

proc load_libraries {} {
    global platform_dir lib_dir views_dir vts sram_masters sensor_master

    # Read the technology, cell and macro abstracts
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt $vts {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach master $sram_masters {
        read_lef $platform_dir/lef/$master.lef
    }
    read_lef $views_dir/$sensor_master.lef

    # Read the slow and fast corners
    define_corners slow fast
    foreach {corner kit_corner view} {slow SS ss fast FF ff} {
        foreach vt $vts {
            set tag [expr {$vt eq "R" ? "RVT" : "${vt}VT"}]
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${tag}_${kit_corner}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${tag}_${kit_corner}_nldm_220122.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${tag}_${kit_corner}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${tag}_${kit_corner}_nldm_220123.lib
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${tag}_${kit_corner}_nldm_211120.lib.gz
        }
        foreach master $sram_masters {
            read_liberty -corner $corner $lib_dir/$master.lib
        }
        read_liberty -corner $corner $views_dir/${sensor_master}_$view.lib
    }
}

# Names in the constraints that match nothing are collected here and fail the stage.
set ::unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ::flow_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [::flow_QUERY {*}$args]
        if {![llength $found] && [lsearch -exact $args -quiet] < 0} {
            lappend ::unmatched "QUERY [lindex $args end]"
        }
        return $found
    }]
}

proc read_constraints {} {
    global platform_dir

    # Read the functional mode and the kit's wire values
    read_sdc constraints/func.sdc
    source $platform_dir/setRC.tcl
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}
    if {[llength $::unmatched]} {
        error "constraints match nothing: [join $::unmatched {, }]"
    }
}

# Repairs slew and load with the test inputs free. Case analysis holds scan_en and scan_mode at 0 in the
# functional mode, which leaves their trees without slews, so the repair would pass them over.
proc repair_design_with_test_inputs {} {
    set test_inputs [get_ports {scan_en scan_mode}]
    unset_case_analysis $test_inputs
    repair_design -case_ports
    set_case_analysis 0 $test_inputs
}

proc load_stage {name} {
    global out
    load_libraries
    read_db $out/$name.odb
    read_constraints
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
        set_wire_rc -clock -layer M5
    }
}

# Extracts the routed wires and times them at both corners. Extraction alone leaves timing on estimates,
# so its parasitics come back through a SPEF, read once for each corner.
proc time_extracted_wires {file} {
    global platform_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $file
    foreach corner {slow fast} {
        read_spef -corner $corner $file
    }
}

proc save_stage {name} {
    global out
    write_db $out/$name.odb
    write_def $out/$name.def
    write_verilog $out/$name.v
}

proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins are unconnected, such as [lrange $open 0 4]"
    }
    check_power_grid -net VDD
    check_power_grid -net VSS
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macro $name is not fixed"
        }
        if {[$inst getOrient] ni {R0 MY}} {
            error "macro $name stands in [$inst getOrient], not R0 or MY"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                error "macros $name and $other overlap"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc check_timing_setup {} {
    # An unconstrained endpoint, an unclocked register or a loop stops the flow. Inputs without a delay are the
    # two asynchronous resets, which their own maximum delay bounds.
    with_output_to_variable report {
        check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks -multiple_clock
    }
    if {[string match *Warning* $report]} {
        puts $report
        error "the constraints leave paths untimed"
    }
}
