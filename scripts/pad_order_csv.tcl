# ---------------------------------------------------------------------------
# pad_order_csv.tcl  Pad map of the final layout as a table
# ---------------------------------------------------------------------------

proc fail {message} {
    puts stderr "FAIL: $message"
    exit 1
}

set options [dict create]
foreach {flag value} $argv {
    dict set options [string trimleft $flag -] $value
}
foreach key {pad-order def bondpad-lef lib-slow lib-typ lib-fast} {
    if {![dict exists $options $key]} {
        fail "--$key is missing"
    }
    if {![file readable [dict get $options $key]]} {
        fail "cannot read [dict get $options $key]"
    }
}

source [dict get $options pad-order]

# ===========================================================================
# Kit views
# ===========================================================================

# Bond pad size, for its centre
set bondpad_size ""
set lef [open [dict get $options bondpad-lef] r]
while {[gets $lef line] >= 0} {
    if {[regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
        set bondpad_size [list $width $height]
        break
    }
}
close $lef
if {$bondpad_size eq ""} {
    fail "no SIZE in [dict get $options bondpad-lef]"
}

# Pad pin attributes of each I/O cell: direction, drive_current,
# max_capacitance and capacitance
proc read_pad_pins {path} {
    set pins [dict create]
    set depth 0
    set cell ""
    set pin ""
    set lib [open $path r]
    while {[gets $lib line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
            set cell $name
            set cell_depth $depth
        } elseif {$cell ne "" && [regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
            set pin $name
            set pin_depth $depth
        } elseif {$pin eq "pad" && [regexp {^\s*(direction|drive_current|max_capacitance|capacitance)\s*:\s*"?([^";]+)"?\s*;} $line -> key value]} {
            if {$depth == $pin_depth + 1} {
                dict set pins $cell $key [string trim $value]
            }
        }
        incr depth [regexp -all {\{} $line]
        incr depth -[regexp -all {\}} $line]
        if {$pin ne "" && $depth <= $pin_depth} {
            set pin ""
        }
        if {$cell ne "" && $depth <= $cell_depth} {
            set cell ""
        }
    }
    close $lib
    return $pins
}

foreach corner {slow typ fast} {
    set pad_pins($corner) [read_pad_pins [dict get $options lib-$corner]]
}

# ===========================================================================
# Final layout
# ===========================================================================

set dbu 1000.0
set components [dict create]
set ports {}
set section ""
set pin_name ""
set def [open [dict get $options def] r]
while {[gets $def line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS ([0-9]+)} $line -> units]} {
        set dbu [expr {double($units)}]
    } elseif {[regexp {^(COMPONENTS|PINS|NETS|SPECIALNETS)\s} $line -> name]} {
        set section $name
    } elseif {[regexp {^END (COMPONENTS|PINS)} $line]} {
        set section ""
        if {[string match "END PINS*" $line]} {
            break
        }
    } elseif {$section eq "COMPONENTS"} {
        if {[string first u_pad_ $line] >= 0 && [regexp {^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s*\)\s+(\S+)} \
                $line -> name master x y orient]} {
            if {[string match *u_pad_* $name]} {
                dict set components $name [list $master $x $y $orient]
            }
        }
    } elseif {$section eq "PINS"} {
        if {[regexp {^\s*-\s+(\S+)\s.*DIRECTION\s+(\S+)} $line -> pin_name direction]} {
            set pin_direction($pin_name) $direction
        } elseif {[regexp {LAYER\s+\S+\s+\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s*\)\s+\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s*\)} \
                $line -> x1 y1 x2 y2]} {
            set shape [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
        } elseif {[regexp {(?:FIXED|PLACED)\s+\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s*\)\s+(\S+)} $line -> x y orient]} {
            if {$orient ne "N"} {
                fail "pin $pin_name has orientation $orient; only N is read"
            }
            lappend ports [list $pin_name [expr {$x + [lindex $shape 0]}] [expr {$y + [lindex $shape 1]}]]
        }
    }
}
close $def

# ===========================================================================
# Table
# ===========================================================================

# Supply pads are named by the pin on their bond pad, like signal pads
proc port_at {x y} {
    set found {}
    foreach port $::ports {
        lassign $port name port_x port_y
        if {abs($port_x - $x) < 1 && abs($port_y - $y) < 1} {
            lappend found $name
        }
    }
    return $found
}

proc number {value} {
    return [format %.3f $value]
}

set pad_count 0
set rows {}
foreach side {west south east north} {
    set position 0
    set previous ""
    foreach pad $pad_order($side) {
        incr position
        incr pad_count
        if {![dict exists $components $pad]} {
            fail "$pad of the pad order is not placed in the layout"
        }
        if {![dict exists $components IO_BOND_$pad]} {
            fail "$pad has no bond pad IO_BOND_$pad"
        }
        set master [lindex [dict get $components $pad] 0]
        lassign [dict get $components IO_BOND_$pad] bond_master bond_x bond_y
        set centre_x [expr {$bond_x + [lindex $bondpad_size 0] * $dbu / 2.0}]
        set centre_y [expr {$bond_y + [lindex $bondpad_size 1] * $dbu / 2.0}]

        # West and east run south to north, north and south west to east
        set along [expr {$side in {west east} ? $centre_y : $centre_x}]
        if {$previous ne "" && $along <= $previous} {
            fail "$pad is out of order on the $side side of the layout"
        }
        set previous $along

        set signals [port_at $centre_x $centre_y]
        if {[llength $signals] != 1} {
            fail "$pad has [llength $signals] pins on its bond pad ([join $signals])"
        }
        set signal [lindex $signals 0]

        if {[string match sg13g2_IOPad*Vdd $master] || [string match sg13g2_IOPad*Vss $master]} {
            set direction supply
        } else {
            if {![dict exists $pad_pins(slow) $master]} {
                fail "$master has no pad pin in [dict get $options lib-slow]"
            }
            set attributes [dict get $pad_pins(slow) $master]
            set direction [dict get $attributes direction]
            if {$direction ne [string tolower $pin_direction($signal)]} {
                fail "$pad is $direction in Liberty and $pin_direction($signal) in the layout"
            }
        }

        set drive ""
        set limits {"" "" ""}
        set pin_cap ""
        if {$direction eq "output"} {
            set drive [dict get $attributes drive_current]
            set limits {}
            foreach corner {slow typ fast} {
                lappend limits [number [dict get $pad_pins($corner) $master max_capacitance]]
            }
        } elseif {$direction eq "input"} {
            set pin_cap [number [dict get $attributes capacitance]]
        }

        lappend rows [join [list $side $position \
            [number [expr {$centre_x / $dbu}]] [number [expr {$centre_y / $dbu}]] \
            $pad $master $signal $direction $drive {*}$limits $pin_cap] ,]
    }
}

set placed [llength [lsearch -all -regexp [dict keys $components] {^u_pad_}]]
if {$placed != $pad_count} {
    fail "the layout has $placed pads and the pad order $pad_count"
}

puts "side,position,x_um,y_um,instance,cell,signal,direction,drive_ma,max_load_slow_pf,max_load_typ_pf,max_load_fast_pf,pin_cap_pf"
puts [join $rows \n]
