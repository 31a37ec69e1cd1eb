# ---------------------------------------------------------------------------
# grade.mk  Failing setup paths of the 125 MHz grade by class
# ---------------------------------------------------------------------------

GRADE_PATHS := $(B)/grade_paths
GRADE_SPEF  := $(B)/signoff/xrf_chip_125/parasitics/slow_1p08V_125C.spef

.PHONY: grade-paths

# Timed on the sign-off's own extraction with its timer, so that the slack
# and the count of failing endpoints equal the sign-off's
grade-paths: $(PNR)/6_final.def
	@test -f $(GRADE_SPEF) || { echo "FAIL: no $(GRADE_SPEF) (make grade-timing first)"; exit 1; }
	@mkdir -p $(GRADE_PATHS)
	@set -o pipefail; for mode in func bist; do \
	  case $$mode in \
	    func) sdc="constraints/xrf_chip.sdc constraints/xrf_func.sdc" ;; \
	    bist) sdc="constraints/xrf_chip.sdc constraints/xrf_bist.sdc" ;; \
	  esac; \
	  CORE_PERIOD_NS=8.0 PATHS_SPEF=$(GRADE_SPEF) PATHS_MODE=$$mode PATHS_SDC="$$sdc" PATHS_SLACK_MAX=1.0 \
	  PATHS_OUT=$(GRADE_PATHS)/paths_$$mode.rpt \
	    openroad -no_splash -exit flow/grade_paths.tcl > $(GRADE_PATHS)/paths_$$mode.out 2>&1 \
	    || { tail -5 $(GRADE_PATHS)/paths_$$mode.out; exit 1; }; \
	  line=$$(grep '^PATHS' $(GRADE_PATHS)/paths_$$mode.out) || { echo "FAIL: no summary for $$mode"; exit 1; }; \
	  echo "$$line"; \
	  python3 scripts/grade_classes.py $(GRADE_PATHS)/paths_$$mode.rpt --failing $${line##* } --slack-max 1.0 \
	    | tee $(GRADE_PATHS)/classes_$$mode.txt || exit 1; \
	done
