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

# The SRAM clock pins must see the edge about 0.8 ns ahead of the lane
# registers. They are taken off the clock net before the tree is built, and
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

proc pin_arrival {iterm} {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    return [get_property [get_pins $name] arrival_max_rise]
}

proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Each SRAM gets a branch buffer below its clock pins. A lane's three
# buffers hang from one net of the register tree, chosen by walking up the
# tree from a slice register until the SRAM clock leads the median slice
# register by the planned lead, measured after each step.
set branch_master [[ord::get_db] findMaster $sram_branch_buffer]
set dbu [$block getDbUnitsPerMicron]

foreach lane [lsort -integer [dict keys $sram_pins]] {
    set registers {}
    foreach inst [$block getInsts] {
        if {![regexp "u_lane${lane}\\W.*u_slice\\W" [$inst getName]] || ![[$inst getMaster] isSequential]
            || [[$inst getMaster] getName] eq $sram_cell} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isClocked]} {
                lappend registers $iterm
            }
        }
    }
    if {[llength $registers] == 0} {
        error "lane $lane: no slice registers found"
    }

    # Tree nets from the register up to the root
    set candidates {}
    set iterm [lindex $registers 0]
    while {1} {
        set net [$iterm getNet]
        lappend candidates $net
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set iterm [[$driver getInst] findITerm A]
    }

    # One buffer for each SRAM, below the middle of its bottom edge
    set buffers {}
    set macros {}
    foreach pair [dict get $sram_pins $lane] {
        lassign $pair pin net_name
        set macro [$pin getInst]
        if {[lsearch -exact $macros $macro] < 0} {
            lappend macros $macro
            set box [$macro getBBox]
            set name clk_sram_[string map {. _ \\ {} [ _ ] _} [$macro getName]]
            set buffer [odb::dbInst_create $block $branch_master ${name}_buf]
            set net [odb::dbNet_create $block ${name}]
            $net setSigType CLOCK
            [$buffer findITerm X] connect $net
            $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMin] - int(12 * $dbu)}]
            $buffer setPlacementStatus PLACED
            lappend buffers $buffer
            dict set branch_of $macro $net
        }
        $pin connect [dict get $branch_of $macro]
    }

    proc lane_lead {lane registers} {
        estimate_parasitics -placement
        set arrivals {}
        foreach register $registers {
            lappend arrivals [pin_arrival $register]
        }
        set sram_arrivals {}
        foreach pair [dict get $::sram_pins $lane] {
            lappend sram_arrivals [pin_arrival [lindex $pair 0]]
        }
        return [expr {[median $arrivals] - [tcl::mathfunc::max {*}$sram_arrivals]}]
    }

    foreach net $candidates {
        foreach buffer $buffers {
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $net
        }
        set lead [lane_lead $lane $registers]
        if {$lead >= $sram_clock_lead} {
            break
        }
    }

    # A tap of the trunk can lead by far more than planned: delay cells
    # ahead of the lane's branch buffers take the excess back.
    for {set round 1} {$round <= $tap_padding_rounds} {incr round} {
        set excess [expr {$lead - $sram_clock_lead}]
        set cell {}
        foreach {master delay} $tap_delay_cells {
            if {$excess >= $delay + $tap_tolerance} {
                set cell $master
                break
            }
        }
        if {$cell eq {}} {
            break
        }
        foreach buffer $buffers {
            set name [$buffer getName]_delay_$round
            set delay_inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
            set delay_net [odb::dbNet_create $block ${name}_net]
            $delay_net setSigType CLOCK
            lassign [$buffer getLocation] x y
            $delay_inst setLocation $x [expr {$y - [[$buffer getMaster] getHeight]}]
            $delay_inst setPlacementStatus PLACED
            [$delay_inst findITerm A] connect [[$buffer findITerm A] getNet]
            [$delay_inst findITerm X] connect $delay_net
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $delay_net
        }
        detailed_placement
        set lead [lane_lead $lane $registers]
    }
    puts [format "lane %d: SRAM clock from %s, lead %.3f ns on the median slice register" $lane [$net getName] $lead]
}

global_connect
detailed_placement

# ===========================================================================
# Timing repair and legalization
# ===========================================================================

repair_clock_nets
detailed_placement
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin $HOLD_MARGIN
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
