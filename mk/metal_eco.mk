# METAL-ONLY ECO
# A change file eco/NAME.tsv connects spare pins on a copy of the release's final database, and the
# result is finished as the flow variant NAME beside the release. A route that must start again
# leaves metal_eco_reroute.odb, and each further start (flow/metal_eco_reroute.tcl) routes it in a
# new OpenROAD process, six starts at most, as the flow's ECO does. The configuration
# signoff/lsu_eco.toml judges the result against the release's database.
METAL_ECO ?= metal_trial
METAL_START ?= $(FLOW_RESULTS)/6_final.odb
METAL_RESULTS := $(FLOW_WORK)/results/asap7/lsu/$(METAL_ECO)
METAL_LOGS := $(FLOW_WORK)/logs/asap7/lsu/$(METAL_ECO)
METAL_REROUTE := $(METAL_RESULTS)/metal_eco_reroute.odb
METAL_STEPS := build/metal_eco/steps.txt
METAL_ORFS := $(ORFS) FLOW_VARIANT=$(METAL_ECO) METAL_ECO_FILE=$(CURDIR)/eco/$(METAL_ECO).tsv

# Each step's wall time and exit status go to METAL_STEPS.
metal_timed = start=$$(date +%s); $(2); status=$$?; \
	printf '%-12s %6d s  exit %d\n' $(1) $$(($$(date +%s) - start)) $$status >> $(METAL_STEPS); test $$status -eq 0

.PHONY: metal-eco signoff-eco

metal-eco: final
	@mkdir -p $(dir $(METAL_STEPS)) $(METAL_RESULTS); : > $(METAL_STEPS)
	rm -f $(METAL_RESULTS)/6_* $(METAL_REROUTE) $(basename $(METAL_REROUTE)).state $(METAL_LOGS)/metal_eco*.log
	@$(call metal_timed,copy,cp $(METAL_START) $(METAL_RESULTS)/start.odb && cp $(METAL_START:.odb=.sdc) $(METAL_RESULTS)/start.sdc)
	@$(call metal_timed,stage,$(METAL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/metal_eco.tcl RUN_LOG_NAME_STEM=metal_eco)
	@for attempt in 2 3 4 5 6; do \
	  [ -f $(METAL_REROUTE) ] || break; \
	  $(call metal_timed,reroute_$$attempt,$(METAL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/metal_eco_reroute.tcl \
	    RUN_LOG_NAME_STEM=metal_eco_$$attempt) || exit 1; \
	done; \
	[ ! -f $(METAL_REROUTE) ] || { echo "Metal ECO route still not final after six starts"; exit 1; }
	cp $(METAL_RESULTS)/6_1_fill.sdc $(METAL_RESULTS)/6_final.sdc
	@$(call metal_timed,finish,$(METAL_ORFS) do-6_report)
	@$(call metal_timed,gds,$(METAL_ORFS) do-gds)
	@cat $(METAL_STEPS)

signoff-eco:
	@mkdir -p $(dir $(METAL_STEPS))
	@$(call metal_timed,signoff-eco,signoff run signoff/lsu_eco.toml -j 8 --record --out build/signoff/lsu-eco)
