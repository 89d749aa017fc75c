# SIGN-OFF
# The flow is rebuilt to GDS where its inputs changed, and the final database is then judged. The
# sign-off command judges the functional peak in full and the shift peak for power and IR, and the
# project's own scripts measure what it does not. The steps are independent and run side by side,
# each with a log of its own, and every step runs even after another failed. Each miss stands in
# signoff/pending.
SIGNOFF_STEPS := signoff-run signoff-shift-peak scan-sim reset-sim reset-sim-synth measure chains-final spares-final
SIGNOFF_LOG := build/signoff_steps.txt
SIGNOFF_LOG_DIR := build/signoff_steps
SIGNOFF_JOBS ?= 8

.PHONY: signoff signoff-steps signoff-run signoff-shift-peak reset-sim-synth chains-final spares-final

signoff: final
	@$(MAKE) --no-print-directory signoff-steps

signoff-steps:
	@mkdir -p $(SIGNOFF_LOG_DIR); : > $(SIGNOFF_LOG); \
	for step in $(SIGNOFF_STEPS); do \
	  { if $(MAKE) --no-print-directory $$step > $(SIGNOFF_LOG_DIR)/$$step.log 2>&1; \
	    then echo "pass  $$step"; else echo "FAIL  $$step"; fi >> $(SIGNOFF_LOG); } & \
	done; wait; \
	for step in $(SIGNOFF_STEPS); do echo "=== $$step"; tail -n 4 $(SIGNOFF_LOG_DIR)/$$step.log; done; \
	cat $(SIGNOFF_LOG); test "$$(grep -c '^pass' $(SIGNOFF_LOG))" -eq $(words $(SIGNOFF_STEPS))

signoff-run:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --record

# The shift peak writes to the folder that the hand-off views collect its IR report from.
signoff-shift-peak:
	signoff run $(CONFIG) -D load=shift --only power,ir -j 2 --out build/signoff/lsu-shift-peak

reset-sim-synth:
	$(MAKE) --no-print-directory reset-sim NETLIST=$(FLOW_RESULTS)/1_2_yosys.v

# The chain and spare checks on the final database call their scripts directly, so that no step
# checks the flow's stamps while the others run.
chains-final:
	openroad -python -exit -no_splash scripts/check_chains.py $(FLOW_RESULTS)/6_final.odb

spares-final:
	openroad -python -exit -no_splash scripts/check_spares.py $(FLOW_RESULTS)/6_final.odb $(SPARE_LIST)
