# ---------------------------------------------------------------------------
# gds.tcl  GDS stream, seal ring and fill of a final DEF
# ---------------------------------------------------------------------------

# Sourced with gds_def (the DEF) and gds_prefix (output path without the
# extension) set by the calling stage.

set gds_plain   ${gds_prefix}_plain.gds
set gds_sealed  ${gds_prefix}_sealed.gds
set gds_metal   ${gds_prefix}_metal.gds
set gds_final   ${gds_prefix}.gds
set kit_scripts $klayout_dir/tech/scripts

set ::env(PDK)          ihp-sg13g2
set ::env(KLAYOUT_PATH) $klayout_dir

exec klayout -zz \
    -rd def_file=$gds_def \
    -rd gds_file=$gds_plain \
    -rd tech_file=$klayout_tech \
    -rd map_file=$klayout_map \
    -rd lef_files=[join $lef_files ,] \
    -rd cell_gds=[join $gds_files ,] \
    -r  [file join $flow_dir stream.py] >@ stdout 2>@ stderr

exec klayout -n sg13g2 -zz \
    -rd input=$gds_plain \
    -rd output=$gds_sealed \
    -rd width=$DIE_SIDE \
    -rd height=$DIE_SIDE \
    -r  $kit_scripts/sealring.py >@ stdout 2>@ stderr

# The kit's Activ and GatPoly fill runs far beyond half an hour on a die this
# size, and its metal fill leaves some windows short. fill.py adds both.
exec klayout -n sg13g2 -zz \
    -rd output_file=$gds_metal \
    -rd no_activ \
    -r  $kit_scripts/filler.py \
    $gds_sealed >@ stdout 2>@ stderr

exec klayout -n sg13g2 -zz \
    -rd input=$gds_metal \
    -rd output=$gds_final \
    -r  [file join $flow_dir fill.py] >@ stdout 2>@ stderr
