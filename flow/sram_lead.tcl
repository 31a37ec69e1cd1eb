# ---------------------------------------------------------------------------
# sram_lead.tcl  SRAM clock lead at the registers that use it
# ---------------------------------------------------------------------------

proc plain_name {name} {
    return [string map {\\ {}} $name]
}

proc iterm_arrival {iterm} {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    return [get_property [get_pins $name] arrival_max_rise]
}

proc sram_arrival {pins} {
    set values {}
    foreach iterm $pins {
        lappend values [iterm_arrival $iterm]
    }
    return [tcl::mathfunc::max {*}$values]
}

proc sram_clock_pins {macro} {
    set pins {}
    foreach name {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} {
        set iterm [$macro findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend pins $iterm
        }
    }
    return $pins
}

# Clock pins of the slice registers that use the lead: the read-data
# registers and every register whose paths end at the write port
proc lead_registers {macro} {
    set name [plain_name [$macro getName]]
    set slice [string range $name 0 [expr {[string last .u_sram $name] - 1}]]
    set pins {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[string first "$slice.read_data_q" [plain_name [get_full_name $pin]]] == 0} {
            lappend pins $pin
        }
    }
    set write_pins {}
    foreach iterm [$macro getITerms] {
        if {[regexp {^B_(DIN|BM|ADDR|MEN|WEN|REN)} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend write_pins [get_pins [$macro getName]/[[$iterm getMTerm] getName]]
        }
    }
    foreach pin [get_fanin -to $write_pins -flat -startpoints_only] {
        if {[string first "$slice." [plain_name [get_full_name $pin]]] == 0 && [get_property $pin is_register_clock]} {
            lappend pins $pin
        }
    }
    set pins [lsort -unique $pins]
    if {[llength $pins] < 33} {
        error "[$macro getName]: only [llength $pins] lead registers found"
    }
    return $pins
}

# Earliest and latest lead over the lead registers
proc lead_range {registers pins} {
    set sram [sram_arrival $pins]
    set values [lmap pin $registers {get_property $pin arrival_max_rise}]
    return [list [expr {[tcl::mathfunc::min {*}$values] - $sram}] [expr {[tcl::mathfunc::max {*}$values] - $sram}]]
}

proc lead_error {registers pins} {
    lassign [lead_range $registers $pins] early late
    return [expr {($early + $late) / 2.0 - $::sram_clock_lead}]
}

# Distance from the aimed lead, with any lead outside the inner window
# weighing four times as much
proc lead_cost {registers pins} {
    lassign [lead_range $registers $pins] early late
    set outside [tcl::mathfunc::max 0.0 [expr {$::sram_lead_low - $early}] [expr {$late - $::sram_lead_high}]]
    return [expr {4.0 * $outside + abs(($early + $late) / 2.0 - $::sram_clock_lead)}]
}

proc lead_inside {registers pins} {
    lassign [lead_range $registers $pins] early late
    return [expr {$early >= $::sram_lead_low && $late <= $::sram_lead_high}]
}

# A delay cell ahead of a branch buffer, placed next to it
proc add_branch_delay {buffer master} {
    set block [ord::get_db_block]
    set index 1
    while {[$block findInst [$buffer getName]_delay_$index] ne "NULL"} {
        incr index
    }
    set name [$buffer getName]_delay_$index
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    lassign [$buffer getLocation] x y
    $inst setLocation $x [expr {$y - $index * [[$buffer getMaster] getHeight]}]
    $inst setPlacementStatus PLACED
    set upstream [[$buffer findITerm A] getNet]
    [$inst findITerm A] connect $upstream
    [$inst findITerm X] connect $net
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    return [list $upstream $net]
}

proc remove_branch_delay {buffer} {
    set input [[$buffer findITerm A] getNet]
    set delay_inst [[$input getFirstOutput] getInst]
    set upstream [[$delay_inst findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $upstream
    odb::dbInst_destroy $delay_inst
    odb::dbNet_destroy $input
    return $upstream
}

proc own_delay_ahead {buffer} {
    set driver [[[$buffer findITerm A] getNet] getFirstOutput]
    return [expr {$driver ne "NULL" && [string match [$buffer getName]_delay_* [[$driver getInst] getName]]}]
}

# Trims each SRAM branch towards the aimed lead. Every size of the branch
# buffer is timed with no new delay cell and behind each delay cell of up
# to the error, and the best pair is kept. A clock that comes late loses
# the delay cell next to its buffer, or else takes its edge from one buffer
# further up the tree, since repair may have split the net it hung from.
# Returns the nets whose pins changed.
proc trim_sram_branches {estimate} {
    set block [ord::get_db_block]
    set changed {}
    set buffers {}
    foreach inst [$block getInsts] {
        if {[string match clk_sram_*_buf [$inst getName]]} {
            lappend buffers $inst
        }
    }
    foreach buffer $buffers {
        set net [[$buffer findITerm X] getNet]
        set macro {}
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq $::sram_cell} {
                set macro [$iterm getInst]
            }
        }
        if {$macro eq {}} {
            error "[$buffer getName] drives no SRAM"
        }
        set pins [sram_clock_pins $macro]
        set registers [lead_registers $macro]
        set before [lead_range $registers $pins]
        if {[lead_inside $registers $pins]} {
            continue
        }

        for {set round 0} {$round < 4} {incr round} {
            set error [lead_error $registers $pins]
            if {[lead_inside $registers $pins]} {
                break
            }

            # Late: lose a delay cell, or move up the tree, and try again
            if {$error < -$::tap_tolerance} {
                set input [[$buffer findITerm A] getNet]
                if {[own_delay_ahead $buffer]} {
                    lappend changed [remove_branch_delay $buffer]
                    eval $estimate
                    continue
                }
                set driver [$input getFirstOutput]
                if {$driver eq "NULL"} {
                    break
                }
                set driver_input [[$driver getInst] findITerm A]
                if {$driver_input eq "NULL" || [$driver_input getNet] eq "NULL"
                    || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
                    break
                }
                set upstream [$driver_input getNet]
                [$buffer findITerm A] disconnect
                [$buffer findITerm A] connect $upstream
                lappend changed $input $upstream
                eval $estimate
                continue
            }

            # Sizes alone, then each delay cell with every size
            set original [[$buffer getMaster] getName]
            set best [list {} $original [lead_cost $registers $pins]]
            set options [list {}]
            foreach {master delay} $::tap_delay_cells {
                if {$delay <= $error + 0.2} {
                    lappend options $master
                }
            }
            foreach option $options {
                set added {}
                if {$option ne {}} {
                    set added [add_branch_delay $buffer $option]
                }
                foreach size $::sram_branch_sizes {
                    $buffer swapMaster [[ord::get_db] findMaster $size]
                    eval $estimate
                    set trial [lead_cost $registers $pins]
                    if {$trial < [lindex $best 2] - 0.005} {
                        set best [list $option $size $trial]
                    }
                }
                if {$option ne {}} {
                    remove_branch_delay $buffer
                }
            }
            lassign $best option size
            $buffer swapMaster [[ord::get_db] findMaster $size]
            if {$option ne {}} {
                lappend changed {*}[add_branch_delay $buffer $option]
            }
            eval $estimate
            if {$option eq {} && $size eq $original} {
                break
            }
        }
        lappend changed [[$buffer findITerm A] getNet] $net
        lassign $before early late
        lassign [lead_range $registers $pins] new_early new_late
        puts [format "%s: %s, lead %.3f to %.3f ns, before %.3f to %.3f ns" [$macro getName] \
            [[$buffer getMaster] getName] $new_early $new_late $early $late]
    }
    return [lsort -unique $changed]
}
