# ---------------------------------------------------------------------------
# layout_checks.mk  Hold share, TopMetal2 spacing, IR drop and signal layers
# ---------------------------------------------------------------------------

LAYOUT_CHECK_WORK ?= $(B)/layout_checks
LAYOUT_KIT        := $(PDK_ROOT)/ihp-sg13g2/libs.ref
LAYOUT_CHECK_LEF  := $(LAYOUT_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                     $(LAYOUT_KIT)/sg13g2_io/lef/sg13g2_io.lef \
                     $(LAYOUT_KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef \
                     $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef

HOLD_SHARE_DEF    := $(PNR)/6_final.def
HOLD_SHARE_LOGS   := $(PNR)/4_cts.out $(PNR)/5_route.out $(PNR)/5_eco.out $(PNR)/5_fix.out
TM2_GDS           := $(PNR)/6_final.gds
IR_DEF            := $(PNR)/5_route.def
SIGNAL_LAYER_DEF  := $(PNR)/6_final.def
LAYOUT_TECH_LEF   := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

.PHONY: layout-checks layout-checks-faults hold-share hold-share-fault tm2-spacing tm2-spacing-fault \
        ir-check ir-check-fault signal-layers signal-layers-fault read-capture read-capture-fault

layout-checks:        hold-share tm2-spacing ir-check signal-layers read-capture
layout-checks-faults: hold-share-fault tm2-spacing-fault ir-check-fault signal-layers-fault read-capture-fault

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

hold_share_cmd = python3 scripts/check_hold_share.py --def $(HOLD_SHARE_DEF) --lef $(LAYOUT_CHECK_LEF) \
                 --logs $(HOLD_SHARE_LOGS)

tm2_spacing_cmd = python3 scripts/check_tm2_spacing.py --gds $(TM2_GDS)

ir_check_cmd = python3 scripts/check_ir_drop.py --def $(IR_DEF) --lef $(LAYOUT_CHECK_LEF) \
               --sdc-func constraints/xrf_chip.sdc constraints/xrf_func.sdc \
               --sdc-shift constraints/xrf_scan.sdc

signal_layers_cmd = python3 scripts/check_signal_layers.py --def $(SIGNAL_LAYER_DEF) --tech-lef $(LAYOUT_TECH_LEF) \
                    --lef $(LAYOUT_CHECK_LEF)

hold-share:
	$(hold_share_cmd)

tm2-spacing:
	@mkdir -p $(LAYOUT_CHECK_WORK)
	$(tm2_spacing_cmd) --report $(LAYOUT_CHECK_WORK)/tm2_markers.txt

# At both core rates, each with its own functional power
ir-check:
	CORE_PERIOD_NS=10.0 $(ir_check_cmd) --func-period 10.0 --work $(LAYOUT_CHECK_WORK)/ir
	CORE_PERIOD_NS=8.0 $(ir_check_cmd) --func-period 8.0 --work $(LAYOUT_CHECK_WORK)/ir_125

signal-layers:
	$(signal_layers_cmd)

READ_CAPTURE_DEF  ?= $(PNR)/6_final.def

read-capture:
	python3 scripts/check_read_capture.py --def $(READ_CAPTURE_DEF)

# ---------------------------------------------------------------------------
# Fault cases
# ---------------------------------------------------------------------------

# Each check must fail on its fault case, for the stated reason

hold-share-fault:
	@mkdir -p $(LAYOUT_CHECK_WORK)
	! $(hold_share_cmd) --limit-pct 0.1 > $(LAYOUT_CHECK_WORK)/hold_share_fault.log 2>&1
	grep 'FAIL: hold share .* is not under 0.1 %' $(LAYOUT_CHECK_WORK)/hold_share_fault.log

tm2-spacing-fault:
	@mkdir -p $(LAYOUT_CHECK_WORK)
	! $(tm2_spacing_cmd) --add-shapes tests/cases/tm2_strap_too_close.txt \
	  > $(LAYOUT_CHECK_WORK)/tm2_spacing_fault.log 2>&1
	grep 'FAIL: TM2.bR 1 place(s) .* smallest 3.120 um' $(LAYOUT_CHECK_WORK)/tm2_spacing_fault.log

ir-check-fault:
	@mkdir -p $(LAYOUT_CHECK_WORK)
	! $(ir_check_cmd) --limit-pct 0.5 --work $(LAYOUT_CHECK_WORK)/ir_fault \
	  > $(LAYOUT_CHECK_WORK)/ir_check_fault.log 2>&1
	grep -E 'FAIL: IR drop, VDD drop [0-9.]+ % is over the limit of 0.5 %' $(LAYOUT_CHECK_WORK)/ir_check_fault.log

signal-layers-fault:
	@mkdir -p $(LAYOUT_CHECK_WORK)
	! $(signal_layers_cmd) --add-nets tests/cases/signal_net_topmetal1.def \
	  > $(LAYOUT_CHECK_WORK)/signal_layers_fault.log 2>&1
	grep 'FAIL: signal layers, 1 signal net(s) .* fault_topmetal1 (TopMetal1 1 wire, TopVia1 2 vias)' \
	  $(LAYOUT_CHECK_WORK)/signal_layers_fault.log

read-capture-fault:
	@mkdir -p $(LAYOUT_CHECK_WORK)
	! python3 scripts/check_read_capture.py --def tests/cases/read_capture_buffered.def --bits 2 \
	  > $(LAYOUT_CHECK_WORK)/read_capture_fault.log 2>&1
	grep 'A_DOUT\[1\] net read_bit_1 reaches rebuffer1/A (sg13g2_buf_4)' $(LAYOUT_CHECK_WORK)/read_capture_fault.log
