# SIGN-OFF
# The flow is rebuilt to GDS where its inputs changed. Release 1.1 is then signed off while release
# 1.2's metal-only change is made on its final database (mk/release_1_2.mk), and release 1.2 is signed
# off after the change. Each release is judged even when the other failed, and the target fails if
# either did. For release 1.1 the sign-off command judges the functional peak in full and the shift
# peak for power and IR, and the project's own scripts measure what it does not. The steps are
# independent and run side by side, each with a log of its own (about 14 threads in all, 11 beside the
# change's 8-thread routing). Each miss stands in signoff/pending.
SIGNOFF_STEPS := signoff-run signoff-shift-peak scan-sim reset-sim reset-sim-synth measure
SIGNOFF_LOG := build/signoff_steps.txt
SIGNOFF_LOG_DIR := build/signoff_steps
SIGNOFF_JOBS ?= 8

.PHONY: signoff signoff-1-1 signoff-1-1-steps signoff-run signoff-shift-peak reset-sim-synth

# Release 1.1's steps have no prerequisites, so only the sub-make of release 1.2 checks the flow's
# stamps while both run.
signoff: final
	@status=0; \
	$(MAKE) --no-print-directory signoff-1-1-steps SIGNOFF_JOBS=5 & steps=$$!; \
	$(MAKE) --no-print-directory signoff-1-2 || status=1; \
	wait $$steps || status=1; \
	exit $$status

signoff-1-1: final
	@$(MAKE) --no-print-directory signoff-1-1-steps

signoff-1-1-steps:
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
