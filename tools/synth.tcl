# Dauntless-DFT synthesis

set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, standard cells first for the time unit
foreach lib $::env(SYNTH_CELL_LIBS) {
    read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}

# Bar the kit's crowded cells, scan flops and the flop without a scan twin
# DFFHQx4 is the only flop with a Q pin, and no scan flop replaces it, so every register must map to DFFHQN.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}

# Keep registers as written for sign-off's register compare
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n presetn}

# Gate the clock of register groups that share an enable
# The inferred gates take the kit's ICG with its test enable tied low, which the layout joins to scan_en.
set_clock_gating -cells ICGx2_ASAP7_75t_R -min_bits 4

# Read the sources
set files {}
set list [open $::env(SYNTH_FILE_LIST)]
foreach line [split [read $list] "\n"] {
    if {[string trim $line] ne ""} {
        lappend files [string trim $line]
    }
}
close $list
read_rtl -top $::env(SYNTH_TOP) {*}$files

# Constrain with the functional mode
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# Build, and keep the stages and the clock gating hints for the equivalence check
file delete -force $out/stages $out/hints
synthesize -stages $out/stages
write_hints $out/hints

# Write the netlist and reports
write_netlist $out/dauntless.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
report_checks -path_count 20 > $out/paths.txt
