# FLOW SETTINGS
FLOW_WORK := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/lsu/base
FLOW_STAMPS := $(FLOW_WORK)/stamps
FLOW_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line. DFFHQx4 has no
# scan twin, and the others are the platform's own exclusions.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=8 \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" VERILOG_FILES="$(addprefix $(CURDIR)/,$(FLOW_RTL))"

# The ECO's second run is switched in flow/config.mk.
ECO_ROUTE := $(shell sed -n 's/^export ECO_ROUTE = //p' flow/config.mk)

# STAGE INPUTS
# ORFS decides by file dates, which a fresh checkout renews. Each stage here reruns only when the
# hash of its inputs changes: its files, its section of flow/config.mk, the ORFS command line and
# the tool versions for synthesis, and the previous stage's hash.
config_section = sed -n '/^\# $(1)$$/,/^\# [A-Z ]*$$/{/^\# [A-Z ]*$$/!p;}' flow/config.mk
keep_if_changed = set -eo pipefail; mkdir -p $(FLOW_STAMPS); { $(1); } | sha256sum > $@.new; cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new
synth_inputs := $(FLOW_RTL) flow/synth.tcl constraints/lsu_flow.sdc constraints/lsu_interface.tcl
floorplan_inputs := flow/prepare_netlist.tcl flow/pins.tcl flow/macros.tcl flow/scan_swap.tcl flow/pdn.tcl
global_place_inputs := flow/layer_parasitics.tcl flow/shift_groups.tcl flow/scan_chains.tcl flow/spare_cells.tcl flow/place_report.tcl
detail_place_inputs := flow/release_channels.tcl flow/place_report.tcl
cts_inputs := flow/cts_setup.tcl flow/cts_balance.tcl flow/cts_repair.tcl flow/place_report.tcl constraints/lsu_flow.sdc constraints/lsu_interface.tcl
route_inputs := flow/fastroute.tcl flow/route_setup.tcl
eco_inputs := flow/eco_extract.tcl flow/eco_common.tcl flow/eco.tcl flow/eco_route.tcl flow/eco_route_end.tcl \
  flow/eco_reroute.tcl constraints/lsu_flow.sdc constraints/lsu_interface.tcl
hold_eco_inputs := flow/hold_eco_extract.tcl flow/eco_common.tcl flow/hold_eco.tcl flow/hold_eco_route_end.tcl \
  flow/hold_eco_reroute.tcl constraints/lsu_flow.sdc constraints/lsu_interface.tcl
scan_eco_inputs := flow/scan_eco.tcl flow/scan_eco_splice.tcl flow/scan_eco_route_end.tcl flow/scan_eco_reroute.tcl \
  flow/scan_eco_extract.tcl flow/scan_eco_check.tcl flow/eco_common.tcl constraints/lsu_flow.sdc constraints/lsu_interface.tcl
finish_inputs := flow/layer_rc.tcl

$(FLOW_STAMPS)/synth.sha: FORCE
	@$(call keep_if_changed,cat $(synth_inputs); $(call config_section,DESIGN); $(call config_section,CORNERS); \
	  $(call config_section,SYNTHESIS); echo '$(ORFS)'; yosys -V; openroad -version)

$(FLOW_STAMPS)/floorplan.sha: $(FLOW_STAMPS)/synth.sha FORCE
	@$(call keep_if_changed,cat $< $(floorplan_inputs); $(call config_section,FLOORPLAN))

$(FLOW_STAMPS)/global_place.sha: $(FLOW_STAMPS)/floorplan.sha FORCE
	@$(call keep_if_changed,cat $< $(global_place_inputs); $(call config_section,PLACEMENT))

$(FLOW_STAMPS)/detail_place.sha: $(FLOW_STAMPS)/global_place.sha FORCE
	@$(call keep_if_changed,cat $< $(detail_place_inputs))

$(FLOW_STAMPS)/cts.sha: $(FLOW_STAMPS)/detail_place.sha FORCE
	@$(call keep_if_changed,cat $< $(cts_inputs); $(call config_section,CLOCK TREE))

$(FLOW_STAMPS)/route.sha: $(FLOW_STAMPS)/cts.sha FORCE
	@$(call keep_if_changed,cat $< $(route_inputs); $(call config_section,ROUTING))

$(FLOW_STAMPS)/detail_route.sha: $(FLOW_STAMPS)/route.sha FORCE
	@$(call keep_if_changed,cat $<; $(call config_section,DETAILED ROUTING))

$(FLOW_STAMPS)/eco.sha: $(FLOW_STAMPS)/detail_route.sha FORCE
	@$(call keep_if_changed,cat $< $(eco_inputs); $(call config_section,ECO))

$(FLOW_STAMPS)/hold_eco.sha: $(FLOW_STAMPS)/eco.sha FORCE
	@$(call keep_if_changed,cat $< $(hold_eco_inputs); $(call config_section,HOLD ECO))

$(FLOW_STAMPS)/scan_eco.sha: $(FLOW_STAMPS)/hold_eco.sha FORCE
	@$(call keep_if_changed,cat $< $(scan_eco_inputs); $(call config_section,SCAN ECO))

$(FLOW_STAMPS)/finish.sha: $(FLOW_STAMPS)/scan_eco.sha FORCE
	@$(call keep_if_changed,cat $< $(finish_inputs); $(call config_section,FINISH))

# STAGES
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth.sha
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.sha $(FLOW_RESULTS)/1_synth.odb
	$(ORFS) do-floorplan

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_STAMPS)/global_place.sha $(FLOW_RESULTS)/2_floorplan.odb
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(FLOW_RESULTS)/3_place.odb: $(FLOW_STAMPS)/detail_place.sha $(FLOW_RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_STAMPS)/cts.sha $(FLOW_RESULTS)/3_place.odb
	$(ORFS) do-4_1_cts do-4_cts

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_STAMPS)/route.sha $(FLOW_RESULTS)/4_cts.odb
	$(ORFS) do-5_1_grt

$(FLOW_RESULTS)/5_3_fillcell.odb: $(FLOW_STAMPS)/detail_route.sha $(FLOW_RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell

# The ECO, the hold ECO and the scan ECO take the place of the flow's copy of 5_3_fillcell.odb to
# 5_route.odb, so finish reads the repaired database under the flow's own name. The ECO's first run
# swaps threshold flavours on the extracted parasitics (flow/eco.tcl). Its second, with ECO_ROUTE = 1 only, adds
# buffers for what is left and routes the nets that they change (flow/eco_route.tcl). A route that
# must start again leaves 5_4_eco_reroute.odb, and each further start (flow/eco_reroute.tcl) routes
# it in a new OpenROAD process, six starts at most. The ECO writes 5_4_eco_final.odb.
ECO_REROUTE := $(FLOW_RESULTS)/5_4_eco_reroute.odb
$(FLOW_RESULTS)/5_4_eco_final.odb: $(FLOW_STAMPS)/eco.sha $(FLOW_RESULTS)/5_3_fillcell.odb
	rm -f $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_4_eco.sdc $(FLOW_RESULTS)/5_3_fillcell.spef \
	  $(FLOW_RESULTS)/5_4_eco_route.odb $(FLOW_RESULTS)/5_4_eco_route.sdc $(ECO_REROUTE) $(basename $(ECO_REROUTE)).state
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	if [ "$(ECO_ROUTE)" = 1 ]; then \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route || exit 1; \
	  for attempt in 2 3 4 5 6; do \
	    [ -f $(ECO_REROUTE) ] || break; \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_reroute.tcl RUN_LOG_NAME_STEM=5_4_eco_route_$$attempt || exit 1; \
	  done; \
	  [ ! -f $(ECO_REROUTE) ] || { echo "ECO route still not final after six starts"; exit 1; }; \
	  cp $(FLOW_RESULTS)/5_4_eco_route.odb $@ && cp $(FLOW_RESULTS)/5_4_eco_route.sdc $(FLOW_RESULTS)/5_4_eco_final.sdc; \
	else \
	  cp $(FLOW_RESULTS)/5_4_eco.odb $@ && cp $(FLOW_RESULTS)/5_4_eco.sdc $(FLOW_RESULTS)/5_4_eco_final.sdc; \
	fi

# The hold ECO (flow/hold_eco.tcl) runs in rounds, each on a fresh extraction of the routed
# database (flow/hold_eco_extract.tcl), with further route starts as in the ECO
# (flow/hold_eco_reroute.tcl). A round that leaves the database unchanged writes 5_5_hold_eco.done,
# and the database that it read becomes 5_5_hold_final.odb.
HOLD_ECO := $(FLOW_RESULTS)/5_5_hold_eco
HOLD_ECO_ROUNDS := $(shell sed -n 's/^export HOLD_ECO_ROUNDS = //p' flow/config.mk)
$(FLOW_RESULTS)/5_5_hold_final.odb: $(FLOW_STAMPS)/hold_eco.sha $(FLOW_RESULTS)/5_4_eco_final.odb
	rm -f $(HOLD_ECO)_in.* $(HOLD_ECO)_out.* $(HOLD_ECO)_reroute.* $(HOLD_ECO).done
	cp $(FLOW_RESULTS)/5_4_eco_final.odb $(HOLD_ECO)_in.odb && cp $(FLOW_RESULTS)/5_4_eco_final.sdc $(HOLD_ECO)_in.sdc
	for round in $$(seq 1 $$(($(HOLD_ECO_ROUNDS) + 1))); do \
	  rm -f $(HOLD_ECO)_in.spef $(HOLD_ECO)_out.* $(HOLD_ECO)_reroute.*; \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/hold_eco_extract.tcl RUN_LOG_NAME_STEM=5_5_hold_eco_extract_$$round || exit 1; \
	  HOLD_ECO_ROUND=$$round $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/hold_eco.tcl RUN_LOG_NAME_STEM=5_5_hold_eco_$$round || exit 1; \
	  [ ! -f $(HOLD_ECO).done ] || break; \
	  for attempt in 2 3 4 5 6; do \
	    [ -f $(HOLD_ECO)_reroute.odb ] || break; \
	    HOLD_ECO_ROUND=$$round $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/hold_eco_reroute.tcl \
	      RUN_LOG_NAME_STEM=5_5_hold_eco_$${round}_route_$$attempt || exit 1; \
	  done; \
	  [ ! -f $(HOLD_ECO)_reroute.odb ] || { echo "Hold ECO route still not final after six starts"; exit 1; }; \
	  [ -f $(HOLD_ECO)_out.odb ] || { echo "Hold ECO round $$round wrote no database"; exit 1; }; \
	  mv $(HOLD_ECO)_out.odb $(HOLD_ECO)_in.odb && mv $(HOLD_ECO)_out.sdc $(HOLD_ECO)_in.sdc; \
	done
	[ -f $(HOLD_ECO).done ] || { echo "Hold ECO did not end"; exit 1; }
	cp $(HOLD_ECO)_in.odb $@ && cp $(HOLD_ECO)_in.sdc $(FLOW_RESULTS)/5_5_hold_final.sdc

# The scan ECO (flow/scan_eco.tcl) chains the flops that have no scan twin, routes the nets that it
# changes, with further starts as in the ECO (flow/scan_eco_reroute.tcl), and is judged on the
# parasitics extracted from its routed wires (flow/scan_eco_check.tcl). It rewrites
# scan_chains.json, the scan definition beside the database.
SCAN_ECO := $(FLOW_RESULTS)/5_6_scan_eco
$(FLOW_RESULTS)/5_route.odb: $(FLOW_STAMPS)/scan_eco.sha $(FLOW_RESULTS)/5_5_hold_final.odb
	rm -f $(SCAN_ECO)_out.* $(SCAN_ECO)_reroute.*
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scan_eco.tcl RUN_LOG_NAME_STEM=5_6_scan_eco
	for attempt in 2 3 4 5 6; do \
	  [ -f $(SCAN_ECO)_reroute.odb ] || break; \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scan_eco_reroute.tcl RUN_LOG_NAME_STEM=5_6_scan_eco_route_$$attempt || exit 1; \
	done
	[ ! -f $(SCAN_ECO)_reroute.odb ] || { echo "Scan ECO route still not final after six starts"; exit 1; }
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scan_eco_extract.tcl RUN_LOG_NAME_STEM=5_6_scan_eco_extract
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scan_eco_check.tcl RUN_LOG_NAME_STEM=5_6_scan_eco_check
	cp $(SCAN_ECO)_out.odb $@ && cp $(SCAN_ECO)_out.sdc $(FLOW_RESULTS)/5_route.sdc

# The chain check in CI reads the placed database with the scan ECO's splice applied.
$(FLOW_RESULTS)/3_3_place_gp_scan.odb: $(FLOW_RESULTS)/3_3_place_gp.odb flow/scan_eco_placed.tcl flow/scan_eco_splice.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scan_eco_placed.tcl RUN_LOG_NAME_STEM=3_3_place_gp_scan

$(FLOW_RESULTS)/6_final.odb: $(FLOW_STAMPS)/finish.sha $(FLOW_RESULTS)/5_route.odb
	$(ORFS) do-finish do-gds

# TARGETS
.PHONY: synth floorplan place ci-place ci-place-odb ci-scan-odb place-odb check-floorplan check-spares power-sources cts grt route eco hold-eco scan-eco final FORCE
synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
ci-place: $(FLOW_RESULTS)/3_3_place_gp.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
grt: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/5_3_fillcell.odb
eco: $(FLOW_RESULTS)/5_4_eco_final.odb
hold-eco: $(FLOW_RESULTS)/5_5_hold_final.odb
scan-eco: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_RESULTS)/6_final.odb

ci-place-odb:
	@echo $(FLOW_RESULTS)/3_3_place_gp.odb

place-odb:
	@echo $(FLOW_RESULTS)/3_place.odb

ci-scan-odb:
	@echo $(FLOW_RESULTS)/3_3_place_gp_scan.odb

CHECK_ODB ?= $(FLOW_RESULTS)/3_3_place_gp.odb
check-floorplan: $(CHECK_ODB)
	openroad -python -exit -no_splash scripts/check_floorplan.py $(CHECK_ODB) flow/config.mk \
	  $(FLOW_WORK)/reports/asap7/lsu/base/synth_stat.txt

# Spares by kind and their reach over the free core (flow/spare_cells.tcl). SPARE_CHANGE names the
# change file of a metal-only change, whose spares are then held to its nets.
check-spares: $(CHECK_ODB)
	openroad -python -exit -no_splash scripts/check_spares.py $(CHECK_ODB) $(SPARE_LIST) \
	  $(if $(SPARE_CHANGE),--change $(SPARE_CHANGE))

# Bump sites and the M9 straps they feed, as power.sources for signoff/lsu.toml
power-sources: $(FLOW_RESULTS)/2_floorplan.odb
	openroad -python -exit -no_splash flow/bumps.py $< signoff/bumps.toml

FORCE:
