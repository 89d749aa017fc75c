# SCAN CHAINS
.PHONY: check-chains scan-sim

check-chains: $(CHECK_ODB)
	openroad -python -exit -no_splash scripts/check_chains.py $(CHECK_ODB)

# STAGGERED SHIFT SIMULATION
# flow/scan_chains.tcl writes the scan definition beside the stage results, where the netlist lies
# too. The target builds no netlist, and the run fails on one that is missing.
NETLIST ?= $(FLOW_RESULTS)/6_final.v
SCAN_CHAINS ?= $(dir $(NETLIST))scan_chains.json
SCAN_SIM_WORK ?= $(CURDIR)/build/scan_sim

scan-sim:
	python3 tests/scan/run_scan_sim.py --netlist $(NETLIST) --chains $(SCAN_CHAINS) --work $(SCAN_SIM_WORK)
