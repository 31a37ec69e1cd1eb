# ---------------------------------------------------------------------------
# kit_decks.mk  Strict antenna deck and the kit's extra DRC rules
# ---------------------------------------------------------------------------

KIT_DECK_WORK  ?= $(B)/kit_decks
KIT_DECK_GDS   ?= $(PNR)/6_final.gds
KIT_DRC_DIR    := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
KIT_RULE_DECKS := $(KIT_DRC_DIR)/rule_decks
KIT_DRC_THREADS ?= 4

.PHONY: antenna-strict drc-extra drc-tables drc-maximal kit-decks-fault

# ---------------------------------------------------------------------------
# Strict antenna deck
# ---------------------------------------------------------------------------

# The kit's deck counts a gate as protected when any diode shares its net,
# even one that only a higher metal joins, so a pin reached through a long
# lower-metal run (an SRAM input) passes. The copy made here at run time
# ignores diodes in the ratios. It runs on one core for about an hour.
antenna-strict:
	@test -f $(KIT_DECK_GDS) || { echo "FAIL: no $(KIT_DECK_GDS)"; exit 1; }
	@mkdir -p $(KIT_DECK_WORK)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(KIT_RULE_DECKS)'|" \
	    $(KIT_RULE_DECKS)/antenna.drc > $(KIT_DECK_WORK)/antenna_strict.drc
	grep -q '"d" => diode' $(KIT_DECK_WORK)/antenna_strict.drc || { echo "FAIL: the antenna deck was not rewritten"; exit 1; }
	rm -f $(KIT_DECK_WORK)/antenna_strict.lyrdb
	klayout -b -r $(KIT_DECK_WORK)/antenna_strict.drc -rd input=$(abspath $(KIT_DECK_GDS)) -rd topcell=xrf_chip \
	    -rd report=$(KIT_DECK_WORK)/antenna_strict.lyrdb > $(KIT_DECK_WORK)/antenna_strict.log 2>&1
	python3 scripts/count_drc_markers.py --name antenna-strict $(KIT_DECK_WORK)/antenna_strict.lyrdb

# ---------------------------------------------------------------------------
# Extra rules
# ---------------------------------------------------------------------------

# The full rule set, which sign-off leaves out at this size. Density is
# sign-off's and is not repeated. Over an hour; the extra rules take one
# core.
drc-extra:
	@test -f $(KIT_DECK_GDS) || { echo "FAIL: no $(KIT_DECK_GDS)"; exit 1; }
	rm -rf $(KIT_DECK_WORK)/drc_extra
	@mkdir -p $(KIT_DECK_WORK)
	python3 $(KIT_DRC_DIR)/run_drc.py --path=$(abspath $(KIT_DECK_GDS)) --topcell=xrf_chip \
	    --run_dir=$(KIT_DECK_WORK)/drc_extra --mp=$(KIT_DRC_THREADS) --no_density \
	    > $(KIT_DECK_WORK)/drc_extra.log 2>&1
	python3 scripts/count_drc_markers.py --name drc-extra $(KIT_DECK_WORK)/drc_extra/*.lyrdb

# The full rule set without its extra-rules table, which has never ended on
# this chip: the kit's other tables alone, so that they give a verdict.
drc-tables:
	@test -f $(KIT_DECK_GDS) || { echo "FAIL: no $(KIT_DECK_GDS)"; exit 1; }
	rm -rf $(KIT_DECK_WORK)/drc_tables
	@mkdir -p $(KIT_DECK_WORK)
	@# The kit's runner exits non-zero on any marker; the count still runs, so
	@# that the markers are listed, and either failure fails the target.
	python3 $(KIT_DRC_DIR)/run_drc.py --path=$(abspath $(KIT_DECK_GDS)) --topcell=xrf_chip \
	    --run_dir=$(KIT_DECK_WORK)/drc_tables --mp=$(KIT_DRC_THREADS) --no_density --disable_extra_rules \
	    > $(KIT_DECK_WORK)/drc_tables.log 2>&1; runner=$$?; \
	python3 scripts/count_drc_markers.py --name drc-tables $(KIT_DECK_WORK)/drc_tables/*.lyrdb; count=$$?; \
	test $$runner -eq 0 && test $$count -eq 0

# The extra-rules table alone, with the switches that the kit's runner
# gives it. The deck prints one line for each rule as it ends; a
# pseudo-terminal that is flushed at each write keeps that line in the log,
# so a long run shows how far it got. GNU time gives its duration and peak
# memory.
KIT_MAXIMAL_THREADS ?= 4

drc-maximal:
	@test -f $(KIT_DECK_GDS) || { echo "FAIL: no $(KIT_DECK_GDS)"; exit 1; }
	rm -rf $(KIT_DECK_WORK)/drc_maximal
	@mkdir -p $(KIT_DECK_WORK)/drc_maximal
	script -q -e -f -c "/usr/bin/time -v klayout -b -r $(KIT_RULE_DECKS)/sg13g2_maximal.drc \
	    -rd input=$(abspath $(KIT_DECK_GDS)) -rd topcell=xrf_chip -rd run_mode=deep -rd threads=$(KIT_MAXIMAL_THREADS) \
	    -rd report=$(KIT_DECK_WORK)/drc_maximal/maximal.lyrdb -rd log=$(KIT_DECK_WORK)/drc_maximal/maximal_deck.log" \
	    $(KIT_DECK_WORK)/drc_maximal/maximal.log > /dev/null
	grep -E 'Elapsed|Maximum resident' $(KIT_DECK_WORK)/drc_maximal/maximal.log
	python3 scripts/count_drc_markers.py --name drc-maximal $(KIT_DECK_WORK)/drc_maximal/maximal.lyrdb

# ---------------------------------------------------------------------------
# Fault case
# ---------------------------------------------------------------------------

# The marker count must fail on a report with one antenna marker
kit-decks-fault:
	@mkdir -p $(KIT_DECK_WORK)
	! python3 scripts/count_drc_markers.py --name fault tests/cases/drc_one_marker.lyrdb \
	    > $(KIT_DECK_WORK)/kit_decks_fault.log 2>&1
	grep -q 'FAIL: fault: 1 marker(s)' $(KIT_DECK_WORK)/kit_decks_fault.log
	@echo "marker count fails on its fault case"
