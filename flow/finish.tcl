# ---------------------------------------------------------------------------
# finish.tcl  Filler cells and final database
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $THREADS
load_stage 5_fix

# Decap cells are left out: beside the supply rails they break Metal1 rules
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 6_final
write_verilog [stage_file 6_final v]

# ===========================================================================
# GDS stream, seal ring and metal fill
# ===========================================================================

set gds_def    [stage_file 6_final def]
set gds_prefix [file join $PNR_DIR 6_final]
source [file join $flow_dir gds.tcl]
