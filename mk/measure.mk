# OWN MEASUREMENTS
# Targets that signoff does not measure. Neither target builds the flow: each script fails on a
# database or netlist that is missing.
MEASURE_RESULTS := build/flow/results/asap7/lsu/base
MEASURE_ODB ?= $(MEASURE_RESULTS)/6_final.odb
MEASURE_SYNTH_ODB ?= $(MEASURE_RESULTS)/1_synth.odb
MEASURE_OUT ?= build/measure
MEASURE_ORFS := $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(MEASURE_OUT)/orfs
NETLIST ?= $(MEASURE_RESULTS)/6_final.v

# A SPEF counts only when it was extracted from the database itself (6_final.odb and 6_final.spef).
# ASAP7 has one set of extraction rules, so one SPEF serves both corners unless the flow writes one
# for each.
measure_spef = $(firstword $(wildcard $(basename $(MEASURE_ODB))_$(1).spef $(basename $(MEASURE_ODB)).spef))

.PHONY: measure measure-skew-slow measure-skew-fast measure-shares measure-timing-slow measure-timing-fast reset-sim

measure:
	@mkdir -p $(MEASURE_OUT); status=0; \
	for step in skew-slow skew-fast shares timing-slow timing-fast; do \
	  $(MAKE) --no-print-directory measure-$$step || status=1; \
	done; \
	{ echo "database $(MEASURE_ODB)"; grep -h -E '^(PASS|FAIL|note|utilization|final timing|setup|hold)' $(MEASURE_OUT)/clock_skew_slow.txt \
	  $(MEASURE_OUT)/clock_skew_fast.txt $(MEASURE_OUT)/cell_shares.txt $(MEASURE_OUT)/final_timing_slow.txt \
	  $(MEASURE_OUT)/final_timing_fast.txt; } > $(MEASURE_OUT)/summary.txt; \
	echo; cat $(MEASURE_OUT)/summary.txt; exit $$status

# CLOCK SKEW
# One openroad run a corner, with that corner's Liberty and the macros' typical view.
measure-skew-slow measure-skew-fast: measure-skew-%:
	@mkdir -p $(MEASURE_OUT)
	set -o pipefail; corner=$*; list=$$(echo $$corner | tr a-z A-Z)_LIB_FILES; \
	libs=$$($(MEASURE_ORFS) print-$$list | sed -n "s/^$$list: //p"); \
	SKEW_ODB=$(MEASURE_ODB) SKEW_CORNER=$$corner SKEW_LIBS="$$libs" SKEW_SPEF="$(call measure_spef,$*)" \
	  openroad -no_splash -exit scripts/clock_skew.tcl 2>&1 | grep -v '^\[WARNING STA-1212\]' | tee $(MEASURE_OUT)/clock_skew_$*.txt

# FINAL TIMING
# The flow's final report reads its SPEF once for both corners. Here each corner is timed in a run
# of its own on the routed database and its SPEF.
measure-timing-slow measure-timing-fast: measure-timing-%:
	@mkdir -p $(MEASURE_OUT)
	set -o pipefail; corner=$*; list=$$(echo $$corner | tr a-z A-Z)_LIB_FILES; \
	libs=$$($(MEASURE_ORFS) print-$$list | sed -n "s/^$$list: //p"); \
	TIMING_ODB=$(MEASURE_ODB) TIMING_SDC=$(basename $(MEASURE_ODB)).sdc TIMING_CORNER=$$corner TIMING_LIBS="$$libs" \
	  TIMING_SPEF="$(call measure_spef,$*)" openroad -no_splash -exit scripts/final_timing.tcl 2>&1 \
	  | grep -v '^\[WARNING STA-1212\]' | tee $(MEASURE_OUT)/final_timing_$*.txt; \
	grep -q '^hold: worst slack' $(MEASURE_OUT)/final_timing_$*.txt

# SLVT, HOLD BUFFERS AND OUTLINE
measure-shares:
	@mkdir -p $(MEASURE_OUT)
	set -o pipefail; openroad -python -no_splash -exit scripts/cell_shares.py $(MEASURE_ODB) \
	  --synth-odb $(MEASURE_SYNTH_ODB) 2>&1 | grep -v '^swig/python detected a memory leak' | tee $(MEASURE_OUT)/cell_shares.txt

# FOUR-STATE RESET SIMULATION
# NETLIST=$(MEASURE_RESULTS)/1_2_yosys.v runs it on the synthesized netlist.
reset-sim:
	@mkdir -p $(MEASURE_OUT)/reset
	set -o pipefail; python3 tb/reset/run_reset_sim.py $(NETLIST) --out $(MEASURE_OUT)/reset/$(notdir $(basename $(NETLIST))) \
	  | tee $(MEASURE_OUT)/reset_sim_$(notdir $(basename $(NETLIST))).txt
