# Dauntless-DFT power grid

source flow/common.tcl
load_stage 1_floorplan
set block [ord::get_db_block]

# Join every supply pin to VDD and VSS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Run the core grid from the rails to the M9 pins
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias between M6 and M7, and between M8 and M9, keep this cut pitch to meet the deck's via spacing, which the
# default arrays break.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Strap the SRAMs' M4 supply pins on M5
# The straps start a little inside the pin edge so that the pins keep their access from the channel.
define_pdn_grid -name sram -macro -cells {fakeram.*} -voltage_domains CORE -halo 0.5
add_pdn_stripe -grid sram -layer M5 -width $sram_m5_width -pitch $sram_m5_pitch -offset $sram_m5_offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Join the sensor's M5 pins to the M6 straps above them
define_pdn_grid -name sensor -macro -cells [list $sensor_master] -voltage_domains CORE
add_pdn_connect -grid sensor -layers {M5 M6}

pdngen

# Check that every supply pin is joined and each net is in one piece
check_supplies
check_macros

save_stage 2_pdn
