# HAND-OFF VIEWS
# GDS, abstract, timing models for the functional and shift modes at both corners, netlist, SPEF,
# SDC, scan definition, the IR reports of both peak loads and the spare-cell list, all from the
# final database of one release. Every step runs even after a failed one, and the target fails if
# any step failed. A step also runs alone (make views-models), and then builds nothing of the flow
# and fails on a missing file.

# DATABASE
# The views come from the flow's final database. VIEW_RESULTS may name another copy of its results
# folder, and nothing is built for it then.
VIEW_RESULTS ?= $(FLOW_RESULTS)
VIEW_DIR := build/views
VIEW_BUILD := final
VIEW_CHAINS := $(VIEW_RESULTS)/scan_chains.json
VIEW_IR_RUNS := build/signoff/lsu-func build/signoff/lsu-shift-peak
ifeq ($(origin VIEW_RESULTS),command line)
VIEW_BUILD :=
endif

VIEW_ODB := $(VIEW_RESULTS)/6_final.odb
VIEW_ORFS := $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(VIEW_DIR)/orfs
VIEW_STEPS := files abstract models compare scan ir spares
VIEW_MODES := func shift
VIEW_CORNERS := slow fast

# ASAP7 has one set of extraction rules, so one SPEF serves both corners unless the flow writes one
# for each.
view_spef = $(firstword $(wildcard $(VIEW_RESULTS)/6_final_$(1).spef $(VIEW_RESULTS)/6_final.spef))
view_libs = $$($(VIEW_ORFS) print-$(1)_LIB_FILES | sed -n "s/^$(1)_LIB_FILES: //p")

.PHONY: views $(addprefix views-,$(VIEW_STEPS))

views: $(VIEW_BUILD)
	@mkdir -p $(VIEW_DIR); status=0; echo "views from $(VIEW_RESULTS)" > $(VIEW_DIR)/steps.txt; \
	for step in $(VIEW_STEPS); do \
	  if $(MAKE) --no-print-directory views-$$step; then echo "pass  views-$$step" >> $(VIEW_DIR)/steps.txt; \
	  else echo "FAIL  views-$$step" >> $(VIEW_DIR)/steps.txt; status=1; fi; \
	done; \
	ls -l $(VIEW_DIR); cat $(VIEW_DIR)/steps.txt; exit $$status

# GDS, NETLIST, SPEF AND SDC
views-files:
	@mkdir -p $(VIEW_DIR)
	cp $(VIEW_RESULTS)/6_final.gds $(VIEW_DIR)/lsu.gds
	cp $(VIEW_RESULTS)/6_final.v $(VIEW_DIR)/lsu.v
	set -e; for corner in $(VIEW_CORNERS); do \
	  spef=$(call view_spef,slow); [ $$corner = fast ] && spef=$(call view_spef,fast); \
	  test -n "$$spef"; cp $$spef $(VIEW_DIR)/lsu_$$corner.spef; \
	done
	cp constraints/lsu_func.sdc constraints/lsu_capture.sdc constraints/lsu_shift.sdc constraints/lsu_interface.tcl $(VIEW_DIR)/

# ABSTRACT AND PIN LIST
# write_abstract_lef gives each supply net every M9 strap as its pin. The pins are cut down to the
# strap pieces under the bump sites that the grid was designed for (flow/bumps.py).
views-abstract:
	@mkdir -p $(VIEW_DIR)
	VIEW_DIR=$(VIEW_DIR) VIEW_LIBS="$(call view_libs,SLOW)" VIEW_ODB=$(VIEW_ODB) VIEW_ABSTRACT=1 \
	  openroad -no_splash -threads 2 -exit flow/views.tcl > $(VIEW_DIR)/abstract.log 2>&1 \
	  || { tail -20 $(VIEW_DIR)/abstract.log; exit 1; }
	set -o pipefail; openroad -python -no_splash -exit scripts/abstract_pins.py $(VIEW_ODB) \
	  $(VIEW_DIR)/lsu_abstract.lef $(VIEW_DIR)/lsu.lef $(VIEW_DIR)/lsu_pins.csv 2>&1 \
	  | grep -v '^swig/python detected a memory leak' | tee $(VIEW_DIR)/abstract.txt

# TIMING MODELS
# One OpenROAD run for each mode and corner (flow/views.tcl).
views-models:
	@mkdir -p $(VIEW_DIR)
	set -e; for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  list=$$(echo $$corner | tr a-z A-Z); \
	  libs=$$($(VIEW_ORFS) print-$${list}_LIB_FILES | sed -n "s/^$${list}_LIB_FILES: //p"); \
	  spef=$(call view_spef,slow); [ $$corner = fast ] && spef=$(call view_spef,fast); \
	  VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_DIR=$(VIEW_DIR) VIEW_LIBS="$$libs" VIEW_ODB=$(VIEW_ODB) VIEW_SPEF=$$spef \
	    openroad -no_splash -threads 2 -exit flow/views.tcl > $(VIEW_DIR)/views_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(VIEW_DIR)/views_$${mode}_$$corner.log; exit 1; }; \
	done; done

# MODEL AGAINST DATABASE
# A few port arcs of each model against the same paths timed on the database with its SPEF, one
# corner a run (scripts/model_reference.tcl). The register port is compared against its own clock
# in func, where it runs on clk_reg.
MODEL_BOUND_PS := 2
MODEL_INPUTS_func := req_valid commit_valid req_addr[5] fill_valid evict_ready
MODEL_OUTPUTS_func := req_ready resp_valid resp_data[0] fill_credit evict_valid
MODEL_INPUTS_shift := scan_in[0] scan_in[15] req_valid reg_req
MODEL_OUTPUTS_shift := scan_out[0] scan_out[15] req_ready reg_ack
MODEL_REGISTER_INPUTS := reg_req reg_write
MODEL_REGISTER_OUTPUTS := reg_ack reg_rdata[0]

views-compare:
	@mkdir -p $(VIEW_DIR)/compare
	@{ status=0; for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  list=$$(echo $$corner | tr a-z A-Z); \
	  libs=$$($(VIEW_ORFS) print-$${list}_LIB_FILES | sed -n "s/^$${list}_LIB_FILES: //p"); \
	  spef=$(call view_spef,slow); [ $$corner = fast ] && spef=$(call view_spef,fast); \
	  inputs="$(MODEL_INPUTS_func)"; outputs="$(MODEL_OUTPUTS_func)"; \
	  if [ $$mode = shift ]; then inputs="$(MODEL_INPUTS_shift)"; outputs="$(MODEL_OUTPUTS_shift)"; \
	  else inputs="$$inputs $(MODEL_REGISTER_INPUTS)"; outputs="$$outputs $(MODEL_REGISTER_OUTPUTS)"; fi; \
	  reports=$(VIEW_DIR)/compare/$${mode}_$$corner; rm -rf $$reports; \
	  REFERENCE_MODE=$$mode REFERENCE_LIBS="$$libs" REFERENCE_ODB=$(VIEW_ODB) REFERENCE_SPEF=$$spef \
	    REFERENCE_INPUTS="$$inputs" REFERENCE_OUTPUTS="$$outputs" REFERENCE_DIR=$$reports \
	    openroad -no_splash -threads 2 -exit scripts/model_reference.tcl > $$reports.log 2>&1 \
	    || { tail -20 $$reports.log; status=1; continue; }; \
	  if [ $$mode = shift ]; then \
	    python3 scripts/compare_models.py $(VIEW_DIR)/lsu_$${mode}_$$corner.lib $$reports --clock clk \
	      --inputs $(MODEL_INPUTS_shift) --outputs $(MODEL_OUTPUTS_shift) --bound $(MODEL_BOUND_PS) || status=1; \
	  else \
	    python3 scripts/compare_models.py $(VIEW_DIR)/lsu_$${mode}_$$corner.lib $$reports --clock clk \
	      --inputs $(MODEL_INPUTS_func) --outputs $(MODEL_OUTPUTS_func) --bound $(MODEL_BOUND_PS) || status=1; \
	    python3 scripts/compare_models.py $(VIEW_DIR)/lsu_$${mode}_$$corner.lib $$reports --clock clk_reg \
	      --inputs $(MODEL_REGISTER_INPUTS) --outputs $(MODEL_REGISTER_OUTPUTS) --bound $(MODEL_BOUND_PS) || status=1; \
	  fi; \
	done; done; exit $$status; } 2>&1 | tee $(VIEW_DIR)/compare.txt; exit $${PIPESTATUS[0]}

# SCAN DEFINITION
views-scan:
	@mkdir -p $(VIEW_DIR)
	python3 scripts/scan_definition.py $(VIEW_CHAINS) $(VIEW_DIR)/lsu_scan.txt

# IR REPORTS
# Sign-off's power and IR runs of both peak loads (make signoff-run and signoff-shift-peak). Each
# must have been run on this database, and each rail's map is drawn from its voltage file.
views-ir:
	@mkdir -p $(VIEW_DIR)/ir
	python3 scripts/ir_report.py --odb $(VIEW_ODB) --out $(VIEW_DIR)/ir $(VIEW_IR_RUNS)

# SPARE CELLS
# The spares by kind and place, for metal-only changes (flow/spare_cells.tcl)
views-spares:
	@mkdir -p $(VIEW_DIR)
	set -o pipefail; openroad -python -no_splash -exit scripts/check_spares.py $(VIEW_ODB) $(VIEW_DIR)/lsu_spares.csv 2>&1 \
	  | grep -v '^swig/python detected a memory leak' | tee $(VIEW_DIR)/spares.txt
