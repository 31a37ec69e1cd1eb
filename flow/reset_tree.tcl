# ---------------------------------------------------------------------------
# reset_tree.tcl  Buffer tree of the core reset
# ---------------------------------------------------------------------------

# The core reset reaches every core register within one 8 ns cycle of its
# release. Repair buffers it for slew along its wires and then strings
# dozens of buffers on the paths to the far lanes, which took up to 9 ns.
# This builds the tree instead: the sinks are cut into groups of at most
# reset_tree_fanout by alternate median cuts across and along, each group
# gets a buffer at its centre, and the buffers are grouped the same way
# level by level up to the synchronizer's output.

proc reset_tree_sinks {net} {
    set sinks {}
    set buffers {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
                lappend buffers $inst
                lappend nets [[$inst findITerm X] getNet]
            } else {
                lappend sinks $iterm
            }
        }
    }
    return [list $sinks $buffers]
}

proc item_location {item} {
    if {[string match *dbITerm* $item]} {
        set box [[$item getInst] getBBox]
    } else {
        set box [$item getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Median cuts, across and along in turn, down to groups of at most size
proc cut_groups {items size axis} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set keyed {}
    foreach item $items {
        lappend keyed [list [lindex [item_location $item] $axis] $item]
    }
    set sorted [lsort -integer -index 0 $keyed]
    set parts [expr {int(ceil([llength $items] / double($size)))}]
    set half [expr {$size * int(ceil($parts / 2.0))}]
    set low [lmap pair [lrange $sorted 0 [expr {$half - 1}]] {lindex $pair 1}]
    set high [lmap pair [lrange $sorted $half end] {lindex $pair 1}]
    return [concat [cut_groups $low $size [expr {1 - $axis}]] [cut_groups $high $size [expr {1 - $axis}]]]
}

proc build_reset_tree {driver_name} {
    set block [ord::get_db_block]
    set driver [$block findInst $driver_name]
    if {$driver eq "NULL"} {
        error "reset tree: no $driver_name"
    }
    set root_net [[$driver findITerm X] getNet]

    # Repair's buffers go, so that every sink hangs on the root net
    lassign [reset_tree_sinks $root_net] sinks buffers
    foreach inst $buffers {
        set output [[$inst findITerm X] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $root_net
            }
        }
        [$inst findITerm A] disconnect
        [$inst findITerm X] disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }

    set level 0
    set items $sinks
    set created 0
    while {[llength $items] > $::reset_tree_fanout} {
        set master [[ord::get_db] findMaster [expr {$level == 0 ? $::reset_leaf_buffer : $::reset_tree_buffer}]]
        set next {}
        set index 0
        foreach group [cut_groups $items $::reset_tree_fanout 0] {
            set name reset_tree_l${level}_[incr index]
            set inst [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block ${name}_net]
            [$inst findITerm X] connect $net
            [$inst findITerm A] connect $root_net
            set sum_x 0
            set sum_y 0
            foreach item $group {
                lassign [item_location $item] x y
                incr sum_x $x
                incr sum_y $y
                set pin [expr {[string match *dbITerm* $item] ? $item : [$item findITerm A]}]
                $pin disconnect
                $pin connect $net
            }
            $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $inst setPlacementStatus PLACED
            lappend next $inst
            incr created
        }
        set items $next
        incr level
    }

    # One strong buffer next to the synchronizer drives the top level
    if {[llength $items] > 1} {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::reset_root_buffer] reset_tree_root]
        set net [odb::dbNet_create $block reset_tree_root_net]
        [$inst findITerm X] connect $net
        [$inst findITerm A] connect $root_net
        foreach item $items {
            [$item findITerm A] disconnect
            [$item findITerm A] connect $net
        }
        lassign [item_location $driver] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr created
        incr level
    }
    puts [format "reset tree %s: %d sinks, %d repair buffers removed, %d buffers in %d levels" \
        $driver_name [llength $sinks] [llength $buffers] $created $level]
}
