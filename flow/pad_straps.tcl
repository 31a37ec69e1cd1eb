# ---------------------------------------------------------------------------
# pad_straps.tcl  Core ring joins to north and south supply pads
# ---------------------------------------------------------------------------
# pdngen joins the core ring to the pads only along the west and east sides,
# where a pad pin lies on TopMetal2 across the TopMetal1 ring. On the north
# and south sides the ring runs on TopMetal2 and the pads' TopMetal1 buses
# lie VSS nearest the core and VDD behind it, so no join was drawn there and
# those supply pads fed the core only along the pad-ring bus. This step
# draws the joins of each north and south core supply pad by query.
#
# A pad is joined on TopMetal1 where its net's TopMetal1 bus is the nearest
# to the core. Otherwise it is joined on its own TopMetal2 pin, with a
# TopMetal1 run under the outer ring and a TopMetal2 leg across the gap.

set pad_strap_width    10.0
set pad_strap_space     6.0
set pad_strap_margin    4.0
set pad_strap_clear     2.0

set pad_supply_pins {sg13g2_IOPadVdd vdd sg13g2_IOPadVss vss}

# ===========================================================================
# Queries
# ===========================================================================

proc pad_dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Distance interval outward from the core edge of a side
proc pad_outward {side core box} {
    if {$side eq "north"} {
        return [list [expr {[$box yMin] - [$core yMax]}] [expr {[$box yMax] - [$core yMax]}]]
    }
    return [list [expr {[$core yMin] - [$box yMax]}] [expr {[$core yMin] - [$box yMin]}]]
}

proc pad_y_of {side core low high} {
    if {$side eq "north"} {
        return [list [expr {[$core yMax] + $low}] [expr {[$core yMax] + $high}]]
    }
    return [list [expr {[$core yMin] - $high}] [expr {[$core yMin] - $low}]]
}

# The horizontal TopMetal2 ring segment of a net on one side
proc pad_ring_box {net side core} {
    set best ""
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ne "RING"} {
                continue
            }
            if {[[$box getTechLayer] getName] ne "TopMetal2"} {
                continue
            }
            set beyond [expr {$side eq "north" ? [$box yMin] >= [$core yMax] : [$box yMax] <= [$core yMin]}]
            if {$beyond && ($best eq "" || [$box getDX] > [$best getDX])} {
                set best $box
            }
        }
    }
    if {$best eq ""} {
        error "pad_straps: no TopMetal2 ring of [$net getName] on the $side side"
    }
    return $best
}

# Pin shapes of a pad on one layer, in chip coordinates
proc pad_pin_shapes {inst pin layer} {
    set transform [$inst getTransform]
    set shapes {}
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getName] ne $pin} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne $layer} {
                    continue
                }
                set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                $transform apply $rect
                lappend shapes $rect
            }
        }
    }
    return $shapes
}

# The pin shape nearest the core on one layer, as an outward interval
proc pad_nearest {inst pin layer side core} {
    set best ""
    foreach rect [pad_pin_shapes $inst $pin $layer] {
        set span [pad_outward $side $core $rect]
        if {$best eq "" || [lindex $span 0] < [lindex [lindex $best 1] 0]} {
            set best [list $rect $span]
        }
    }
    return $best
}

# x intervals on a layer held by supply wires and vias within a y range,
# the joined net's own ring aside. A strap over a grid via of its own net
# would put a second cut array beside it.
proc pad_box_layers {box} {
    if {![$box isVia]} {
        return [list [[$box getTechLayer] getName]]
    }
    set via [$box getBlockVia]
    if {$via eq "NULL" || $via eq ""} {
        set via [$box getTechVia]
    }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

proc pad_blocked {block layer net y_low y_high} {
    set clear [pad_dbu $::pad_strap_clear]
    set blocked {}
    foreach other [$block getNets] {
        if {![$other isSpecial]} {
            continue
        }
        foreach swire [$other getSWires] {
            foreach box [$swire getWires] {
                if {$other eq $net && ![$box isVia] && [$box getWireShapeType] eq "RING"} {
                    continue
                }
                if {[lsearch -exact [pad_box_layers $box] $layer] < 0} {
                    continue
                }
                if {[$box yMax] + $clear <= $y_low || [$box yMin] - $clear >= $y_high} {
                    continue
                }
                lappend blocked [list [expr {[$box xMin] - $clear}] [expr {[$box xMax] + $clear}]]
            }
        }
    }
    return $blocked
}

# Strap x positions across a span, stepping over blocked intervals
proc pad_strap_columns {span_low span_high blocked} {
    set width [pad_dbu $::pad_strap_width]
    set space [pad_dbu $::pad_strap_space]
    set columns {}
    set x $span_low
    while {$x + $width <= $span_high} {
        set moved 0
        foreach interval $blocked {
            lassign $interval low high
            if {$x < $high && $x + $width > $low} {
                set x $high
                set moved 1
            }
        }
        if {$moved} {
            continue
        }
        lappend columns $x
        set x [expr {$x + $width + $space}]
    }
    return $columns
}

proc pad_square_via {block width} {
    foreach via [$block getVias] {
        if {[[$via getBottomLayer] getName] ne "TopMetal1" || [[$via getTopLayer] getName] ne "TopMetal2"} {
            continue
        }
        set box [$via getBBox]
        if {[$box getDX] == $width && [$box getDY] == $width} {
            return $via
        }
    }
    error "pad_straps: no TopMetal1 to TopMetal2 via of [expr {$width / 1000.0}] um square in the grid"
}

# ===========================================================================
# Joins
# ===========================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set core  [$block getCoreArea]

set strap_dbu [pad_dbu $pad_strap_width]
set clear_dbu [pad_dbu $pad_strap_clear]
set via       [pad_square_via $block $strap_dbu]
set join_count 0

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $pad_supply_pins $master]} {
        continue
    }
    set pin  [dict get $pad_supply_pins $master]
    set other_pin [expr {$pin eq "vdd" ? "vss" : "vdd"}]
    set net  [[$inst findITerm $pin] getNet]
    set pad  [$inst getBBox]
    if {[$pad yMin] >= [$core yMax]} {
        set side north
    } elseif {[$pad yMax] <= [$core yMin]} {
        set side south
    } else {
        continue
    }

    set own_ring   [pad_ring_box $net $side $core]
    set other_net  [[$inst findITerm $other_pin] getNet]
    set other_ring [pad_ring_box $other_net $side $core]
    lassign [pad_outward $side $core $own_ring]   own_low own_high
    lassign [pad_outward $side $core $other_ring] other_low other_high

    # Bus on TopMetal1 if nothing of the other net lies nearer the core
    set other_bus [pad_nearest $inst $other_pin TopMetal1 $side $core]
    set own_bus   [pad_nearest $inst $pin TopMetal1 $side $core]
    if {$own_bus ne "" && ($other_bus eq "" || [lindex [lindex $own_bus 1] 0] < [lindex [lindex $other_bus 1] 0])} {
        set target_layer TopMetal1
        set target $own_bus
    } else {
        set target_layer TopMetal2
        set target [pad_nearest $inst $pin TopMetal2 $side $core]
        if {$target eq ""} {
            error "pad_straps: [$inst getName] has no $pin pin on TopMetal1 or TopMetal2 facing the core"
        }
    }
    lassign $target target_rect target_span
    set target_high [lindex $target_span 1]

    # Runs and legs as outward intervals
    set outer_edge [expr {max($own_high, $other_high)}]
    if {$target_layer eq "TopMetal1"} {
        set runs [list TopMetal1 $own_low $target_high]
        set vias [list [expr {($own_low + $own_high) / 2}]]
    } elseif {$own_high >= $other_high} {
        set runs [list TopMetal2 $own_low $target_high]
        set vias {}
    } else {
        set leg_low  [expr {$outer_edge + $clear_dbu}]
        set leg_via  [expr {$leg_low + $strap_dbu / 2}]
        set runs [list TopMetal1 $own_low [expr {$leg_low + $strap_dbu}] TopMetal2 $leg_low $target_high]
        set vias [list [expr {($own_low + $own_high) / 2}] $leg_via]
    }

    # Columns clear of other nets on every layer used
    set span_low  [expr {max([$pad xMin], [$target_rect xMin]) + [pad_dbu $pad_strap_margin]}]
    set span_high [expr {min([$pad xMax], [$target_rect xMax]) - [pad_dbu $pad_strap_margin]}]
    set blocked {}
    foreach {layer low high} $runs {
        lassign [pad_y_of $side $core $low $high] y_low y_high
        lappend blocked {*}[pad_blocked $block $layer $net $y_low $y_high]
    }
    set columns [pad_strap_columns $span_low $span_high $blocked]
    if {[llength $columns] == 0} {
        error "pad_straps: no free column over [$inst getName]"
    }

    set swire [odb::dbSWire_create $net ROUTED]
    foreach x $columns {
        foreach {layer low high} $runs {
            lassign [pad_y_of $side $core $low $high] y_low y_high
            odb::dbSBox_create $swire [$tech findLayer $layer] $x $y_low [expr {$x + $strap_dbu}] $y_high STRIPE
        }
        foreach distance $vias {
            lassign [pad_y_of $side $core $distance $distance] y_via
            odb::dbSBox_create $swire $via [expr {$x + $strap_dbu / 2}] $y_via STRIPE
        }
        incr join_count
    }
    puts "pad_straps: [$inst getName] [$net getName] $side on $target_layer, [llength $columns] straps"
}

puts "pad_straps: $join_count straps to north and south supply pads"
