# ---------------------------------------------------------------------------
# clock_report.mk  Clock tree report against its targets
# ---------------------------------------------------------------------------

CLOCK_REPORT_WORK ?= $(B)/clock_report
CLOCK_SESSIONS    := slow:func slow:shift fast:func fast:shift

.PHONY: clock-report clock-report-fault

# Corner, mode, file stem
clock_session = CLOCK_CORNER=$(1) CLOCK_MODE=$(2) \
                $(call layout_cmd,flow/clock_report.tcl,$(3).log) > $(3).out 2>&1

# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

# Every session runs, and the last line joins their verdicts
clock-report:
	@mkdir -p $(CLOCK_REPORT_WORK)
	@reasons=""; \
	for session in $(CLOCK_SESSIONS); do \
	  corner=$${session%:*}; mode=$${session#*:}; \
	  stem=$(CLOCK_REPORT_WORK)/clock_$${corner}_$$mode; \
	  $(call clock_session,$$corner,$$mode,$$stem); \
	  status=$$?; \
	  grep '^CLOCK' $$stem.out; \
	  verdict=$$(grep -E '^CLOCK (PASS|FAIL)' $$stem.out); \
	  if [ $$status -eq 0 ] && [ "$$verdict" = "CLOCK PASS" ]; then continue; fi; \
	  case "$$verdict" in \
	    "CLOCK FAIL: "*) reason=$${verdict#CLOCK FAIL: } ;; \
	    *) tail -10 $$stem.out; reason="$$corner $$mode session ended with status $$status" ;; \
	  esac; \
	  reasons="$$reasons$${reasons:+; }$$reason"; \
	done; \
	if [ -n "$$reasons" ]; then echo "CLOCK FAIL: $$reasons"; exit 1; fi; \
	echo "CLOCK PASS"

# ---------------------------------------------------------------------------
# Fault case
# ---------------------------------------------------------------------------

# A skew target of 0.01 ns must fail clk_sys, whose tree meets the usual
# target, for the stated reason
clock-report-fault:
	@mkdir -p $(CLOCK_REPORT_WORK)
	! CLOCK_SKEW_TARGET=0.01 $(call clock_session,slow,func,$(CLOCK_REPORT_WORK)/clock_fault)
	grep -E '^CLOCK FAIL: .*slow func: clk_sys global skew [0-9.]+ ns is over the target of 0.010 ns' \
	  $(CLOCK_REPORT_WORK)/clock_fault.out
