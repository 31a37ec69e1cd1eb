# ---------------------------------------------------------------------------
# clock_report.mk  Clock tree report against its targets
# ---------------------------------------------------------------------------

CLOCK_REPORT_WORK ?= $(B)/clock_report
CLOCK_SESSIONS    := slow:func:10.0 slow:func:8.0 slow:shift:10.0 fast:func:10.0 fast:func:8.0 fast:shift:10.0

.PHONY: clock-report clock-report-fault

# Corner, mode, core period, file stem
clock_session = CLOCK_CORNER=$(1) CLOCK_MODE=$(2) CORE_PERIOD_NS=$(3) \
                $(call layout_cmd,flow/clock_report.tcl,$(4).log) > $(4).out 2>&1

# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

# Every session runs, and the last line joins their verdicts
clock-report:
	@mkdir -p $(CLOCK_REPORT_WORK)
	@reasons=""; \
	for session in $(CLOCK_SESSIONS); do \
	  IFS=: read corner mode period <<< "$$session"; \
	  stem=$(CLOCK_REPORT_WORK)/clock_$${corner}_$${mode}_$$period; \
	  $(call clock_session,$$corner,$$mode,$$period,$$stem); \
	  status=$$?; \
	  grep '^CLOCK' $$stem.out; \
	  verdict=$$(grep -E '^CLOCK (PASS|FAIL)' $$stem.out); \
	  if [ $$status -eq 0 ] && [ "$$verdict" = "CLOCK PASS" ]; then continue; fi; \
	  case "$$verdict" in \
	    "CLOCK FAIL: "*) reason=$${verdict#CLOCK FAIL: } ;; \
	    *) tail -10 $$stem.out; reason="$$corner $$mode $$period ns session ended with status $$status" ;; \
	  esac; \
	  reasons="$$reasons$${reasons:+; }$$reason"; \
	done; \
	if [ -n "$$reasons" ]; then echo "CLOCK FAIL: $$reasons"; exit 1; fi; \
	echo "CLOCK PASS"

# ---------------------------------------------------------------------------
# Fault case
# ---------------------------------------------------------------------------

# A skew target of 0.01 ns must fail clk_sys, whose tree meets the usual
# target, and a lead window of 0.5 to 0.6 ns must fail the slice leads, each
# for the stated reason
clock-report-fault:
	@mkdir -p $(CLOCK_REPORT_WORK)
	! CLOCK_SKEW_TARGET=0.01 $(call clock_session,slow,func,8.0,$(CLOCK_REPORT_WORK)/clock_fault)
	grep -E '^CLOCK FAIL: .*slow func: clk_sys global skew [0-9.]+ ns is over the target of 0.010 ns' \
	  $(CLOCK_REPORT_WORK)/clock_fault.out
	! SRAM_LEAD_MIN=0.5 SRAM_LEAD_MAX=0.6 $(call clock_session,slow,func,8.0,$(CLOCK_REPORT_WORK)/clock_lead_fault)
	grep -E '^CLOCK FAIL: .*slow func: lane 0 slice 0 read registers lead by [0-9.]+ to [0-9.]+ ns, outside 0.500 to 0.600 ns' \
	  $(CLOCK_REPORT_WORK)/clock_lead_fault.out
