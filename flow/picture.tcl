# Dauntless-DFT layout picture

source flow/settings.tcl

# Read the abstracts and the layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $sram_masters {
    read_lef $platform_dir/lef/$master.lef
}
read_lef $views_dir/$sensor_master.lef
read_def $::env(PICTURE_DEF)

# Draw macros, pins and the placement density, without the supply grid
# Single cells are too small to draw at this size, so their density stands for them.
save_image -width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}] -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option [list "Heat Maps/Placement Density" true] [file normalize $::env(PICTURE)]
