# ---------------------------------------------------------------------------
# settings.tcl  Place-and-route settings by stage
# ---------------------------------------------------------------------------

# A setting takes the environment variable of the same name when one is set
proc setting {name value} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        set ::$name $::env($name)
    } else {
        set ::$name $value
    }
}

set flow_dir [file normalize [file dirname [info script]]]
set repo_dir [file dirname $flow_dir]

# ===========================================================================
# Files
# ===========================================================================

setting KIT_DIR            $::env(PDK_ROOT)/ihp-sg13g2
setting PLATFORM_DIR       $::env(FLOW_HOME)/platforms/ihp-sg13g2
setting NETLIST            $repo_dir/build/synth/xrf_chip.v
setting SDC_FILES          [list $repo_dir/constraints/xrf_chip.sdc $repo_dir/constraints/xrf_func.sdc]
setting PNR_DIR            $repo_dir/build/pnr
setting DESIGN             xrf_chip
setting THREADS            4

set cell_dir   $KIT_DIR/libs.ref/sg13g2_stdcell
set io_dir     $KIT_DIR/libs.ref/sg13g2_io
set sram_dir   $KIT_DIR/libs.ref/sg13g2_sram
set sram_cell  RM_IHPSG13_2P_1024x32_c2_bm_bist

# The platform's technology and cell views are the ones that sign-off
# reads, so the layout is built with the same via rules. The kit's pad view
# is the one with the corner site.
set tech_lef     $PLATFORM_DIR/lef/sg13g2_tech.lef
set cell_lef     $PLATFORM_DIR/lef/sg13g2_stdcell.lef
set io_lef       $io_dir/lef/sg13g2_io.lef
set sram_lef     $sram_dir/lef/$sram_cell.lef
set bondpad_lef  $PLATFORM_DIR/lef/bondpad_70x70.lef

set lef_files [list $tech_lef $cell_lef $io_lef $sram_lef $bondpad_lef]

set lib_files [list \
    $cell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $io_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $sram_dir/lib/${sram_cell}_slow_1p08V_125C.lib]

# The SRAM has no -40 C view; its -55 C view stands in at the fast corner
set fast_lib_files [list \
    $cell_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $io_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $sram_dir/lib/${sram_cell}_fast_1p32V_m55C.lib]

set gds_files [list \
    $cell_dir/gds/sg13g2_stdcell.gds \
    $io_dir/gds/sg13g2_io.gds \
    $sram_dir/gds/$sram_cell.gds \
    $PLATFORM_DIR/gds/bondpad_70x70.gds]

set rc_script     $PLATFORM_DIR/setRC.tcl
set rcx_rules     $PLATFORM_DIR/rcx_patterns.rules
set klayout_tech  $PLATFORM_DIR/sg13g2.lyt
set klayout_map   $PLATFORM_DIR/sg13g2.map
set klayout_dir   $KIT_DIR/libs.tech/klayout

# ===========================================================================
# Floorplan
# ===========================================================================

# Core side and die side are fixed from the measured cell area
setting CORE_SIDE          2872.8
setting DIE_SIDE           3600.0
setting SITE               CoreSite

set north_strip      300.0
set west_column      386.0
set bank_gap          40.0
set macro_halo       {5.0 10.0 5.0 5.0}
set lane_count         4
set banks_per_lane     3

# Manufacturing and placement grids
set mfg_grid          0.005
set site_width        0.48
set row_height        3.78

# Routing tracks: x pitch on upright layers, y pitch on flat ones
set track_layers {
    Metal1       0.48   0.42
    Metal2       0.48   0.42
    Metal3       0.48   0.42
    Metal4       0.48   0.42
    Metal5       0.48   0.42
    TopMetal1    3.28   3.28
    TopMetal2    4.00   4.00
}

# ===========================================================================
# Pad ring
# ===========================================================================

set seal_ring_offset  70.0
set bondpad_size      70.0
set bondpad_cell      bondpad_70x70
set bondpad_shift     5.0
set pad_depth        180.0
set corner_cell      sg13g2_Corner
set io_fillers       {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
                      sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# ===========================================================================
# Power grid
# ===========================================================================

set rail_width          0.44
set ring_width         10.0
set ring_spacing        5.0
set ring_core_offset    4.0
set strap_width         6.0
set strap_spacing       5.0
set strap_pitch       100.0
set strap_offset       20.0

# SRAM supply stripes: two groups of 16 pairs on an 8.84 um step
set sram_strap_width    4.42
set sram_strap_pitch   17.68
set sram_strap_groups  {6.145 POWER 400.885 GROUND}
set sram_strap_count   16
set sram_bar_width      0.80
set sram_bar_pitch     20.0

# ===========================================================================
# Placement, clock tree, routing
# ===========================================================================

setting PLACE_DENSITY      0.60
setting HOLD_MARGIN        0.05
setting SETUP_MARGIN       0.10
setting SCAN_SETUP_MARGIN  0.50
setting SIGNAL_LAYERS      Metal2-Metal5
setting CLOCK_LAYERS       Metal3-Metal5
set dont_use_cells      {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

set cts_buffers         {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set cts_root_buffer     sg13g2_buf_16
set cts_cluster_size    8
set cts_cluster_diameter 60
set sram_clock_lead     1.00
set sram_lead_low       0.93
set sram_lead_high      1.07

# Clock report targets by core period: clk_core and clk_sys register skew,
# and the window of the SRAM lead
set clock_targets {
    10.0 {core_skew 0.30 sys_skew 0.30 lead_min 0.60 lead_max 1.10}
    8.0  {core_skew 0.24 sys_skew 0.30 lead_min 0.90 lead_max 1.10}
}

set clock_root_pad      u_pad_clk_core
set trunk_buffer        sg13g2_buf_16
set test_tree_lead      0.15
set tap_padding_rounds  10
set tap_tolerance       0.05
set tap_skew_window     0.14
set tap_sizes           {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4}
set tap_delay_cells {
    sg13g2_dlygate4sd3_1  0.80
    sg13g2_dlygate4sd2_1  0.50
    sg13g2_dlygate4sd1_1  0.40
    sg13g2_buf_2          0.18
    sg13g2_buf_1          0.14
}
set sram_branch_buffer  sg13g2_buf_8
set sram_branch_sizes   {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}

set route_adjustments {
    Metal2   0.65
    Metal3   0.50
    Metal4   0.15
    Metal5   0.15
}
set antenna_cell        sg13g2_antennanp
set antenna_margin     15

# Core reset tree: fanout of each buffer, and the cells by level
set reset_tree_fanout   8
set reset_leaf_buffer   sg13g2_buf_4
set reset_tree_buffer   sg13g2_buf_8
set reset_root_buffer   sg13g2_buf_16

# Spare cells: regions by register name, with the clusters that k-means
# places in each before more are added to bring every register within reach
set spare_regions {
    lane0            {u_core.u_lane0.*}                                   8
    lane1            {u_core.u_lane1.*}                                   8
    lane2            {u_core.u_lane2.*}                                   8
    lane3            {u_core.u_lane3.*}                                   8
    rotation_output  {u_core.u_rotation.* u_core.u_output.*}             8
    north            {u_core.u_spi.* u_core.u_tap.* u_core.u_bist.*
                      u_core.u_encoder.* u_core.u_rst_*}                  8
}
set spare_gates {
    sg13g2_inv_1     2
    sg13g2_nand2_1   2
    sg13g2_nor2_1    1
    sg13g2_a21oi_1   1
    sg13g2_o21ai_1   1
    sg13g2_a22oi_1   1
    sg13g2_xor2_1    1
    sg13g2_mux2_1    1
}
set spare_reach         420.0
set spare_flop          sg13g2_sdfrbpq_1
set spare_flop_every    2
set spare_tie_fanout    8

set fill_cells          {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Cells with no logic, left out of the netlists that the stages write
set physical_only_cells [concat $fill_cells $io_fillers $corner_cell $bondpad_cell]

# ===========================================================================
# Stage databases
# ===========================================================================

proc stage_file {stage ext} {
    return [file join $::PNR_DIR $stage.$ext]
}

# Setup is repaired at the slow corner and hold at both
proc read_libraries {} {
    define_corners slow fast
    foreach lib $::lib_files {
        read_liberty -corner slow $lib
    }
    foreach lib $::fast_lib_files {
        read_liberty -corner fast $lib
    }
}

proc load_stage {stage} {
    read_libraries
    read_db [stage_file $stage odb]
    read_sdc [stage_file $stage sdc]
    source $::rc_script
}

proc save_stage {stage} {
    file mkdir $::PNR_DIR
    write_db [stage_file $stage odb]
    write_def [stage_file $stage def]
    write_sdc [stage_file $stage sdc]
    write_verilog -remove_cells $::physical_only_cells [stage_file $stage v]
}
