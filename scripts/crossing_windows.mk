# ---------------------------------------------------------------------------
# crossing_windows.mk  Reset-release and crossing ranges against the windows
#                      of the interface specification, section 3.1
# ---------------------------------------------------------------------------

WINDOW_WORK    ?= $(B)/crossing_windows
WINDOW_SPEC    := doc/interface.rst
WINDOW_OUTS    := $(WINDOW_WORK)/windows_slow.out $(WINDOW_WORK)/windows_fast.out

.PHONY: crossing-windows crossing-windows-fault

# Each corner is measured in a session of its own, so that no delay of the
# other corner mixes in
$(WINDOW_WORK)/windows_%.out: $(PNR)/6_final.odb flow/crossing_windows.tcl constraints/xrf_chip.sdc
	@mkdir -p $(@D)
	WINDOW_CORNER=$* WINDOW_DIR=$(WINDOW_WORK) \
	  $(call layout_cmd,flow/crossing_windows.tcl,$(WINDOW_WORK)/windows_$*.log) > $@.tmp 2>&1 \
	  || { tail -20 $@.tmp; exit 1; }
	mv $@.tmp $@

crossing-windows: $(WINDOW_OUTS)
	python3 scripts/check_crossing_windows.py --spec $(WINDOW_SPEC) $(WINDOW_OUTS)

# The specification's BIST request window as release 1.2 stated it, 2 ns
# before the TCK edge to the edge, must fail: the hold delay cells on that
# crossing put its range after the edge
crossing-windows-fault: $(WINDOW_OUTS)
	sed 's/1 ns before to 2.5 ns after the/2 ns before to the reference edge /; s/^\( *that sets it (section 3.3) *\)reference edge$$/\1/' \
	  $(WINDOW_SPEC) > $(WINDOW_WORK)/interface_fault.rst
	! grep -q '2.5 ns after the' $(WINDOW_WORK)/interface_fault.rst
	! python3 scripts/check_crossing_windows.py --spec $(WINDOW_WORK)/interface_fault.rst $(WINDOW_OUTS) \
	  > $(WINDOW_WORK)/fault.log 2>&1
	grep -E '^FAIL: bist_req_core: an edge \+[0-9.]+ ns from the reference edge may still miss the change' \
	  $(WINDOW_WORK)/fault.log
