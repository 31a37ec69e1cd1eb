# ---------------------------------------------------------------------------
# tools.mk  Commands of the synthesis, layout, simulation and proof tools
# ---------------------------------------------------------------------------

SYNTH_TOOL   := gatesyn
LAYOUT_TOOL  := laypnr
SIM_TOOL     := poppy
EQUIV_TOOL   := eqcheck

THREADS      ?= 8

# Synthesis: output folder, constraint file, file list
synth_cmd     = $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3)

# Layout stage: script, log
layout_cmd    = $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit $(1) -log $(2)

# Four-state simulation: file list, top, plusargs
sim_cmd       = $(SIM_TOOL) sim -f $(1) --top $(2) $(3)

# Equivalence: job file
equiv_cmd     = $(EQUIV_TOOL) --config $(1)

# Differing registers of two netlists: work folder, golden, candidate, output
eco_diff_cmd  = THREADS=$(THREADS) tools/eco_diff.sh
