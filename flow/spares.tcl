# ---------------------------------------------------------------------------
# spares.tcl  Spare cell clusters placed among each unit's registers
# ---------------------------------------------------------------------------

# Sourced by place.tcl after the chains are stitched, so no spare joins a
# chain. Each region's clusters go to the centres of its registers, found
# by k-means on their global placement; legalization then spreads each
# cluster over the free sites around its centre.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc spare_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        error "spare cell $name is not in the libraries"
    }
    return $master
}

# ===========================================================================
# Register positions by region
# ===========================================================================

set region_points [dict create]
foreach {region patterns clusters} $spare_regions {
    dict set region_points $region {}
}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    foreach {region patterns clusters} $spare_regions {
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set matched 1
                break
            }
        }
        if {$matched} {
            set box [$inst getBBox]
            dict lappend region_points $region [list \
                [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            break
        }
    }
}

# ===========================================================================
# Cluster centres
# ===========================================================================

# Deterministic k-means: the first centre is the register nearest the
# region's mean, each further one the register farthest from all centres
# so far, then Lloyd rounds. A centre ends on its nearest register, so
# that it never lies over an SRAM.
proc nearest {x y centres} {
    set best 0
    set best_distance Inf
    set index 0
    foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {double($x - $cx) * ($x - $cx) + double($y - $cy) * ($y - $cy)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $index
        }
        incr index
    }
    return [list $best $best_distance]
}

proc cluster_centres {points count} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        lassign $point x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set n [llength $points]
    set mean [list [expr {$sum_x / $n}] [expr {$sum_y / $n}]]
    set first [lindex $points [lindex [nearest_point $mean $points] 0]]
    set centres [list $first]
    while {[llength $centres] < $count} {
        set far_point ""
        set far_distance -1.0
        foreach point $points {
            lassign $point x y
            set distance [lindex [nearest $x $y $centres] 1]
            if {$distance > $far_distance} {
                set far_distance $distance
                set far_point $point
            }
        }
        lappend centres $far_point
    }

    for {set round 0} {$round < 25} {incr round} {
        set sums [lrepeat $count {0.0 0.0 0}]
        foreach point $points {
            lassign $point x y
            set index [lindex [nearest $x $y $centres] 0]
            lassign [lindex $sums $index] sx sy sn
            lset sums $index [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$sn + 1}]]
        }
        set moved {}
        set index 0
        foreach sum $sums {
            lassign $sum sx sy sn
            if {$sn > 0} {
                lappend moved [list [expr {$sx / $sn}] [expr {$sy / $sn}]]
            } else {
                lappend moved [lindex $centres $index]
            }
            incr index
        }
        set centres $moved
    }

    set snapped {}
    foreach centre $centres {
        lappend snapped [lindex $points [lindex [nearest_point $centre $points] 0]]
    }

    # Clusters are added on the farthest register until every register of
    # the region lies within reach of one. K-means alone leaves small groups,
    # such as a lane's BIST address registers, far from every cluster.
    set reach [expr {$::spare_reach * $::dbu}]
    while 1 {
        set far_point ""
        set far_distance -1
        foreach point $points {
            lassign $point x y
            set distance Inf
            foreach centre $snapped {
                lassign $centre cx cy
                set distance [expr {min($distance, abs($x - $cx) + abs($y - $cy))}]
            }
            if {$distance > $far_distance} {
                set far_distance $distance
                set far_point $point
            }
        }
        if {$far_distance <= $reach} {
            break
        }
        lappend snapped $far_point
    }
    return $snapped
}

proc nearest_point {centre points} {
    lassign $centre cx cy
    set best 0
    set best_distance Inf
    set index 0
    foreach point $points {
        lassign $point x y
        set distance [expr {double($x - $cx) * ($x - $cx) + double($y - $cy) * ($y - $cy)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $index
        }
        incr index
    }
    return [list $best $best_distance]
}

# ===========================================================================
# Clusters
# ===========================================================================

set spare_count 0
set cluster_index 0
foreach {region patterns clusters} $spare_regions {
    set points [dict get $region_points $region]
    if {[llength $points] < $clusters} {
        error "spare region $region has [llength $points] registers for $clusters clusters"
    }
    set number 0
    set centres [cluster_centres $points $clusters]
    foreach centre $centres {
        lassign $centre x y
        set prefix [format "spare_%s_%02d" $region $number]

        # Gates, and a scan flip-flop in every other cluster
        set cells {}
        foreach {master count} $spare_gates {
            for {set k 0} {$k < $count} {incr k} {
                lappend cells [list $master ${prefix}_[string map {sg13g2_ {}} $master]_$k]
            }
        }
        if {$cluster_index % $spare_flop_every == 0} {
            lappend cells [list $spare_flop ${prefix}_[string map {sg13g2_ {}} $spare_flop]_0]
        }

        # Every input is tied low, eight to a tie cell as Liberty's fanout
        # limit allows; a free tie-high cell serves a later fix.
        set inputs {}
        foreach cell $cells {
            lassign $cell master_name name
            set inst [odb::dbInst_create $block [spare_master $master_name] $name]
            $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
            $inst setPlacementStatus PLACED
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} {
                    continue
                }
                if {[$mterm getIoType] eq "INPUT"} {
                    lappend inputs $iterm
                }
            }
            incr spare_count
        }

        set tie_index 0
        for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_fanout} {
            set tie [odb::dbInst_create $block [spare_master sg13g2_tielo] ${prefix}_tielo_$tie_index]
            $tie setLocation $x $y
            $tie setPlacementStatus PLACED
            set net [odb::dbNet_create $block ${prefix}_tie_$tie_index]
            [$tie findITerm L_LO] connect $net
            foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]] {
                $iterm connect $net
            }
            incr tie_index
            incr spare_count
        }

        # Kept from optimization once tied; the flip-flop stays free, since
        # the tree builder stops on a dont-touch register.
        foreach cell $cells {
            lassign $cell master_name name
            if {$master_name ne $spare_flop} {
                [$block findInst $name] setDoNotTouch 1
            }
        }
        for {set index 0} {$index < $tie_index} {incr index} {
            [$block findInst ${prefix}_tielo_$index] setDoNotTouch 1
            [$block findNet ${prefix}_tie_$index] setDoNotTouch 1
        }
        set tie [odb::dbInst_create $block [spare_master sg13g2_tiehi] ${prefix}_tiehi_0]
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        $tie setDoNotTouch 1
        incr spare_count

        incr number
        incr cluster_index
    }
    puts [format "spare region %-16s %5d registers  %3d clusters" $region [llength $points] [llength $centres]]
}
global_connect
puts "spare cells: $spare_count in $cluster_index clusters"
