# ---------------------------------------------------------------------------
# exceptions.mk  Exception count and the spec's exception table
# ---------------------------------------------------------------------------

EXCEPTION_DIR   := $(B)/exceptions
EXCEPTION_STAGE ?= 6_final
EXCEPTION_RUN   ?= r10

.PHONY: exceptions

# The final layout is read as it stands and never rebuilt from here
exceptions:
	@test -f $(PNR)/$(EXCEPTION_STAGE).odb || { echo "FAIL: no $(PNR)/$(EXCEPTION_STAGE).odb"; exit 1; }
	@mkdir -p $(EXCEPTION_DIR)
	@for mode in func bist shift capture; do \
	  case $$mode in \
	    func)    sdc="constraints/xrf_chip.sdc constraints/xrf_func.sdc" ;; \
	    bist)    sdc="constraints/xrf_chip.sdc constraints/xrf_bist.sdc" ;; \
	    shift)   sdc="constraints/xrf_scan.sdc" ;; \
	    capture) sdc="constraints/xrf_scan.sdc constraints/xrf_capture.sdc" ;; \
	  esac; \
	  rm -f $(EXCEPTION_DIR)/exceptions_$$mode.tsv; \
	  COUNT_STAGE=$(EXCEPTION_STAGE) COUNT_MODE=$$mode COUNT_SDC="$$sdc" \
	  COUNT_OUT=$(EXCEPTION_DIR)/exceptions_$$mode.tsv \
	    $(call layout_cmd,scripts/count_exceptions.tcl,$(EXCEPTION_DIR)/count_$$mode.log) \
	    > $(EXCEPTION_DIR)/count_$$mode.out 2>&1 \
	    || { tail -5 $(EXCEPTION_DIR)/count_$$mode.out; exit 1; }; \
	  test -s $(EXCEPTION_DIR)/exceptions_$$mode.tsv || { echo "FAIL: no count for $$mode"; exit 1; }; \
	  grep '^COUNT' $(EXCEPTION_DIR)/count_$$mode.out; \
	done
	python3 scripts/exceptions_table.py --run $(EXCEPTION_RUN) --constraints constraints --period core_period 10.0 8.0 \
	  --counts $(foreach mode,func bist shift capture,$(EXCEPTION_DIR)/exceptions_$(mode).tsv) \
	  --out $(EXCEPTION_DIR)/table.rst --spec doc/spec.rst
