# RELEASE 1.2
# Release 1.2 is release 1.1 with the metal-only change eco/cross_forward.tsv. Its RTL, model and
# testbench are release 1.1's with the patches in eco/, applied to a copy in CROSS_COPY, and its
# netlist for equivalence is that copy synthesized by the flow's own synthesis step. The copy is made
# again when the hash of its sources and patches changes, and synthesis when that of its RTL does.
CROSS_COPY := build/eco/cross_forward
CROSS_PATCHES := eco/cross_forward_rtl.patch eco/cross_forward_model.patch eco/cross_forward_bench.patch
CROSS_SOURCES = $(sort $(shell find rtl tb model tests/cases -type f))
CROSS_SYNTH := $(FLOW_WORK)/results/asap7/lsu/cross_forward_synth/1_2_yosys.v
CROSS_CONFIG := signoff/lsu_cross_forward.toml

.PHONY: cross-forward-copy cross-forward-synth cross-forward cross-forward-signoff

cross-forward-copy: $(CROSS_COPY)/copy.sha

$(CROSS_COPY)/sources.sha: FORCE
	@mkdir -p $(CROSS_COPY); cat $(CROSS_SOURCES) $(CROSS_PATCHES) | sha256sum > $@.new; \
	cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

$(CROSS_COPY)/copy.sha: $(CROSS_COPY)/sources.sha
	rm -rf $(CROSS_COPY)/rtl $(CROSS_COPY)/tb $(CROSS_COPY)/model $(CROSS_COPY)/tests
	mkdir -p $(CROSS_COPY)/tests && cp -r rtl tb model $(CROSS_COPY)/ && cp -r tests/cases $(CROSS_COPY)/tests/
	for patch in $(CROSS_PATCHES); do patch -p1 -s -d $(CROSS_COPY) < $$patch || exit 1; done
	cp $< $@

# The flow's synthesis step with the same settings as release 1.1, as a variant of its own.
cross-forward-synth: $(CROSS_SYNTH)

$(CROSS_COPY)/rtl.sha: $(CROSS_COPY)/copy.sha
	cat $(addprefix $(CROSS_COPY)/,$(FLOW_RTL)) | sha256sum > $@.new; cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

$(CROSS_SYNTH): $(CROSS_COPY)/rtl.sha $(FLOW_STAMPS)/synth.sha
	$(ORFS) FLOW_VARIANT=cross_forward_synth VERILOG_FILES="$(addprefix $(CURDIR)/$(CROSS_COPY)/,$(FLOW_RTL))" \
	  do-yosys-canonicalize do-yosys

# The change on release 1.1's final database, made again when the change file, the metal-only
# scripts or release 1.1's database change.
CROSS_RESULTS := $(FLOW_WORK)/results/asap7/lsu/cross_forward
CROSS_INPUTS := eco/cross_forward.tsv flow/metal_eco.tcl flow/metal_eco_end.tcl flow/metal_eco_reroute.tcl \
  flow/eco_common.tcl mk/metal_eco.mk

cross-forward: $(CROSS_RESULTS)/6_final.gds

$(FLOW_STAMPS)/cross_forward.sha: $(FLOW_STAMPS)/finish.sha FORCE
	@$(call keep_if_changed,cat $< $(CROSS_INPUTS))

$(CROSS_RESULTS)/6_final.gds: $(FLOW_STAMPS)/cross_forward.sha $(FLOW_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory metal-eco METAL_ECO=cross_forward

cross-forward-signoff: $(CROSS_SYNTH) $(CROSS_COPY)/copy.sha
	signoff run $(CROSS_CONFIG) -j 8 --record --out build/signoff/lsu-cross-forward

# SIGN-OFF OF RELEASE 1.2
# The sign-off command judges the change on its own configuration, at the functional peak in full and
# at the shift peak for power and IR. The project's own scripts then run on the change's netlist and
# database: the staggered shift simulation on release 1.1's chains, both four-state reset
# simulations, the measurements, the chain check, the capture-mode check and the spare check against the
# change file.
CROSS_STEPS := cross-forward-signoff cross-forward-shift-peak cross-forward-scan-sim cross-forward-reset-sim \
  cross-forward-reset-sim-synth cross-forward-measure cross-forward-spares cross-forward-chains capture-check
CROSS_LOG := build/signoff_steps_1_2.txt
CROSS_LOG_DIR := build/signoff_steps_1_2

.PHONY: signoff-1-2 $(CROSS_STEPS)

signoff-1-2: cross-forward cross-forward-synth
	@mkdir -p $(CROSS_LOG_DIR); : > $(CROSS_LOG); \
	for step in $(CROSS_STEPS); do \
	  { if $(MAKE) --no-print-directory $$step > $(CROSS_LOG_DIR)/$$step.log 2>&1; \
	    then echo "pass  $$step"; else echo "FAIL  $$step"; fi >> $(CROSS_LOG); } & \
	done; wait; \
	for step in $(CROSS_STEPS); do echo "=== $$step"; tail -n 4 $(CROSS_LOG_DIR)/$$step.log; done; \
	cat $(CROSS_LOG); test "$$(grep -c '^pass' $(CROSS_LOG))" -eq $(words $(CROSS_STEPS))

cross-forward-shift-peak: $(CROSS_COPY)/copy.sha
	signoff run $(CROSS_CONFIG) -D load=shift --only power,ir -j 2 --out build/signoff/lsu-cross-forward-shift-peak

cross-forward-scan-sim:
	$(MAKE) --no-print-directory scan-sim NETLIST=$(CROSS_RESULTS)/6_final.v SCAN_CHAINS=$(FLOW_RESULTS)/scan_chains.json \
	  SCAN_SIM_WORK=$(CURDIR)/build/scan_sim_1_2

cross-forward-reset-sim:
	$(MAKE) --no-print-directory reset-sim NETLIST=$(CROSS_RESULTS)/6_final.v MEASURE_OUT=build/measure_1_2

cross-forward-reset-sim-synth:
	$(MAKE) --no-print-directory reset-sim NETLIST=$(CROSS_SYNTH) MEASURE_OUT=build/measure_1_2

cross-forward-measure:
	$(MAKE) --no-print-directory measure MEASURE_ODB=$(CROSS_RESULTS)/6_final.odb MEASURE_OUT=build/measure_1_2

cross-forward-chains:
	$(MAKE) --no-print-directory check-chains CHECK_ODB=$(CROSS_RESULTS)/6_final.odb

cross-forward-spares:
	$(MAKE) --no-print-directory check-spares CHECK_ODB=$(CROSS_RESULTS)/6_final.odb SPARE_CHANGE=eco/cross_forward.tsv

# TIMING RECORD OF RELEASE 1.2
# Every net that the change makes, and every existing net that gains or loses a pin, tie nets aside.
CROSS_NETS = $(sort $(shell awk -F'\t' 'NF == 4 && $$1 !~ /^\#/ { print $$3; if ($$2 != "-") print $$2 }' eco/cross_forward.tsv \
  | grep -v '_tie_low$$'))

.PHONY: cross-forward-timing-record

cross-forward-timing-record:
	$(MAKE) --no-print-directory timing-record TIMING_RUN=$(TIMING_RUN) RECORD_ODB=$(CROSS_RESULTS)/6_final.odb \
	  RECORD_PARASITICS=build/signoff/lsu-cross-forward/parasitics RECORD_OUT=build/timing_record_1_2 \
	  RECORD_THROUGH="$(CROSS_NETS)"
