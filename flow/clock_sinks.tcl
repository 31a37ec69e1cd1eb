# ---------------------------------------------------------------------------
# clock_sinks.tcl  Register clock pins below a clock net
# ---------------------------------------------------------------------------

proc clock_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[[$iterm getInst] getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match sg13g2_sdfrbp* $master] && $pin eq "CLK"} {
                lappend sinks $iterm
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $sinks
}

# The TAP's falling-edge registers take the clock's fall at their pin, so
# each register counts the earlier of its two arrivals, its active edge
proc sink_arrival {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [tcl::mathfunc::min [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
}
