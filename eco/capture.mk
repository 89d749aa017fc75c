# CAPTURE-MODE CHECK
# The CROSSING bit of release 1.2 is a spare flop on no chain. With its output unknown, scan_mode
# high and scan_enable low, the S2 forward term, read data bit 0 and every flop, macro and port in
# its fanout must stay known (scripts/check_capture.py). The target builds nothing and fails on a
# missing netlist.
CAPTURE_NETLIST ?= $(FLOW_WORK)/results/asap7/lsu/cross_forward/6_final.v
CAPTURE_OUT ?= build/capture

.PHONY: capture-check

capture-check:
	@mkdir -p $(CAPTURE_OUT)
	set -o pipefail; python3 scripts/check_capture.py $(CAPTURE_NETLIST) --out $(CAPTURE_OUT) | tee $(CAPTURE_OUT)/capture_check.txt
