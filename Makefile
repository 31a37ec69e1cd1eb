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
SIGNOFF_CFG  := signoff/xrf_chip.toml
SIGNOFF_FLAGS ?=

export PNR_DIR   := $(PNR)
export NETLIST   := $(B)/synth/xrf_chip.v
export THREADS

.PHONY: all synth floorplan pdn place cts route eco final gds handoff picture \
        bench model ci ci-function ci-flow ci-equiv ci-early ci-floorplan ci-floorplan-faults mode-timing \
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

$(B)/synth/inputs.sum: $(RTL) rtl/files.f tools/synth.tcl $(SDC_FLOW) FORCE
	$(content_stamp)

$(PNR)/1_floorplan.sum: $(B)/synth/xrf_chip.v flow/floorplan.tcl flow/scan_swap.tcl $(FLOW_COMMON) $(SDC_FLOW) FORCE
	$(content_stamp)

$(PNR)/2_pdn.sum: $(PNR)/1_floorplan.odb flow/pdn.tcl flow/pad_straps.tcl $(FLOW_COMMON) FORCE
	$(content_stamp)

$(PNR)/3_place.sum: $(PNR)/2_pdn.odb flow/place.tcl flow/scan_stitch.tcl $(FLOW_COMMON) FORCE
	$(content_stamp)

$(PNR)/4_cts.sum: $(PNR)/3_place.odb flow/cts.tcl $(FLOW_COMMON) FORCE
	$(content_stamp)

$(PNR)/5_route.sum: $(PNR)/4_cts.odb flow/route.tcl $(FLOW_COMMON) FORCE
	$(content_stamp)

$(PNR)/5_eco.sum: $(PNR)/5_route.odb flow/eco.tcl constraints/xrf_scan.sdc $(FLOW_COMMON) FORCE
	$(content_stamp)

$(PNR)/6_final.sum: $(PNR)/5_eco.odb flow/finish.tcl flow/stream.py $(FLOW_COMMON) FORCE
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

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

-include scripts/handoff.mk

# ---------------------------------------------------------------------------
# Verification
# ---------------------------------------------------------------------------

bench:
	signoff run $(SIGNOFF_CFG) --only design,bench --out $(B)/signoff/bench

model:
	$(MAKE) -C model model

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

ci: ci-function ci-flow ci-equiv ci-early ci-floorplan ci-floorplan-faults mode-timing

ci-function:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,mutants,coverage --out $(B)/signoff/function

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

OWN_CHECKS := scan-sim bist-sim reset-check hold-share tm2-spacing ir-check signal-layers final-floorplan clock-report

signoff: handoff
	mkdir -p $(B)/signoff
	status=0; \
	signoff run $(SIGNOFF_CFG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(B)/signoff/xrf_chip || status=1; \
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
-include scripts/kit_decks.mk
