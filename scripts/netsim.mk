# ---------------------------------------------------------------------------
# netsim.mk  Scan, BIST and reset simulations of the routed netlist
# ---------------------------------------------------------------------------

NETSIM_WORK    ?= $(B)/netsim
NETSIM_NETLIST  = $(firstword $(wildcard $(PNR)/6_final.v) $(PNR)/5_route.v)
NETSIM_CHAINS   = $(PNR)/scan_chains.txt
NETSIM_ENV      = SIM_THREADS=$(if $(THREADS),$(THREADS),4)

FAULT_CHAIN    := 3
FAULT_LANE     := 2
FAULT_BANK     := 1
FAULT_NO_RESET := u_core\.u_tap\.state\[

.PHONY: scan-sim scan-sim-fault bist-sim bist-sim-fault reset-check reset-check-fault netsim netsim-faults

netsim:        scan-sim bist-sim reset-check
netsim-faults: scan-sim-fault bist-sim-fault reset-check-fault

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

scan-sim:
	$(NETSIM_ENV) python3 scripts/scan_sim.py --netlist $(NETSIM_NETLIST) --chains $(NETSIM_CHAINS) \
	  --work $(NETSIM_WORK)/scan

bist-sim:
	$(NETSIM_ENV) python3 scripts/bist_sim.py --netlist $(NETSIM_NETLIST) --work $(NETSIM_WORK)/bist
	$(NETSIM_ENV) python3 scripts/bist_sim.py --netlist $(NETSIM_NETLIST) --work $(NETSIM_WORK)/bist_125 --core-period 8.0

reset-check:
	$(NETSIM_ENV) python3 scripts/reset_check.py --netlist $(NETSIM_NETLIST) --work $(NETSIM_WORK)/reset
	$(NETSIM_ENV) python3 scripts/reset_check.py --rtl --work $(NETSIM_WORK)/reset_rtl

# ---------------------------------------------------------------------------
# Fault cases
# ---------------------------------------------------------------------------
# Each check must fail on its fault case, for the stated reason, and keep
# passing what the fault does not touch.

scan-sim-fault:
	@mkdir -p $(NETSIM_WORK)
	! $(NETSIM_ENV) python3 scripts/scan_sim.py --netlist $(NETSIM_NETLIST) --chains $(NETSIM_CHAINS) \
	  --work $(NETSIM_WORK)/scan_fault --fault-bypass $(FAULT_CHAIN) > $(NETSIM_WORK)/scan_fault.log 2>&1
	grep -E '^chain $(FAULT_CHAIN): shifts in [0-9]+ stages, the definition gives [0-9]+$$' $(NETSIM_WORK)/scan_fault.log
	test $$(grep -cE '^chain [0-7]: [0-9]+ stages, [0-9]+ bits intact$$' $(NETSIM_WORK)/scan_fault.log) -eq 7
	@tail -1 $(NETSIM_WORK)/scan_fault.log
	@echo "scan shift check fails on a chain one flip-flop short"

bist-sim-fault:
	@mkdir -p $(NETSIM_WORK)
	! $(NETSIM_ENV) python3 scripts/bist_sim.py --netlist $(NETSIM_NETLIST) --work $(NETSIM_WORK)/bist_fault \
	  --fault-lane $(FAULT_LANE) --fault-bank $(FAULT_BANK) > $(NETSIM_WORK)/bist_fault.log 2>&1
	grep 'FAIL: lane $(FAULT_LANE) bank $(FAULT_BANK) reports fail$$' $(NETSIM_WORK)/bist_fault.log
	test $$(grep -c 'reports fail$$' $(NETSIM_WORK)/bist_fault.log) -eq 1
	grep -E 'done 1, refused 0' $(NETSIM_WORK)/bist_fault.log
	@tail -1 $(NETSIM_WORK)/bist_fault.log
	@echo "BIST check fails on a faulty bank and passes the other eleven"

reset-check-fault:
	@mkdir -p $(NETSIM_WORK)
	! $(NETSIM_ENV) python3 scripts/reset_check.py --netlist $(NETSIM_NETLIST) --work $(NETSIM_WORK)/reset_fault \
	  --fault-no-reset '$(FAULT_NO_RESET)' > $(NETSIM_WORK)/reset_fault.log 2>&1
	grep 'FAIL: jtag_tdo unknown in [0-9]* samples' $(NETSIM_WORK)/reset_fault.log
	@tail -1 $(NETSIM_WORK)/reset_fault.log
	@echo "reset check fails on a TAP state register without reset"
