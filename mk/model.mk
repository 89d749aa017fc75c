# MODEL CHECKING AND REFERENCE MODEL

MODEL_OUT := build/model
MODEL_NAMES := messages pipeline
RUMUR_OPTIONS := --threads 3 --deadlock-detection off --pack-state off --scalarset-schedules off --set-capacity 1073741824
MODEL_CC := cc -std=c11 -O2 -mcx16

.PHONY: model model-test $(MODEL_NAMES:%=model-%)

model: $(MODEL_NAMES:%=model-%)

# The verifier exits non-zero on any error. A run past five minutes is a failure.
$(MODEL_NAMES:%=model-%): model-%: model/lsu_%.m
	mkdir -p $(MODEL_OUT)
	command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	rumur $(RUMUR_OPTIONS) --output $(MODEL_OUT)/$*.c $<
	$(MODEL_CC) -o $(MODEL_OUT)/$* $(MODEL_OUT)/$*.c -lpthread
	timeout 300 $(MODEL_OUT)/$* > $(MODEL_OUT)/$*.log; status=$$?; tail -n 8 $(MODEL_OUT)/$*.log; test $$status -eq 0

model-test:
	python3 -B model/test_lsu.py
