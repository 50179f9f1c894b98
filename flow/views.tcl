# Dauntless-DFT hand-off views

source flow/common.tcl
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_OUT)
file mkdir $views

# Load one corner alone
# With both corners loaded, the fast model takes the slow corner's clock-to-output delays.
set kit_corner [dict get {slow SS fast FF} $corner]
set view [dict get {slow ss fast ff} $corner]
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $sram_masters {
    read_lef $platform_dir/lef/$master.lef
}
read_lef $views_dir/$sensor_master.lef
define_corners $corner
foreach vt $vts {
    set tag [expr {$vt eq "R" ? "RVT" : "${vt}VT"}]
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${tag}_${kit_corner}_nldm_$date.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${tag}_${kit_corner}_nldm_220123.lib
}
foreach master $sram_masters {
    read_liberty -corner $corner $lib_dir/$master.lib
}
read_liberty -corner $corner $views_dir/${sensor_master}_$view.lib
read_db $out/6_final.odb

# Read the functional constraints without the input driver
# A driving cell on the clock ports would add its delay to every arc of the model.
set source [open constraints/func.sdc]
set text [read $source]
close $source
set filtered [open $views/func_views_$corner.sdc w]
foreach line [split $text \n] {
    if {![string match "set_driving_cell *" $line]} {
        puts $filtered $line
    }
}
close $filtered
set ::clock_tree_built 1
read_sdc $views/func_views_$corner.sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $out/6_final.spef

# Write the timing model
write_timing_model -corner $corner -library_name dauntless_$corner $views/dauntless_$corner.lib

# Write the abstract once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/dauntless.lef
}
puts "views: wrote the $corner timing model"
