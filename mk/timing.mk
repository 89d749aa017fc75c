# TIMING RECORD
# The worst setup and hold paths of every mode and corner, and the worst setup endpoints of func at
# SS, on a final database and the parasitics that sign-off extracted from it. The runs go one
# after another, and every one runs even after a failed one.
# The record names its database inside the build folder and by the run that built it, so the run's
# name must be given (make timing-record TIMING_RUN=release-1.1). TIMING_BUILD points at another
# run's build folder.
TIMING_BUILD ?= build
RECORD_ODB ?= $(TIMING_BUILD)/flow/results/asap7/lsu/base/6_final.odb
RECORD_PARASITICS ?= $(TIMING_BUILD)/signoff/lsu-func/parasitics
RECORD_REPORT ?= $(dir $(RECORD_PARASITICS:/=))report.json
RECORD_OUT ?= build/timing_record
# Nets whose worst paths are listed too, such as those of a metal-only change
RECORD_THROUGH ?=
RECORD_SUMMARY ?= $(RECORD_OUT)/summary.txt
RECORD_MODES := func capture shift
RECORD_CORNERS := SS FF
RECORD_STEPS := $(foreach mode,$(RECORD_MODES),$(foreach corner,$(RECORD_CORNERS),$(mode)-$(corner)))
RECORD_ORFS := $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(RECORD_OUT)/orfs

.PHONY: timing-record $(addprefix timing-record-,$(RECORD_STEPS))

timing-record:
	@test -n "$(TIMING_RUN)" || { echo "FAIL: name the run that built the database, as in make timing-record TIMING_RUN=release-1.1"; exit 1; }
	@mkdir -p $(RECORD_OUT); status=0; \
	for step in $(RECORD_STEPS); do \
	  $(MAKE) --no-print-directory timing-record-$$step || status=1; \
	done; \
	python3 scripts/timing_record.py $(RECORD_OUT) --database $(RECORD_ODB) --build-folder $(TIMING_BUILD) --run "$(TIMING_RUN)" \
	  --signoff-report $(RECORD_REPORT) --modes $(RECORD_MODES) --corners $(RECORD_CORNERS) \
	  --summary $(RECORD_SUMMARY) || status=1; \
	exit $$status

# RUNS
# One openroad run a mode and corner, with the flow's slow Liberty at SS and its fast at FF. A
# failed run leaves no record, so an old one is never summarized.
$(addprefix timing-record-,$(RECORD_STEPS)): timing-record-%:
	@mkdir -p $(RECORD_OUT)
	set -o pipefail; mode=$(word 1,$(subst -, ,$*)); corner=$(word 2,$(subst -, ,$*)); \
	list=$(if $(filter %-SS,$*),SLOW,FAST)_LIB_FILES; \
	libs=$$($(RECORD_ORFS) print-$$list | sed -n "s/^$$list: //p"); \
	rm -f $(RECORD_OUT)/$${mode}_$$corner.txt $(RECORD_OUT)/$${mode}_$$corner.rpt; \
	RECORD_ODB=$(RECORD_ODB) RECORD_SDC=constraints/lsu_$$mode.sdc RECORD_SPEF=$(RECORD_PARASITICS)/$$corner.spef \
	  RECORD_MODE=$$mode RECORD_CORNER=$$corner RECORD_LIBS="$$libs" RECORD_FILE=$(RECORD_OUT)/$${mode}_$$corner.txt \
	  RECORD_ENDPOINTS=$(if $(filter func-SS,$*),20,0) RECORD_THROUGH="$(RECORD_THROUGH)" openroad -no_splash -exit scripts/timing_record.tcl 2>&1 \
	  | grep -v '^\[WARNING STA-1212\]' | tee $(RECORD_OUT)/$${mode}_$$corner.log; \
	test -s $(RECORD_OUT)/$${mode}_$$corner.txt
