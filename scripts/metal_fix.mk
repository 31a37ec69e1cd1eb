# ---------------------------------------------------------------------------
# metal_fix.mk  Metal-only fix of release 2.0
# ---------------------------------------------------------------------------

# Not included by the Makefile. The patches in eco/ apply to the RTL of
# release 2.0 (commit de9d30e), whose Makefile holds these rules and runs
# them, with scripts/eco_checks.mk, in make signoff.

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

.PHONY: metal-eco eco-source eco-synth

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
