# ---------------------------------------------------------------------------
# eco_checks.mk  Checks of the metal-only fix
# ---------------------------------------------------------------------------

ECO_CHECK_WORK   ?= $(B)/eco/checks
ECO_SPARE_LIMIT  := 8

.PHONY: eco-base-layers eco-base-layers-fault eco-spares eco-spares-fault eco-bist-sim eco-bist-sim-fault

# ---------------------------------------------------------------------------
# Base layers against the released GDS
# ---------------------------------------------------------------------------

base_layers_cmd = python3 scripts/check_base_layers.py --start $(PNR)/6_final.gds

eco-base-layers:
	@mkdir -p $(ECO_CHECK_WORK)
	$(base_layers_cmd) --final $(ECO)/pnr/6_final.gds --report $(ECO_CHECK_WORK)/base_layers.txt

# A copy of the fix's GDS with one Activ box more must fail
eco-base-layers-fault:
	@mkdir -p $(ECO_CHECK_WORK)
	$(base_layers_cmd) --final $(ECO)/pnr/6_final.gds --plant $(ECO_CHECK_WORK)/planted.gds
	! $(base_layers_cmd) --final $(ECO_CHECK_WORK)/planted.gds --report $(ECO_CHECK_WORK)/base_layers_fault.txt \
	  > $(ECO_CHECK_WORK)/base_layers_fault.log 2>&1
	grep -E 'FAIL: .*\b1/0\b' $(ECO_CHECK_WORK)/base_layers_fault.log
	rm -f $(ECO_CHECK_WORK)/planted.gds

# ---------------------------------------------------------------------------
# Spares taken by the fix
# ---------------------------------------------------------------------------

$(ECO_CHECK_WORK)/spares.csv: $(ECO)/pnr/6_final.odb scripts/spare_table.py
	@mkdir -p $(@D)
	python3 scripts/spare_table.py --def $(ECO)/pnr/6_final.def --lef $(SPARE_LEF) --table $@ \
	  --summary $(ECO_CHECK_WORK)/spares_summary.txt

eco-spares: $(ECO_CHECK_WORK)/spares.csv $(SPARES)/xrf_chip_spares.csv
	python3 scripts/check_eco_spares.py --start $(SPARES)/xrf_chip_spares.csv --final $< \
	  --max-used $(ECO_SPARE_LIMIT)

eco-spares-fault: $(ECO_CHECK_WORK)/spares.csv $(SPARES)/xrf_chip_spares.csv
	! python3 scripts/check_eco_spares.py --start $(SPARES)/xrf_chip_spares.csv --final $< \
	  --max-used 0 > $(ECO_CHECK_WORK)/spares_fault.log 2>&1
	grep -E 'FAIL: [0-9]+ spares used, over the target of 0' $(ECO_CHECK_WORK)/spares_fault.log

# ---------------------------------------------------------------------------
# BIST and IDCODE from the TAP on the fix's netlist
# ---------------------------------------------------------------------------

# The fix's copy of the TAP test expects its revision; the released netlist
# must fail it
eco_bist_cmd = $(NETSIM_ENV) python3 scripts/bist_sim.py --test-bench $(ECO)/src/tests/bist_tap_tb.sv

eco-bist-sim:
	$(eco_bist_cmd) --netlist $(ECO)/pnr/6_final.v --work $(ECO_CHECK_WORK)/bist

eco-bist-sim-fault:
	@mkdir -p $(ECO_CHECK_WORK)
	! $(eco_bist_cmd) --netlist $(PNR)/6_final.v --work $(ECO_CHECK_WORK)/bist_fault \
	  > $(ECO_CHECK_WORK)/bist_fault.log 2>&1
	grep -i 'idcode' $(ECO_CHECK_WORK)/bist_fault.log
