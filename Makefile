# ---------------------------------------------------------------------------
# Makefile  Build, layout, checks and hand-off of xrf_chip
# ---------------------------------------------------------------------------

SHELL        := /bin/bash
BUILD        := build
ROOT         := $(abspath .)
B            := $(abspath $(BUILD))

include tools/tools.mk

RTL          := $(shell grep -v '^\#' rtl/files.f)
SDC_FLOW     := constraints/xrf_chip.sdc constraints/xrf_func.sdc
SDC_ALL      := $(wildcard constraints/*.sdc)
FLOW_COMMON  := flow/settings.tcl flow/pad_order.tcl
PNR          := $(B)/pnr
SPARES       := $(B)/spares
SIGNOFF_CFG  := signoff/xrf_chip.toml
GRADE_CFG    := signoff/xrf_chip_125.toml
SIGNOFF_FLAGS ?=

export PNR_DIR   := $(PNR)
export NETLIST   := $(B)/synth/xrf_chip.v
export THREADS

# One layout serves both grades, so synthesis and layout are built for the
# 8 ns core period of the faster one. Sign-off and the own checks set the
# period of the grade that they judge.
FLOW_CORE_PERIOD_NS := 8.0
export CORE_PERIOD_NS := $(FLOW_CORE_PERIOD_NS)

.PHONY: all synth floorplan pdn place cts route eco fix final gds handoff picture readme-picture \
        bench bench-grade grade-timing model ci ci-function ci-grade ci-flow ci-equiv ci-early ci-floorplan ci-floorplan-faults mode-timing \
        signoff clock-report final-floorplan handoff mode-timing clean FORCE

all: handoff

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------
# A stage reruns when the content of its inputs changes, not their dates:
# each stage depends on a checksum file that is rewritten only when the
# checksum of its inputs differs from the last one.

define content_stamp
	@mkdir -p $(@D)
	@cat $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(B)/core_period.txt: FORCE
	@mkdir -p $(@D)
	@echo $(FLOW_CORE_PERIOD_NS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(B)/synth/inputs.sum: $(RTL) rtl/files.f tools/synth.tcl $(SDC_FLOW) $(B)/core_period.txt FORCE
	$(content_stamp)

$(PNR)/1_floorplan.sum: $(B)/synth/xrf_chip.v $(B)/core_period.txt flow/floorplan.tcl flow/scan_swap.tcl $(FLOW_COMMON) $(SDC_FLOW) FORCE
	$(content_stamp)

$(PNR)/2_pdn.sum: $(PNR)/1_floorplan.odb flow/pdn.tcl flow/pad_straps.tcl $(FLOW_COMMON) FORCE
	$(content_stamp)

$(PNR)/3_place.sum: $(PNR)/2_pdn.odb flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl $(FLOW_COMMON) FORCE
	$(content_stamp)

$(PNR)/4_cts.sum: $(PNR)/3_place.odb flow/cts.tcl $(FLOW_COMMON) FORCE
	$(content_stamp)

$(PNR)/5_route.sum: $(PNR)/4_cts.odb flow/route.tcl $(FLOW_COMMON) FORCE
	$(content_stamp)

$(PNR)/5_eco.sum: $(PNR)/5_route.odb flow/eco.tcl constraints/xrf_scan.sdc $(FLOW_COMMON) FORCE
	$(content_stamp)

$(PNR)/5_fix.sum: $(PNR)/5_eco.odb flow/fix.tcl $(SDC_FLOW) $(FLOW_COMMON) FORCE
	$(content_stamp)

$(PNR)/6_final.sum: $(PNR)/5_fix.odb flow/finish.tcl flow/gds.tcl flow/stream.py flow/fill.py $(FLOW_COMMON) FORCE
	$(content_stamp)

# ---------------------------------------------------------------------------
# Synthesis and layout stages
# ---------------------------------------------------------------------------

synth: $(B)/synth/xrf_chip.v
$(B)/synth/xrf_chip.v: $(B)/synth/inputs.sum
	rm -rf $(B)/synth/stages $(B)/synth/hints
	$(call synth_cmd,$(B)/synth,constraints/xrf_chip.sdc,rtl/files.f) > $(B)/synth/synth.log 2>&1 \
	  || { tail -20 $(B)/synth/synth.log; exit 1; }
	@grep -E 'FLOW-040' $(B)/synth/synth.log

floorplan: $(PNR)/1_floorplan.odb
pdn:       $(PNR)/2_pdn.odb
place:     $(PNR)/3_place.odb
cts:       $(PNR)/4_cts.odb
route:     $(PNR)/5_route.odb
eco:       $(PNR)/5_eco.odb
fix:       $(PNR)/5_fix.odb
final:     $(PNR)/6_final.odb

$(PNR)/%.odb: $(PNR)/%.sum
	$(call layout_cmd,flow/$(word 2,$(subst _, ,$*)).tcl,$(PNR)/$*.log) > $(PNR)/$*.out 2>&1 \
	  || { tail -30 $(PNR)/$*.out; exit 1; }

# The finishing stage's script is finish.tcl
$(PNR)/6_final.odb: $(PNR)/6_final.sum
	$(call layout_cmd,flow/finish.tcl,$(PNR)/6_final.log) > $(PNR)/6_final.out 2>&1 \
	  || { tail -30 $(PNR)/6_final.out; exit 1; }

gds: $(PNR)/6_final.odb

picture: $(PNR)/3_place.odb
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=$(STAGE) openroad -no_splash -exit flow/picture.tcl

# The README's picture: the final layout, 1,600 pixels for the 3,600 um die,
# with each spare cluster circled
readme-picture: $(PNR)/6_final.odb $(SPARES)/xrf_chip_spares.csv
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=6_final PICTURE_WIDTH=1600 openroad -no_splash -exit flow/picture.tcl
	convert $(PNR)/6_final.png -fill none -stroke '#ffff00' -strokewidth 3 \
	  -draw "$$(python3 scripts/spare_marks.py $(SPARES)/xrf_chip_spares.csv 3600 1600)" \
	  -resize 640x640 runs/xrf_chip_route.png

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

SPARE_LEF    := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

spare_table_cmd = python3 scripts/spare_table.py --def $(PNR)/6_final.def --lef $(SPARE_LEF) \
                  --summary $(SPARES)/summary.txt

$(SPARES)/xrf_chip_spares.csv: $(PNR)/6_final.odb scripts/spare_table.py
	@mkdir -p $(@D)
	$(spare_table_cmd) --table $@

# Every spare of the released chip must be free and near its unit, and the
# committed copy of the table must be the one that the layout gives
spare-table: $(SPARES)/xrf_chip_spares.csv
	$(spare_table_cmd) --table $(SPARES)/check.csv --check
	diff <(grep -v '^#' doc/xrf_chip_spares.csv) <(grep -v '^#' $(SPARES)/xrf_chip_spares.csv) > /dev/null \
	  || { echo "FAIL: doc/xrf_chip_spares.csv is not the layout's spare table (make spare-doc)"; exit 1; }

spare-doc: $(SPARES)/xrf_chip_spares.csv
	cp $(SPARES)/xrf_chip_spares.csv doc/xrf_chip_spares.csv
	cp $(SPARES)/summary.txt doc/xrf_chip_spares_summary.txt

# A spare with an input on a logic net must fail the check
spare-table-fault:
	@mkdir -p $(SPARES)
	! python3 scripts/spare_table.py --def tests/cases/spares_untied.def --lef $(SPARE_LEF) \
	  --table $(SPARES)/fault.csv --summary $(SPARES)/fault.txt --check > $(SPARES)/fault.log 2>&1
	grep 'FAIL: spare_lane0_00_nand2_1_0 is used: input B is on net' $(SPARES)/fault.log

# ---------------------------------------------------------------------------
# Metal-only fix
# ---------------------------------------------------------------------------
# The released RTL, bench and scripts stay as they are. The fix's changes
# are the patches in eco/, applied to a copy, and its layout starts from
# the released database, so that make rebuilds both.

ECO          := $(B)/eco
ECO_REL      := $(BUILD)/eco
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_CFG      := signoff/xrf_chip_eco.toml
ECO_SOURCES  := $(RTL) rtl/files.f $(wildcard tb/*) $(wildcard tests/*.sv) design.json design_125.json
ECO_LIBS      = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
comma        := ,
space        := $(subst x, ,x)

.PHONY: spare-table spare-table-fault spare-doc metal-eco eco-source eco-synth

$(ECO)/source.sum: $(ECO_SOURCES) $(ECO_PATCHES) FORCE
	$(content_stamp)

eco-source: $(ECO)/src/design.json
$(ECO)/src/design.json: $(ECO)/source.sum
	rm -rf $(ECO)/src
	mkdir -p $(ECO)/src
	cp -r rtl tb tests design.json design_125.json $(ECO)/src/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO)/src < $$patch || exit 1; done
	sed 's|^rtl/|$(ECO_REL)/src/rtl/|' $(ECO)/src/rtl/files.f > $(ECO)/src/files.f
	sed -i 's|"rtl/|"$(ECO_REL)/src/rtl/|; s|"tb/|"$(ECO_REL)/src/tb/|' $(ECO)/src/design.json $(ECO)/src/design_125.json

eco-synth: $(ECO)/synth/xrf_chip.v
$(ECO)/synth/xrf_chip.v: $(ECO)/src/design.json tools/synth.tcl $(SDC_FLOW)
	rm -rf $(ECO)/synth
	mkdir -p $(ECO)/synth
	$(call synth_cmd,$(ECO)/synth,constraints/xrf_chip.sdc,$(ECO)/src/files.f) > $(ECO)/synth.log 2>&1 \
	  || { tail -20 $(ECO)/synth.log; exit 1; }
	@grep -E 'FLOW-040' $(ECO)/synth.log

# The start's netlist without its physical cells
$(ECO)/base.v: $(PNR)/6_final.odb
	@mkdir -p $(@D)
	grep -v -E '^ (sg13g2_fill_|sg13g2_Filler|sg13g2_Corner|bondpad_)' $(PNR)/6_final.v > $@

# Registers whose next state the patched RTL changes, with counterexamples
$(ECO)/points.json: $(ECO)/synth/xrf_chip.v $(ECO)/base.v tools/eco_diff.sh
	$(eco_diff_cmd) $(ECO)/diff $(ECO)/synth/xrf_chip.v $(ECO)/base.v $@

$(ECO)/patch.tcl: $(ECO)/points.json $(SPARES)/xrf_chip_spares.csv scripts/eco_patch.py
	python3 scripts/eco_patch.py --base $(ECO)/base.v --def $(PNR)/6_final.def --new $(ECO)/synth/xrf_chip.v \
	  --lib $(subst $(space),$(comma),$(strip $(ECO_LIBS))) --points $(ECO)/points.json \
	  --spares $(SPARES)/xrf_chip_spares.csv --hold scan_en=0,test_mode=0 --tcl $@ --report $(ECO)/patch.txt

eco_layout = PNR_DIR=$(ECO)/pnr ECO_START=$(PNR)/6_final.odb ECO_PATCH=$(ECO)/patch.tcl ECO_STEP=$(1) \
             $(call layout_cmd,flow/metal_eco.tcl,$(ECO)/pnr/6_$(1).log) > $(ECO)/pnr/6_$(1).out 2>&1 \
             || { tail -30 $(ECO)/pnr/6_$(1).out; exit 1; }

# The patched netlist must equal the new RTL's before it is routed
$(ECO)/pnr/6_connect.v: $(ECO)/patch.tcl $(PNR)/6_final.odb flow/metal_eco.tcl
	@mkdir -p $(@D)
	$(call eco_layout,connect)
	$(eco_diff_cmd) $(ECO)/diff_connect $(ECO)/synth/xrf_chip.v $@ $(ECO)/points_connect.json
	@python3 -c "import json, sys; sys.exit(1 if json.load(open('$(ECO)/points_connect.json')) else 0)" \
	  || { echo "the patched netlist still differs from the new RTL's"; rm -f $@; exit 1; }

$(ECO)/pnr.sum: $(ECO)/pnr/6_connect.v $(ECO)/patch.tcl $(PNR)/6_final.odb flow/metal_eco.tcl flow/gds.tcl \
                flow/stream.py flow/fill.py $(FLOW_COMMON) FORCE
	$(content_stamp)

metal-eco: $(ECO)/pnr/6_final.odb
$(ECO)/pnr/6_final.odb: $(ECO)/pnr.sum
	$(call eco_layout,final)

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

-include scripts/handoff.mk

# ---------------------------------------------------------------------------
# Verification
# ---------------------------------------------------------------------------

bench:
	signoff run $(SIGNOFF_CFG) --only design,bench --out $(B)/signoff/bench

# The 125 MHz grade runs the same bench with clk_core at 8 ns
bench-grade:
	signoff run $(GRADE_CFG) --only design,bench --out $(B)/signoff/bench_125

# Timing of the chip's final layout against the grade's limits
GRADE_CHECKS := lock,design,bench,crossings,corners,parasitics,sdc,constrained,exceptions,slack,clocks,electrical

grade-timing: $(PNR)/6_final.def
	signoff run $(GRADE_CFG) --only $(GRADE_CHECKS) -j $(THREADS) --out $(B)/signoff/xrf_chip_125

model:
	$(MAKE) -C model model

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

ci: ci-function ci-grade ci-flow ci-equiv ci-early ci-floorplan ci-floorplan-faults mode-timing

ci-function:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,mutants,coverage --out $(B)/signoff/function

ci-grade:
	signoff run $(GRADE_CFG) --only lock,design,bench --out $(B)/signoff/function_125

ci-flow: $(PNR)/3_place.odb

ci-equiv: $(PNR)/3_place.odb
	scripts/own_check.sh equiv_placed tools/equiv.sh $(B)/equiv $(PNR)/3_place.v $(B)/synth/stages

ci-early: $(PNR)/3_place.odb
	signoff run $(SIGNOFF_CFG) --early $(PNR)/3_place.def --out $(B)/signoff/early

KIT_REF      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_LEF    := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef
floorplan_check = python3 scripts/check_floorplan.py --def $(PNR)/3_place.def --lef $(CHECK_LEF) \
                  --pad-order flow/pad_order.tcl

ci-floorplan: $(PNR)/3_place.odb
	$(floorplan_check) --settings flow/settings.tcl --chains $(PNR)/scan_chains.txt

# The check must fail on each of its fault cases, for the stated reason
ci-floorplan-faults: $(PNR)/3_place.odb
	! $(floorplan_check) --settings flow/settings.tcl --chains tests/cases/scan_chains_unbalanced.txt \
	  > $(B)/fault_chains.log 2>&1
	grep -q 'FAIL: chain balance' $(B)/fault_chains.log
	! $(floorplan_check) --settings tests/cases/settings_top_layer.tcl --chains $(PNR)/scan_chains.txt \
	  > $(B)/fault_layers.log 2>&1
	grep -q 'FAIL: SIGNAL_LAYERS Metal2-TopMetal1 reaches above Metal5' $(B)/fault_layers.log
	@echo "floorplan check fails on both fault cases"
	$(MAKE) --no-print-directory spare-table-fault
	$(MAKE) --no-print-directory read-capture-fault

mode-timing: $(PNR)/3_place.odb
	@for mode in func bist shift capture; do \
	  case $$mode in \
	    func)    sdc="constraints/xrf_chip.sdc constraints/xrf_func.sdc" ;; \
	    bist)    sdc="constraints/xrf_chip.sdc constraints/xrf_bist.sdc" ;; \
	    shift)   sdc="constraints/xrf_scan.sdc" ;; \
	    capture) sdc="constraints/xrf_scan.sdc constraints/xrf_capture.sdc" ;; \
	  esac; \
	  TIMING_STAGE=3_place TIMING_MODE=$$mode TIMING_SDC="$$sdc" \
	    $(call layout_cmd,flow/mode_timing.tcl,$(PNR)/mode_$$mode.log) > $(PNR)/mode_$$mode.out 2>&1 \
	    || { tail -5 $(PNR)/mode_$$mode.out; exit 1; }; \
	  grep '^MODE' $(PNR)/mode_$$mode.out; \
	done

clean:
	rm -rf $(B)/*

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------
# The sign-off command judges the chip; the project's own checks cover what
# it does not measure. Every part runs, and the target fails if any did.

final-floorplan: $(PNR)/6_final.odb
	python3 scripts/check_floorplan.py --def $(PNR)/6_final.def --lef $(CHECK_LEF) --pad-order flow/pad_order.tcl \
	  --settings flow/settings.tcl --chains $(PNR)/scan_chains.txt

OWN_CHECKS := scan-sim bist-sim reset-check hold-share tm2-spacing ir-check signal-layers final-floorplan clock-report \
              clock-report-fault spare-table crossing-windows crossing-windows-fault read-capture read-capture-fault
ECO_CHECKS := eco-base-layers eco-base-layers-fault eco-spares eco-spares-fault eco-bist-sim eco-bist-sim-fault

# The chip and the 125 MHz grade judge the same layout at their own periods,
# side by side, while the metal fix is built from the chip's final
# database; the fix is then judged at both rates while the own checks run.
# Each sign-off run holds about 10 GB, and four at once with the checks'
# tools ran 48 GB out of memory in run r19, so no more than two run at a
# time. Each run has SIGNOFF_JOBS cores and its own log.
ECO_THREADS  ?= 6
SIGNOFF_JOBS ?= 4
ECO_GRADE_CFG := signoff/xrf_chip_eco_125.toml

signoff: handoff
	mkdir -p $(B)/signoff
	status=0; \
	$(MAKE) --no-print-directory metal-eco THREADS=$(ECO_THREADS) > $(B)/signoff/metal_eco.log 2>&1 & build=$$!; \
	signoff run $(GRADE_CFG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(B)/signoff/xrf_chip_125 \
	  > $(B)/signoff/xrf_chip_125.log 2>&1 & grade=$$!; \
	signoff run $(SIGNOFF_CFG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(B)/signoff/xrf_chip || status=1; \
	wait $$grade || status=1; \
	cat $(B)/signoff/xrf_chip_125.log; \
	eco=0; \
	if wait $$build; then \
	  signoff run $(ECO_CFG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(B)/signoff/xrf_chip_eco \
	    > $(B)/signoff/xrf_chip_eco.log 2>&1 & eco=$$!; \
	  signoff run $(ECO_GRADE_CFG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(B)/signoff/xrf_chip_eco_125 \
	    > $(B)/signoff/xrf_chip_eco_125.log 2>&1 & eco_grade=$$!; \
	else \
	  echo "metal fix not built, see $(B)/signoff/metal_eco.log"; status=1; \
	fi; \
	for check in $(OWN_CHECKS); do \
	  scripts/own_check.sh $$check $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	if [ $$eco != 0 ]; then \
	  wait $$eco || status=1; \
	  wait $$eco_grade || status=1; \
	fi; \
	cat $(B)/signoff/metal_eco.log $(B)/signoff/xrf_chip_eco.log $(B)/signoff/xrf_chip_eco_125.log; \
	for check in $(ECO_CHECKS); do \
	  scripts/own_check.sh $$check $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# ---------------------------------------------------------------------------
# The project's own checks
# ---------------------------------------------------------------------------

-include scripts/netsim.mk
-include scripts/layout_checks.mk
-include scripts/equiv_fault.mk
-include scripts/clock_report.mk
-include scripts/exceptions.mk
-include scripts/grade.mk
-include scripts/kit_decks.mk
-include scripts/eco_checks.mk
-include scripts/crossing_windows.mk
