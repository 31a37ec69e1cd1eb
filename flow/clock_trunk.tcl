# ---------------------------------------------------------------------------
# clock_trunk.tcl  Trunk of clk_core from its pad to matched zone taps
# ---------------------------------------------------------------------------

# The core is cut into zones by the floorplan: the north strip and the four
# lane stripes across, the west column and the three bank columns along.
# Every sink of a tree's root net goes to the tap buffer of its zone. The
# trunk runs from a root buffer at the source down a spine of stripe
# buffers, and each stripe buffer drives an H of two arm buffers and up to
# four taps. The tree builder then builds the trees below the taps, and the
# taps of each tree are padded to its latest one. clk_core gets such a
# trunk from its pad, and clk_sys from its test clock multiplexer.

set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster $trunk_buffer]

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc trunk_cell {name x y} {
    set inst [odb::dbInst_create $::block $::trunk_master $name]
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {int($x * $::dbu) - $width / 2}] [expr {int($y * $::dbu) - $height / 2}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    return $inst
}

proc trunk_drive {driver inst} {
    [$inst findITerm A] connect [[$driver findITerm X] getNet]
}

proc centre {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set count [llength $points]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# ===========================================================================
# Zones from the floorplan
# ===========================================================================

set core [$block getCoreArea]
set core_top [um [$core yMax]]

# Column edges are the banks' left edges; stripe k runs from the top of
# lane k+1's banks to the top of lane k's, so it holds lane k's channel.
set bank_left  [dict create]
set lane_top   [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_cell} {
        continue
    }
    regexp {u_lane(\d+)\W.*slice\D*(\d+)} [$inst getName] -> lane slice
    set box [$inst getBBox]
    dict set bank_left $slice [um [$box xMin]]
    dict set lane_top $lane [um [$box yMax]]
}
set column_edges [list [dict get $bank_left 0] [dict get $bank_left 1] [dict get $bank_left 2]]
set stripe_tops [list $core_top]
foreach lane [lsort -integer [dict keys $lane_top]] {
    lappend stripe_tops [dict get $lane_top $lane]
}

# Region 0 is the north strip, region k+1 lane k's stripe
proc zone_of {x y} {
    set region 0
    foreach top [lrange $::stripe_tops 1 end] {
        if {$y >= $top} {
            break
        }
        incr region
    }
    set column 0
    foreach edge $::column_edges {
        if {$x >= $edge} {
            incr column
        }
    }
    return [list $region $column]
}

# ===========================================================================
# Trunk of one tree
# ===========================================================================

# Clock gates are fed from their stripe buffer and padded like taps, since
# their registers see the edge a gate and a tree later than a tap's. The test
# clock multiplexers hang on the root of clk_core: their trees are clocked
# from their own pads in the functional modes, and in the test modes the
# earlier start keeps them near the clk_core registers.
proc build_trunk {tree root_net root_x root_y} {
    set zone_sinks [dict create]
    set region_gates [dict create]
    set root_sinks {}
    foreach iterm [$root_net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[string match *u_clk_*_mux* [[$iterm getInst] getName]]} {
            lappend root_sinks $iterm
            continue
        }
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {[string match sg13g2_slgcp* [$master getName]]} {
            dict lappend region_gates [lindex [zone_of [um $x] [um $y]] 0] [$iterm getInst]
            continue
        }
        dict lappend zone_sinks [zone_of [um $x] [um $y]] [list $iterm [um $x] [um $y]]
    }

    # Taps
    set taps {}
    set region_taps [dict create]
    foreach zone [lsort [dict keys $zone_sinks]] {
        lassign $zone region column
        set sinks [dict get $zone_sinks $zone]
        set points {}
        foreach sink $sinks {
            lappend points [lrange $sink 1 2]
        }
        lassign [centre $points] x y
        set tap [trunk_cell ${tree}_tap_r${region}_c${column} $x $y]
        set registers {}
        foreach sink $sinks {
            set master [[[lindex $sink 0] getInst] getMaster]
            if {[$master isSequential] && ![string match sg13g2_slgcp* [$master getName]]} {
                lappend registers [lindex $sink 0]
            }
        }
        dict set ::tap_registers $tap [lrange $registers 0 63]
        foreach sink $sinks {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect [[$tap findITerm X] getNet]
        }
        lappend taps $tap
        lappend ::tap_buffers $tap
        dict lappend region_taps $region [list $tap $column $x $y]
        puts [format "trunk %s tap region %d column %d: %5d sinks at %7.1f %7.1f" $tree $region $column [llength $sinks] $x $y]
    }

    # Each region's H: the west arm feeds columns 0 and 1, the east arm
    # columns 2 and 3, and the stripe buffer sits midway between the arms.
    set stripe_buffers {}
    foreach region [lsort -integer [dict keys $region_taps]] {
        set arms {}
        foreach side {west east} columns {{0 1} {2 3}} {
            set members {}
            set points {}
            foreach entry [dict get $region_taps $region] {
                if {[lindex $entry 1] in $columns} {
                    lappend members [lindex $entry 0]
                    lappend points [lrange $entry 2 3]
                }
            }
            if {[llength $members] == 0} {
                continue
            }
            lassign [centre $points] x y
            set arm [trunk_cell ${tree}_arm_r${region}_${side} $x $y]
            foreach member $members {
                trunk_drive $arm $member
            }
            lappend arms [list $arm $x $y]
        }
        set points {}
        foreach arm $arms {
            lappend points [lrange $arm 1 2]
        }
        lassign [centre $points] x y
        set stripe [trunk_cell ${tree}_stripe_r${region} $x $y]
        foreach arm $arms {
            trunk_drive $stripe [lindex $arm 0]
        }
        lappend stripe_buffers $stripe
        if {[dict exists $region_gates $region]} {
            foreach gate [dict get $region_gates $region] {
                set clock_pin [$gate findITerm CLK]
                $clock_pin disconnect
                $clock_pin connect [[$stripe findITerm X] getNet]
                set registers {}
                foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
                    if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
                        lappend registers $iterm
                    }
                }
                dict set ::tap_registers $gate [lrange $registers 0 63]
                lappend taps $gate
                puts [format "trunk %s gate %s in region %d: %d registers" $tree [$gate getName] $region [llength $registers]]
            }
        }
    }

    # Root at the source; it feeds the first two regions, and each stripe
    # buffer below feeds the next one down.
    set root [trunk_cell ${tree}_trunk_root $root_x $root_y]
    [$root findITerm A] connect $root_net
    foreach iterm $root_sinks {
        $iterm disconnect
        $iterm connect [[$root findITerm X] getNet]
    }
    trunk_drive $root [lindex $stripe_buffers 0]
    if {[llength $stripe_buffers] > 1} {
        trunk_drive $root [lindex $stripe_buffers 1]
    }
    for {set index 2} {$index < [llength $stripe_buffers]} {incr index} {
        trunk_drive [lindex $stripe_buffers [expr {$index - 1}]] [lindex $stripe_buffers $index]
    }
    return $taps
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    error "[$inst getName] drives no net"
}

# ===========================================================================
# clk_core from its pad, clk_sys from its multiplexer
# ===========================================================================

set tap_registers [dict create]
set tap_buffers {}

set root_pad [$block findInst $clock_root_pad]
set pad_box [$root_pad getBBox]
foreach iterm [[output_net $root_pad] getITerms] {
    if {[string match *u_clk_sys_mux* [[$iterm getInst] getName]]} {
        set sys_mux [$iterm getInst]
    }
}
set sys_net [output_net $sys_mux]
lassign [$sys_mux getLocation] sys_x sys_y

set core_taps [build_trunk clk_core [output_net $root_pad] \
    [um [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]] [expr {$core_top - 10.0}]]
set sys_taps [build_trunk clk_sys $sys_net [um $sys_x] [expr {[um $sys_y] - 10.0}]]
detailed_placement

# ===========================================================================
# Trees below the taps
# ===========================================================================

# Nets behind the clock gates and the TCK multiplexer are listed too, or the
# tree builder leaves them as they are.
set tree_nets {}
foreach tap $tap_buffers {
    lappend tree_nets [[[$tap findITerm X] getNet] getName]
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp* $master] || [string match *u_clk_tck_mux* [$inst getName]]} {
        lappend tree_nets [[output_net $inst] getName]
    }
}
puts "trunk: trees on [llength $tree_nets] nets"

# ===========================================================================
# Tap padding
# ===========================================================================

# After the trees are built, every tap whose registers see the edge earlier
# than the latest tap's gets delay cells ahead of it, one a round, until
# all taps lie within the tolerance.
proc register_arrival {iterm} {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    return [get_property [get_pins $name] arrival_max_rise]
}

proc tap_arrivals {taps} {
    set arrivals [dict create]
    foreach tap $taps {
        set values {}
        foreach iterm [dict get $::tap_registers $tap] {
            lappend values [register_arrival $iterm]
        }
        if {[llength $values] > 0} {
            set sorted [lsort -real $values]
            dict set arrivals $tap [lindex $sorted [expr {[llength $sorted] / 2}]]
        }
    }
    return $arrivals
}

proc pad_taps {taps} {
    set index 0
    for {set round 1} {$round <= $::tap_padding_rounds} {incr round} {
        estimate_parasitics -placement
        set arrivals [tap_arrivals $taps]
        set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
        set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
        puts [format "trunk padding round %d: taps %.3f to %.3f ns" $round $earliest $latest]
        set padded 0
        dict for {tap arrival} $arrivals {
            set deficit [expr {$latest - $arrival}]
            if {$deficit <= $::tap_tolerance} {
                continue
            }
            set cell {}
            foreach {master delay} $::tap_delay_cells {
                if {$deficit >= $delay} {
                    set cell $master
                    break
                }
            }
            if {$cell eq {}} {
                continue
            }
            set input [$tap findITerm A]
            if {$input eq "NULL"} {
                set input [$tap findITerm CLK]
            }
            set upstream [$input getNet]
            set delay_inst [odb::dbInst_create $::block [[ord::get_db] findMaster $cell] [$tap getName]_delay_[incr index]]
            set net [odb::dbNet_create $::block [$tap getName]_delay_${index}_net]
            $net setSigType CLOCK
            lassign [$tap getLocation] x y
            $delay_inst setLocation $x [expr {$y + [[$tap getMaster] getHeight]}]
            $delay_inst setPlacementStatus PLACED
            [$delay_inst findITerm A] connect $upstream
            [$delay_inst findITerm X] connect $net
            $input disconnect
            $input connect $net
            incr padded
        }
        detailed_placement
        if {$padded == 0} {
            break
        }
    }

    # The smallest delay cell leaves up to its own delay between taps, so the
    # size of each tap buffer trims what is left
    estimate_parasitics -placement
    set arrivals [tap_arrivals $taps]
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    foreach tap [dict keys $arrivals] {
        if {$latest - [dict get $arrivals $tap] <= $::tap_tolerance || [$tap findITerm A] eq "NULL"} {
            continue
        }
        set best [[$tap getMaster] getName]
        set best_error [expr {$latest - [dict get $arrivals $tap]}]
        foreach master $::tap_sizes {
            $tap swapMaster [[ord::get_db] findMaster $master]
            estimate_parasitics -placement
            set error [expr {abs($latest - [dict get [tap_arrivals [list $tap]] $tap])}]
            if {$error < $best_error} {
                set best $master
                set best_error $error
            }
        }
        $tap swapMaster [[ord::get_db] findMaster $best]
    }
    detailed_placement
    estimate_parasitics -placement
    set arrivals [tap_arrivals $taps]
    puts [format "trunk padding done: taps %.3f to %.3f ns" \
        [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]]]
}

# ===========================================================================
# Test-mode balance of clk_core against clk_sys
# ===========================================================================

# In the test modes the sys tree is clocked from the clk_core root through
# its multiplexer, and the core and sys registers exchange data. The sys
# registers are late there by the way to the multiplexer and by the
# multiplexer itself, so delay cells go in below the root, ahead of the
# core spine, until the sys registers lead the core registers by
# test_tree_lead. The lead protects the direct paths from core counters and
# Gray pointers into sys registers, which outnumber those the other way. The
# sys multiplexer stays on the root, and the functional clk_sys is not
# touched.
proc median_arrival {taps} {
    set values [lsort -real [dict values [tap_arrivals $taps]]]
    return [lindex $values [expr {[llength $values] / 2}]]
}

proc pin_of {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc balance_test_trees {core_taps sys_taps} {
    set root_net [[[$::block findInst clk_core_trunk_root] findITerm X] getNet]
    set core_input NULL
    set sys_input NULL
    foreach iterm [$::sys_mux getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq $root_net} {
            set core_input $iterm
        } elseif {[$iterm isInputSignal] && [regexp {^A\d$} [[$iterm getMTerm] getName]]} {
            set sys_input $iterm
        }
    }
    if {$core_input eq "NULL" || $sys_input eq "NULL"} {
        error "sys multiplexer inputs not found on the clock nets"
    }
    set spine_loads {}
    foreach iterm [$root_net getITerms] {
        if {[$iterm isInputSignal] && [string match clk_core_stripe_* [[$iterm getInst] getName]]} {
            lappend spine_loads $iterm
        }
    }
    lassign [[$::block findInst clk_core_trunk_root] getLocation] x y
    set spine_driver NULL
    for {set round 1} {$round <= $::tap_padding_rounds} {incr round} {
        estimate_parasitics -placement
        set core_input_arrival [get_property [pin_of $core_input] arrival_max_rise]
        set sys_input_arrival  [get_property [pin_of $sys_input] arrival_max_rise]
        set sys_late [expr {$core_input_arrival + [median_arrival $sys_taps] - $sys_input_arrival \
                            - [median_arrival $core_taps]}]
        puts [format "trunk test-mode balance round %d: sys registers %.3f ns after core" $round $sys_late]
        set cell {}
        foreach {master delay} $::tap_delay_cells {
            if {$sys_late + $::test_tree_lead >= $delay} {
                set cell $master
                break
            }
        }
        if {$cell eq {}} {
            break
        }
        # A buffer next to the root drives the spine, and the delay cells
        # go ahead of it, so that none of them drives a long wire.
        if {$spine_driver eq "NULL"} {
            set spine_driver [trunk_cell clk_core_spine [um $x] [um $y]]
            foreach iterm $spine_loads {
                $iterm disconnect
                $iterm connect [[$spine_driver findITerm X] getNet]
            }
            [$spine_driver findITerm A] connect $root_net
        }
        set input [$spine_driver findITerm A]
        set delay_inst [odb::dbInst_create $::block [[ord::get_db] findMaster $cell] clk_core_spine_delay_$round]
        set net [odb::dbNet_create $::block clk_core_spine_delay_${round}_net]
        $net setSigType CLOCK
        $delay_inst setLocation $x [expr {$y - $round * [[$delay_inst getMaster] getHeight]}]
        $delay_inst setPlacementStatus PLACED
        [$delay_inst findITerm A] connect [$input getNet]
        [$delay_inst findITerm X] connect $net
        $input disconnect
        $input connect $net
        detailed_placement
    }

    # The TAP's registers face the tester pins in the test modes, and
    # sign-off holds port registers near the mean arrival of clk_scan, so
    # the TCK multiplexer follows the core spine past the delay cells. It
    # gets a branch buffer of its own beside the spine buffer: hung on the
    # spine net, its 1.2 mm wire made the repair put a buffer ahead of the
    # lane 0 stripe, which then clocked every lane stripe 0.25 ns after the
    # north strip in run r12.
    if {$spine_driver ne "NULL"} {
        set branch NULL
        foreach iterm [$root_net getITerms] {
            if {[$iterm isInputSignal] && [string match *u_clk_tck_mux* [[$iterm getInst] getName]]} {
                if {$branch eq "NULL"} {
                    set branch [trunk_cell clk_core_tck_branch [expr {[um $x] + 10.0}] [um $y]]
                    [$branch findITerm A] connect [[$spine_driver findITerm A] getNet]
                }
                $iterm disconnect
                $iterm connect [[$branch findITerm X] getNet]
                puts "trunk test-mode balance: TCK multiplexer on its own branch behind the spine delay"
            }
        }
        if {$branch ne "NULL"} {
            detailed_placement
        }
    }
}
