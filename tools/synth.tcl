# ---------------------------------------------------------------------------
# synth.tcl  Synthesis of xrf_chip at the slow corner
# ---------------------------------------------------------------------------
# Arguments: output folder, constraint file, file list

set out_dir   [lindex $argv 0]
set sdc_file  [lindex $argv 1]
set file_list [lindex $argv 2]

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro    RM_IHPSG13_2P_1024x32_c2_bm_bist

set_thread_count 8

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
read_lef $kit/sg13g2_sram/lef/$macro.lef

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib

# Pads are placed by hand only; the others are held for instantiation
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dlhq* sg13g2_dlhr* sg13g2_dlhrq* sg13g2_dllr* sg13g2_dllrq*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
# Registers keep their source names and are never merged, so the RTL check
# and the scan chains see every register of the source.
set_register_policy keep
set_keep_registers

set sources {}
set list_handle [open $file_list r]
foreach line [split [read $list_handle] "\n"] {
  set line [string trim $line]
  if {$line ne "" && [string index $line 0] ne "#"} {
    lappend sources $line
  }
}
close $list_handle

read_slang -top xrf_chip {*}$sources
link_design xrf_chip
read_sdc -read_dir /opt/signoff $sdc_file

# The core paths are built 0.4 ns short of the period, which the layout's
# wires, hold cells and tap delays take back
if {[info exists ::env(CORE_PERIOD_NS)]} {
  set_clock_uncertainty -setup [expr {0.03 * $::env(CORE_PERIOD_NS) + 0.40}] [get_clocks clk_core]
}

# ---------------------------------------------------------------------------
# Build and write
# ---------------------------------------------------------------------------
synthesize -effort medium -stages $out_dir/stages
write_netlist $out_dir/xrf_chip.v
write_hints $out_dir/hints

# Reference for the proof, read with the same options as the netlist
write_reference -findings $out_dir/ref_findings.txt $out_dir/ref.v

report_results
report_cell_usage
report_checks -path_count 5
