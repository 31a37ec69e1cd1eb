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

$(PNR)/3_place.sum: $(PNR)/2_pdn.odb flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/reset_tree.tcl $(FLOW_COMMON) FORCE
	$(content_stamp)

$(PNR)/4_cts.sum: $(PNR)/3_place.odb flow/cts.tcl flow/clock_trunk.tcl flow/sram_lead.tcl $(FLOW_COMMON) FORCE
	$(content_stamp)

$(PNR)/5_route.sum: $(PNR)/4_cts.odb flow/route.tcl flow/sram_lead.tcl $(FLOW_COMMON) FORCE
	$(content_stamp)

$(PNR)/5_eco.sum: $(PNR)/5_route.odb flow/eco.tcl flow/clock_sinks.tcl flow/sram_lead.tcl constraints/xrf_scan.sdc $(FLOW_COMMON) FORCE
	$(content_stamp)

$(PNR)/5_fix.sum: $(PNR)/5_eco.odb flow/fix.tcl flow/clock_sinks.tcl flow/sram_lead.tcl $(SDC_FLOW) $(FLOW_COMMON) FORCE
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

# The chip and the 125 MHz grade judge the same layout at their own
# periods, side by side, and the own checks follow. Each sign-off run holds
# about 10 GB, so no more than two run at a time. Each run has
# SIGNOFF_JOBS cores and its own log.
SIGNOFF_JOBS ?= 4

signoff: handoff
	mkdir -p $(B)/signoff
	status=0; \
	signoff run $(GRADE_CFG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(B)/signoff/xrf_chip_125 \
	  > $(B)/signoff/xrf_chip_125.log 2>&1 & grade=$$!; \
	signoff run $(SIGNOFF_CFG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(B)/signoff/xrf_chip || status=1; \
	wait $$grade || status=1; \
	cat $(B)/signoff/xrf_chip_125.log; \
	for check in $(OWN_CHECKS); do \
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
-include scripts/crossing_windows.mk
