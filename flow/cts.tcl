# ---------------------------------------------------------------------------
# cts.tcl  Clock tree with leading SRAM clocks
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $THREADS
load_stage 3_place

set_dont_use $dont_use_cells
set_routing_layers -signal $SIGNAL_LAYERS -clock $CLOCK_LAYERS
set block [ord::get_db_block]

# ===========================================================================
# SRAM clock pins leave the register tree
# ===========================================================================

# The SRAM clock pins must see the edge ahead of the registers of their
# slice by sram_clock_lead (1.00 ns). They are taken off the clock net before the tree is built, and
# each lane's six pins are fed afterwards by a branch buffer from the root.
set sram_pins [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_cell} {
        continue
    }
    regexp {u_lane(\d+)\W} [$inst getName] -> lane
    foreach pin {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} {
        set iterm [$inst findITerm $pin]
        set net   [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        dict lappend sram_pins $lane [list $iterm [$net getName]]
        $iterm disconnect
    }
}

# ===========================================================================
# Register tree
# ===========================================================================

source [file join [file dirname [info script]] clock_trunk.tcl]

clock_tree_synthesis \
    -clk_nets                     $tree_nets \
    -buf_list                     $cts_buffers \
    -root_buf                     $cts_root_buffer \
    -sink_clustering_size         $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter

pad_taps $core_taps
pad_taps $sys_taps
balance_test_trees $core_taps $sys_taps

# ===========================================================================
# SRAM branches
# ===========================================================================

source [file join $flow_dir sram_lead.tcl]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Each SRAM gets a branch buffer below its clock pins, aimed at the slice
# registers that use the lead: the read-data registers, which capture
# A_DOUT, and the registers whose paths end at the write port. The branch
# hangs from the tree net above a read-data register where the SRAM clock
# first comes early enough, delay cells take back what is too early, and
# the size of the branch buffer trims the rest.
set dbu [$block getDbUnitsPerMicron]

set branch_master [[ord::get_db] findMaster $sram_branch_buffer]
set macros [dict create]
foreach lane [lsort -integer [dict keys $sram_pins]] {
    foreach pair [dict get $sram_pins $lane] {
        lassign $pair pin net_name
        dict lappend macros [$pin getInst] $pin
    }
}

foreach macro [dict keys $macros] {
    set pins [dict get $macros $macro]
    estimate_parasitics -placement
    set registers [lead_registers $macro]
    set values [lmap pin $registers {get_property $pin arrival_max_rise}]
    set early [tcl::mathfunc::min {*}$values]
    set late [tcl::mathfunc::max {*}$values]
    set target [expr {($early + $late) / 2.0 - $sram_clock_lead}]

    set box [$macro getBBox]
    set name clk_sram_[string map {. _ \\ {} [ _ ] _} [$macro getName]]
    set buffer [odb::dbInst_create $block $branch_master ${name}_buf]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMin] - int(12 * $dbu)}]
    $buffer setPlacementStatus PLACED
    foreach pin $pins {
        $pin connect $net
    }

    # Tree nets from a read-data register up to the root
    set register_name [plain_name [get_full_name [get_property [lindex $registers 0] instance]]]
    set register_inst [$block findInst $register_name]
    if {$register_inst eq "NULL"} {
        set register_inst [$block findInst [string map {[ \\[ ] \\]} $register_name]]
    }
    if {$register_inst eq "NULL"} {
        error "no instance $register_name"
    }
    set iterm [$register_inst findITerm CLK]
    set candidates {}
    while {1} {
        set tree_net [$iterm getNet]
        lappend candidates $tree_net
        set driver [$tree_net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set iterm [[$driver getInst] findITerm A]
    }
    foreach tree_net $candidates {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $tree_net
        estimate_parasitics -placement
        set arrival [sram_arrival $pins]
        if {$arrival <= $target + $tap_tolerance} {
            break
        }
    }

    # Delay cells ahead of the branch buffer take back the excess
    for {set round 1} {$round <= $tap_padding_rounds} {incr round} {
        set excess [expr {$target - $arrival}]
        set cell {}
        foreach {master delay} $tap_delay_cells {
            if {$excess >= $delay - $tap_tolerance} {
                set cell $master
                break
            }
        }
        if {$cell eq {}} {
            break
        }
        set delay_name [$buffer getName]_delay_$round
        set delay_inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $delay_name]
        set delay_net [odb::dbNet_create $block ${delay_name}_net]
        $delay_net setSigType CLOCK
        lassign [$buffer getLocation] x y
        $delay_inst setLocation $x [expr {$y - $round * [[$buffer getMaster] getHeight]}]
        $delay_inst setPlacementStatus PLACED
        [$delay_inst findITerm A] connect [[$buffer findITerm A] getNet]
        [$delay_inst findITerm X] connect $delay_net
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $delay_net
        estimate_parasitics -placement
        set arrival [sram_arrival $pins]
    }

    # The branch buffer's size trims what is left
    set best_master [[$buffer getMaster] getName]
    set best_error [expr {abs($arrival - $target)}]
    foreach master $sram_branch_sizes {
        $buffer swapMaster [[ord::get_db] findMaster $master]
        estimate_parasitics -placement
        set error [expr {abs([sram_arrival $pins] - $target)}]
        if {$error < $best_error} {
            set best_master $master
            set best_error $error
        }
    }
    $buffer swapMaster [[ord::get_db] findMaster $best_master]
    estimate_parasitics -placement
    set arrival [sram_arrival $pins]
    puts [format "%s: SRAM clock from %s through %s, lead registers %d, lead %.3f to %.3f ns" \
        [$macro getName] [$tree_net getName] $best_master [llength $registers] \
        [expr {$early - $arrival}] [expr {$late - $arrival}]]
}
detailed_placement

global_connect
detailed_placement

# ===========================================================================
# Timing repair and legalization
# ===========================================================================

# The trunk's stripes, arms, spine and root were padded to their taps'
# arrivals above, and SRAM branches may hang from them. A long-wire buffer
# on one of them afterwards makes every tap below it late (0.7 ns for the
# row 4 taps, when a row 3 stripe carried two SRAM branches), so the
# repair leaves them alone and buffers only the nets below the taps.
set trunk_nets {}
foreach net [$block getNets] {
    if {[regexp {^clk_(core|sys)_(trunk_root|spine|stripe_r\d+|arm_r\d+_\w+|tck_branch)(_delay_\d+)?_net$} [$net getName]]} {
        lappend trunk_nets [$net getName]
    }
}
if {[llength $trunk_nets] == 0} {
    error "cts.tcl: no trunk nets found"
}
set_dont_touch [get_nets $trunk_nets]
set trunk_loads [dict create]
foreach name $trunk_nets {
    dict set trunk_loads $name [llength [[$block findNet $name] getITerms]]
}
repair_clock_nets
foreach name $trunk_nets {
    if {[llength [[$block findNet $name] getITerms]] != [dict get $trunk_loads $name]} {
        error "cts.tcl: the long-wire repair changed trunk net $name"
    }
}
unset_dont_touch [get_nets $trunk_nets]
detailed_placement
estimate_parasitics -placement
repair_timing -setup -hold -setup_margin $SETUP_MARGIN -hold_margin $HOLD_MARGIN
detailed_placement

# Repair moves the branches' arrivals, so each is trimmed again
estimate_parasitics -placement
trim_sram_branches {estimate_parasitics -placement}
detailed_placement
check_placement -verbose

# ===========================================================================
# Reports and save
# ===========================================================================

report_clock_latency
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage 4_cts
