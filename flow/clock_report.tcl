# Dauntless-DFT clock arrivals

# Returns the early and late arrival of a clock's rising edge at a clock pin, from the timer's own report.
proc clock_pin_arrival {pin clock corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return {}
    }
    return [list $early $late]
}

# Returns the clock pins of the SRAMs and the sensor that a clock reaches. Their Liberty has no register
# groups, so all_registers leaves them out.
proc macro_clock_pins {clock} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach name {clk CLK} {
            set pin [get_pins -quiet [$inst getName]/$name]
            if {[llength $pin] && [llength [clock_pin_arrival $pin $clock [[lindex [sta::scenes] 0] name]]]} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

# Write insertion delay and skew at the registers and at the macros' clock pins, for each clock and corner.
# Clock gates are no sinks and are left out. Skew here is the spread of the late arrivals over a group.
proc report_clock_arrivals {file} {
    set channel [open $file w]
    puts $channel [format "%-6s %-6s %-10s %7s %9s %9s %9s %9s" clock corner sinks count min_ps mean_ps max_ps spread_ps]
    set corners [lmap scene [sta::scenes] {$scene name}]
    foreach clock [lmap item [all_clocks] {get_name $item}] {
        set groups {registers {} macros {}}
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set cell [$pin instance]
            if {![get_property $cell is_macro] && ![string match ICG* [get_property $cell ref_name]]} {
                dict lappend groups registers $pin
            }
        }
        dict set groups macros [macro_clock_pins $clock]
        foreach corner $corners {
            dict for {group pins} $groups {
                set late {}
                foreach pin $pins {
                    set arrival [clock_pin_arrival $pin $clock $corner]
                    if {[llength $arrival]} {
                        lappend late [lindex $arrival 1]
                    }
                }
                if {![llength $late]} {
                    puts $channel [format "%-6s %-6s %-10s %7d" $clock $corner $group 0]
                    continue
                }
                set low [tcl::mathfunc::min {*}$late]
                set high [tcl::mathfunc::max {*}$late]
                set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
                puts $channel [format "%-6s %-6s %-10s %7d %9.1f %9.1f %9.1f %9.1f" $clock $corner $group \
                    [llength $late] $low $mean $high [expr {$high - $low}]]
            }
        }
    }
    close $channel
    set channel [open $file]
    puts [string trimright [read $channel]]
    close $channel
}
