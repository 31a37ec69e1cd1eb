# ---------------------------------------------------------------------------
# floorplan.tcl  Die, pad ring, rows and SRAM placement
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_dir pad_order.tcl]
set_thread_count $THREADS

proc snap {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}

# ===========================================================================
# Design
# ===========================================================================

foreach lef $lef_files {
    read_lef $lef
}
read_libraries
read_verilog $NETLIST
link_design $DESIGN
foreach sdc_file $SDC_FILES {
    read_sdc $sdc_file
}
set_dont_use $dont_use_cells

# Constants of the netlist get tie cells
insert_tiecells sg13g2_tielo/L_LO -prefix tie_lo_
insert_tiecells sg13g2_tiehi/L_HI -prefix tie_hi_

# Scan flip-flops before placement, so that it sees their size
source [file join $flow_dir scan_swap.tcl]

# Read data runs straight from A_DOUT into the slice's register, so no
# repair or hold stage may put a cell on those nets
set adout_nets 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $sram_cell} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 1
            incr adout_nets
        }
    }
}
puts "dont-touch on $adout_nets A_DOUT nets"

# ===========================================================================
# Die, core and rows
# ===========================================================================

# The core margin is a whole number of 3.36 um steps, so that sites and
# tracks of both directions start in step with the die's origin.
set core_margin [snap [expr {($DIE_SIDE - $CORE_SIDE) / 2.0}] 3.36]
set core_x0     $core_margin
set core_y0     $core_margin
set core_x1     [expr {$core_margin + [snap $CORE_SIDE $site_width]}]
set core_y1     [expr {$core_margin + [snap $CORE_SIDE $row_height]}]

initialize_floorplan \
    -die_area  [list 0 0 $DIE_SIDE $DIE_SIDE] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
    -site      $SITE

foreach {layer x_pitch y_pitch} $track_layers {
    make_tracks $layer -x_pitch $x_pitch -y_pitch $y_pitch -x_offset 0 -y_offset 0
}

# ===========================================================================
# Pad ring
# ===========================================================================

set block [ord::get_db_block]

add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_io_sites \
    -horizontal_site sg13g2_ioSite \
    -vertical_site   sg13g2_ioSite \
    -corner_site     sg13g2_cornerSite \
    -offset          [expr {$seal_ring_offset + $bondpad_size}]

foreach {row side} {IO_WEST west IO_SOUTH south IO_EAST east IO_NORTH north} {
    foreach name $pad_order($side) {
        if {[$block findInst $name] eq "NULL"} {
            error "pad $name of the $side side is not in the netlist"
        }
    }
    place_pads -row $row {*}$pad_order($side)
}

place_corners $corner_cell

# Fillers close every gap, so that no supply pad abuts another pad
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

set bonded_pads {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        lappend bonded_pads [$inst getName]
    }
}
place_bondpad -bond $bondpad_cell -offset [list $bondpad_shift [expr {-$bondpad_size}]] $bonded_pads
remove_io_rows

# ===========================================================================
# SRAM banks
# ===========================================================================

# Lane N's row of banks sits under the north strip and N stripes; the pins
# on each bank's bottom edge face that lane's logic channel.
set banks [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_cell} {
        continue
    }
    set name [$inst getName]
    if {![regexp {u_lane(\d+)\W.*slice\D*(\d+)} $name -> lane slice]} {
        error "SRAM $name has no lane and slice index in its name"
    }
    dict set banks $lane,$slice $inst
}
if {[dict size $banks] != $lane_count * $banks_per_lane} {
    error "found [dict size $banks] SRAM banks, expected [expr {$lane_count * $banks_per_lane}]"
}

set sram_width   [expr {[[[dict get $banks 0,0] getMaster] getWidth]  / double([$block getDbUnitsPerMicron])}]
set sram_height  [expr {[[[dict get $banks 0,0] getMaster] getHeight] / double([$block getDbUnitsPerMicron])}]
# The four lane channels share the height that the north strip and the
# bank rows leave
set lane_channel [expr {($core_y1 - $core_y0 - $north_strip - $lane_count * $sram_height) / $lane_count}]
set stripe_pitch [expr {$sram_height + $lane_channel}]

for {set lane 0} {$lane < $lane_count} {incr lane} {
    set top [expr {$core_y1 - $north_strip - $lane * $stripe_pitch}]
    set y   [expr {$core_y0 + [snap [expr {$top - $sram_height - $core_y0}] $row_height]}]
    for {set slice 0} {$slice < $banks_per_lane} {incr slice} {
        set inst [dict get $banks $lane,$slice]
        set x    [snap [expr {$core_x0 + $west_column + $slice * ($sram_width + $bank_gap)}] $site_width]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
        $inst setPlacementStatus LOCKED
    }
}

# ===========================================================================
# Keep-outs
# ===========================================================================

lassign $macro_halo halo_left halo_bottom halo_right halo_top
set dbu [$block getDbUnitsPerMicron]

foreach key [lsort [dict keys $banks]] {
    set box [[dict get $banks $key] getBBox]
    set x0  [expr {[$box xMin] / double($dbu)}]
    set y0  [expr {[$box yMin] / double($dbu)}]
    set x1  [expr {[$box xMax] / double($dbu)}]
    set y1  [expr {[$box yMax] / double($dbu)}]
    create_blockage -region [list [expr {$x0 - $halo_left}] [expr {$y0 - $halo_bottom}] \
                                  [expr {$x1 + $halo_right}] [expr {$y1 + $halo_top}]]
}

# Bank gaps stay free of cells: they carry the lanes' north-south routes
for {set lane 0} {$lane < $lane_count} {incr lane} {
    for {set slice 1} {$slice < $banks_per_lane} {incr slice} {
        set left  [[dict get $banks $lane,[expr {$slice - 1}]] getBBox]
        set right [[dict get $banks $lane,$slice] getBBox]
        create_blockage -region [list [expr {[$left xMax] / double($dbu)}]  [expr {[$left yMin] / double($dbu)}] \
                                      [expr {[$right xMin] / double($dbu)}] [expr {[$right yMax] / double($dbu)}]]
    }
}

cut_rows -halo_width_x [expr {max($halo_left, $halo_right)}] -halo_width_y [expr {max($halo_bottom, $halo_top)}]

# ===========================================================================
# Report and save
# ===========================================================================

puts [format "die %.2f x %.2f um, core %.2f %.2f %.2f %.2f um" \
    $DIE_SIDE $DIE_SIDE $core_x0 $core_y0 $core_x1 $core_y1]
foreach key [lsort [dict keys $banks]] {
    set inst [dict get $banks $key]
    set box  [$inst getBBox]
    puts [format "bank %s  %-60s  %9.2f %9.2f  %s" $key [$inst getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
}

save_stage 1_floorplan
