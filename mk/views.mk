# HAND-OFF VIEWS
# GDS, abstract, timing models for the functional and shift modes at both corners, netlist, SPEF
# and the scan definition, all from the final database.
VIEW_DIR := build/views
VIEW_ORFS := $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(VIEW_DIR)/orfs

.PHONY: views

views: final
	@mkdir -p $(VIEW_DIR)
	cp $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/6_final.spef \
	  $(FLOW_RESULTS)/scan_chains.json $(VIEW_DIR)/
	cp constraints/lsu_func.sdc constraints/lsu_capture.sdc constraints/lsu_shift.sdc constraints/lsu_interface.tcl $(VIEW_DIR)/
	set -e; for mode in func shift; do for corner in slow fast; do \
	  list=$$(echo $$corner | tr a-z A-Z)_LIB_FILES; \
	  libs=$$($(VIEW_ORFS) print-$$list | sed -n "s/^$$list: //p"); \
	  VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_DIR=$(VIEW_DIR) VIEW_LIBS="$$libs" \
	    VIEW_ODB=$(FLOW_RESULTS)/6_final.odb VIEW_SPEF=$(FLOW_RESULTS)/6_final.spef \
	    openroad -no_splash -exit flow/views.tcl > $(VIEW_DIR)/views_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(VIEW_DIR)/views_$${mode}_$$corner.log; exit 1; }; \
	done; done
	ls -l $(VIEW_DIR)
