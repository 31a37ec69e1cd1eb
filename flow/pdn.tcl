# ---------------------------------------------------------------------------
# pdn.tcl  Core ring, strap mesh and SRAM grids
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $THREADS
load_stage 1_floorplan

# ===========================================================================
# Supply connections
# ===========================================================================

add_global_connection -net VDD   -pin_pattern {^VDD$}       -power
add_global_connection -net VSS   -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD   -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS   -pin_pattern {^VSS!$}      -ground
add_global_connection -net VDD   -pin_pattern {^vdd$}       -power
add_global_connection -net VSS   -pin_pattern {^vss$}       -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$}     -power
add_global_connection -net IOVSS -pin_pattern {^iovss$}     -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ===========================================================================
# Core grid
# ===========================================================================

# Wide TopMetal2 lines keep 5 um to a parallel neighbour (TM2.bR), so ring
# and strap pairs are spaced at least that far apart.
define_pdn_grid -name core_grid -voltage_domains CORE -starts_with POWER -connect_to_pads

add_pdn_ring -grid core_grid \
    -layers       {TopMetal1 TopMetal2} \
    -widths       $ring_width \
    -spacings     $ring_spacing \
    -core_offsets $ring_core_offset \
    -connect_to_pads

add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins -extend_to_core_ring

add_pdn_stripe -grid core_grid -layer TopMetal1 \
    -width   $strap_width \
    -spacing $strap_spacing \
    -pitch   $strap_pitch \
    -offset  $strap_offset \
    -extend_to_core_ring

add_pdn_stripe -grid core_grid -layer TopMetal2 \
    -width   $strap_width \
    -spacing $strap_spacing \
    -pitch   $strap_pitch \
    -offset  $strap_offset \
    -extend_to_core_ring

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ===========================================================================
# SRAM grids
# ===========================================================================

# TopMetal1 straps lie on the bank's Metal4 supply stripes. They meet at
# narrow Metal5 bars every 20 um, which leave the Metal5 tracks between them
# free for signals. A single cut on the wide Metal4 stripes would break the
# two-cut rule, so the bars carry full via arrays.
define_pdn_grid -name sram_grid -macro -cells $sram_cell -grid_over_boundary \
    -halo [list [lindex $macro_halo 0] [lindex $macro_halo 1] [lindex $macro_halo 2] [lindex $macro_halo 3]]

foreach {offset first} $sram_strap_groups {
    add_pdn_stripe -grid sram_grid -layer TopMetal1 \
        -width           $sram_strap_width \
        -spacing         $sram_strap_width \
        -pitch           $sram_strap_pitch \
        -offset          $offset \
        -starts_with     $first \
        -number_of_straps $sram_strap_count
}

add_pdn_stripe -grid sram_grid -layer Metal5 \
    -width   $sram_bar_width \
    -spacing [expr {$sram_bar_pitch / 2.0 - $sram_bar_width}] \
    -pitch   $sram_bar_pitch \
    -offset  [expr {$sram_bar_pitch / 4.0}]

add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
add_pdn_connect -grid sram_grid -layers {TopMetal1 TopMetal2}

pdngen

# ===========================================================================
# North and south supply pads
# ===========================================================================

source [file join $flow_dir pad_straps.tcl]

# ===========================================================================
# Checks and save
# ===========================================================================

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file [stage_file 2_pdn_$net rpt]
}

save_stage 2_pdn
