# Dauntless-DFT floorplan

source flow/common.tcl

proc by_name {insts} {
    lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $insts
}

proc put_macro {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

proc snap {value step} {
    expr {round($value / $step) * $step}
}

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return $names
}

proc height_of {inst} {
    expr {[[$inst getMaster] getHeight] / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

# Read the netlist
load_libraries
read_verilog $::env(NETLIST)
link_design dauntless
read_constraints
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Size the outline
set core_height [expr {floor(($die_height - 2 * $core_margin) / 2.16 + 1e-6) * 2.16}]
set core_width [expr {floor(($die_width - 2 * $core_margin) / 0.432 + 1e-6) * 0.432}]
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_ux + $core_margin}] [expr {$core_uy + $core_margin}]] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" [expr {$core_ux + $core_margin}] [expr {$core_uy + $core_margin}] $core_width $core_height]

# Sort the macros by role
# Each SRAM is told by its master and by the stage in its instance path, so the floorplan follows the
# netlist's hierarchy rather than a list of names.
set roles [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set stage 0
    regexp $stage_regex $name -> stage
    if {$master eq $sensor_master} {
        set role sensor
    } elseif {$master eq "fakeram_256x128" && [string match $ring_pattern $name]} {
        set role ring
    } elseif {$master eq "fakeram_256x128"} {
        set role delay$stage
    } elseif {$master eq "fakeram7_128x64"} {
        set role delay$stage
    } elseif {$master eq "fakeram_256x64"} {
        set role twiddle$stage
    } else {
        error "macro $name of $master has no place in the floorplan"
    }
    dict lappend roles $role $inst
}
foreach {role count} {ring 7 delay4 2 delay5 1 delay6 1 delay7 3 twiddle2 1 twiddle3 1 twiddle4 1 twiddle5 1 twiddle6 1 twiddle7 1 sensor 1} {
    set found [expr {[dict exists $roles $role] ? [llength [dict get $roles $role]] : 0}]
    if {$found != $count} {
        error "floorplan expects $count macros as $role, the netlist has $found"
    }
}

set sram_width [expr {[[[lindex [dict get $roles ring] 0] getMaster] getWidth] / double($dbu)}]

# Place the input ring and stage 5 in the west
# Two rows of four, flush with the south and north core edges. Columns run MY, channel, R0, MY, channel, R0,
# so every pin edge faces one of the two channels.
set west_x [list $core_lx]
foreach gap [list $west_channel $back_gap $west_channel] {
    lappend west_x [snap_up [expr {[lindex $west_x end] + $sram_width + $gap}] 0.054]
}
set west [concat [by_name [dict get $roles ring]] [dict get $roles delay5]]
set orients {MY R0 MY R0}
for {set i 0} {$i < 8} {incr i} {
    set column [expr {$i % 4}]
    set inst [lindex $west $i]
    set y [expr {$i < 4 ? $core_ly : $core_uy - [height_of $inst]}]
    put_macro $inst [lindex $west_x $column] $y [lindex $orients $column]
}
set west_end [expr {[lindex $west_x 3] + $sram_width}]

# Stand the twiddle tables and stage 4 in columns along the south of the middle
set middle_x [snap_up [expr {$west_end + $middle_gap}] 0.054]
for {set column 0} {$column < [llength $middle_columns]} {incr column} {
    set y $core_ly
    foreach role [lindex $middle_columns $column] {
        foreach inst [by_name [dict get $roles $role]] {
            put_macro $inst $middle_x $y [lindex $orients $column]
            set y [expr {$y + [height_of $inst] + $stack_gap}]
        }
    }
    set step [expr {$column % 2 == 0 ? $sram_width + $middle_channel : $sram_width + $back_gap}]
    set middle_x [snap_up [expr {$middle_x + $step}] 0.054]
}
set middle_end $middle_x

# Place stages 6 and 7 in the east, facing one channel
set east_r0 [snap [expr {$core_ux - $sram_width}] 0.054]
set east_my [snap [expr {$east_r0 - $east_channel - $sram_width}] 0.054]
set east [concat [dict get $roles delay6] [by_name [dict get $roles delay7]]]
foreach inst $east x [list $east_my $east_my $east_r0 $east_r0] north {0 1 0 1} orient {MY MY R0 R0} {
    put_macro $inst $x [expr {$north ? $core_uy - [height_of $inst] : $core_ly}] $orient
}
if {$east_my - $middle_end < 14.0} {
    error "only [format %.1f [expr {$east_my - $middle_end}]] um of rows between the middle columns and the east macros"
}

# Place the sensor in the datapath
# It stands in the middle of the datapath region, between the middle columns and the east macros and
# halfway from the top of the columns to the north core edge.
set middle_top $core_ly
foreach column $middle_columns {
    set height 0.0
    foreach role $column {
        foreach inst [dict get $roles $role] {
            set height [expr {$height + [height_of $inst] + $stack_gap}]
        }
    }
    set middle_top [expr {max($middle_top, $core_ly + $height)}]
}
set sensor [lindex [dict get $roles sensor] 0]
set sensor_width [expr {[[$sensor getMaster] getWidth] / double($dbu)}]
set sensor_height [height_of $sensor]
set sensor_x [snap [expr {($middle_end + $east_my - $sensor_width) / 2}] 0.432]
set sensor_y [snap [expr {($middle_top + $core_uy - $sensor_height) / 2}] 2.16]
put_macro $sensor $sensor_x $sensor_y R0

# Check the sensor's distances
set sensor_box [list $sensor_x $sensor_y [expr {$sensor_x + $sensor_width}] [expr {$sensor_y + $sensor_height}]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || $inst eq $sensor} {
        continue
    }
    set box [$inst getBBox]
    set dx [expr {max(0.0, max([$box xMin] / double($dbu) - [lindex $sensor_box 2], [lindex $sensor_box 0] - [$box xMax] / double($dbu)))}]
    set dy [expr {max(0.0, max([$box yMin] / double($dbu) - [lindex $sensor_box 3], [lindex $sensor_box 1] - [$box yMax] / double($dbu)))}]
    if {hypot($dx, $dy) < $sensor_keepout} {
        error "sensor lies [format %.1f [expr {hypot($dx, $dy)}]] um from [$inst getName]"
    }
}
set die_ux [expr {$core_ux + $core_margin}]
set die_uy [expr {$core_uy + $core_margin}]
set edge [expr {min([lindex $sensor_box 0], [lindex $sensor_box 1], $die_ux - [lindex $sensor_box 2], $die_uy - [lindex $sensor_box 3])}]
if {$edge < $sensor_keepout} {
    error "sensor lies [format %.1f $edge] um from the outline"
}

# Keep cells and low routing off the sensor
# The halo is given to the instance as well as a blockage, so that cut rows leave it free of taps and endcaps.
set halo_box [list [expr {$sensor_x - $sensor_halo}] [expr {$sensor_y - $sensor_halo}] \
    [expr {[lindex $sensor_box 2] + $sensor_halo}] [expr {[lindex $sensor_box 3] + $sensor_halo}]]
create_blockage -region $halo_box -inst [$sensor getName]
set halo [expr {round($sensor_halo * $dbu)}]
odb::dbBox_create $sensor $halo $halo $halo $halo
foreach layer $sensor_blocked_layers {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        {*}[lmap value $sensor_box {expr {round($value * $dbu)}}]
}

# Cut rows and place taps
cut_rows -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo -row_min_width 14.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set overlap [expr {[$box xMax] / double($dbu) > [lindex $halo_box 0] && [$box xMin] / double($dbu) < [lindex $halo_box 2] && [$box yMax] / double($dbu) > [lindex $halo_box 1] && [$box yMin] / double($dbu) < [lindex $halo_box 3]}]
    if {$overlap} {
        error "row [$row getName] reaches into the sensor halo"
    }
}
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

# Place the pins by edge
set_io_pin_constraint -pin_names [ports_matching $west_pins] -region left:*
set_io_pin_constraint -pin_names [ports_matching $east_pins] -region right:*
set_io_pin_constraint -pin_names [ports_matching $north_pins] -region top:*
set placed_by_edge [llength [concat [ports_matching $west_pins] [ports_matching $east_pins] [ports_matching $north_pins]]]
if {$placed_by_edge != [llength [ports_matching *]]} {
    error "[expr {[llength [ports_matching *]] - $placed_by_edge}] ports have no edge"
}
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -corner_avoidance 10 -min_distance 2 -min_distance_in_tracks

check_macros
check_timing_setup
save_stage 1_floorplan
