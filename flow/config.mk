FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# DESIGN
export DESIGN_NAME = lsu
export PLATFORM = asap7
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))'))
export SDC_FILE = $(PROJECT_DIR)/constraints/lsu_flow.sdc

MACRO_NAMES = fakeregfile_128x64 fakeregfile_32x46
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# The flow's own metric reports repeat what flow/place_report.tcl gives and cost half a minute a stage.
export SKIP_REPORT_METRICS = 1

# CORNERS
# Synthesis maps at the slow corner. The back end repairs slow and fast together, and the macros
# have a typical view only, which serves both corners under a 10% derate in the SDC.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ASAP7_USE_VT = LVT RVT SLVT

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ADDER_MAP_FILE =

# FLOORPLAN
# Outline and core from synthesis at 52% utilization and 4.5:1 (flow/outline.py).
export DIE_AREA = 0 0 279.450 62.100
export CORE_AREA = 1.08 1.08 278.370 61.020
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/prepare_netlist.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# Wire estimates of every stage from here on, raised to the routed figure
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_parasitics.tcl
export PLACE_DENSITY_LB_ADDON = 0.20
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/shift_groups.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/release_channels.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_report.tcl

# The flow's repairs keep slews 10% under the 320 ps limit. In the fourth pass, the scan-enable
# pins of five store-queue flops came out at 320.9 ps at SS on extracted wires after repairs on
# estimated ones had left them under the limit.
export SLEW_MARGIN = 10

# CLOCK TREE
# Timing repair after the tree runs in flow/cts_repair.tcl, after the SDC is read again.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_setup.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LSU_FLOW_SDC = $(SDC_FILE)

# The repair on the built tree also bounds fanout (flow/cts_repair.tcl): a 79-load scan-enable net
# left the fifth pass 46 ps over the slew limit on routed wires that the estimate had under it.
export LSU_MAX_FANOUT = 32

# Routed hold between registers came out up to 13 ps below the estimate after the tree in the
# fourth pass (7.8 ps short at FF), but a 15 ps margin took the hold buffers from 6.4% to 10.6% of
# the cell area (8% at most). The margin stays at 5 ps, and the ECO on the routed database mends
# what routing costs.
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 5

# Leaf clusters of at most 20 registers within 25 um. With the builder's own choice of 50 um, one
# leaf of group 1 took u_miss.fill_credit 57 um away from its ten other flops, and after routing that
# port register stood 87 ps from the mean arrival.
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 25

# ROUTING
# FastRoute had not cleared the last overflow after 30 congestion passes and then started 30 more
# with the clock rules relaxed. It stops after ten passes instead and leaves what is left to the
# detailed router, which has the tracks that the layer adjustments hold back.
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_setup.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose

# The flow's repair at global route reroutes every changed net incrementally, and in the first pass
# that route had not ended after 45 minutes in the congested east mouth. Setup and hold are
# repaired on the clock tree, and what routing costs is left to an ECO on the routed database.
export SKIP_INCREMENTAL_REPAIR = 1

# The platform has no antenna diode, so the repair at global route can only report, and it found no
# violation in the first and second passes. With overflow left, the routes were gone after it and
# the next parasitic estimate stopped with EST-0005. Antennas are checked after detailed routing.
export SKIP_ANTENNA_REPAIR = 1

# DETAILED ROUTING
# On the central macro row the search-and-repair passes took 9 to 35 minutes each and still left
# 876 violations after pass 10 in the congested strip. The bank clusters leave global route with no
# overflow, so later passes should be short. The router stops once clean, and after pass 15 at most.
export DETAILED_ROUTE_END_ITERATION = 15

# The platform has no antenna diode, so the flow's repair rounds after routing could insert nothing,
# and each round would route the block again. The flow's check_antennas and the sign-off antenna
# check report what is left.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# ECO
# The ECO on the routed database runs on the flow's eight threads, a fixed count, so that it repeats
# exactly. Its first run (flow/eco.tcl) swaps threshold flavours: clock buffers for skew, then
# drivers for slew, then one cell on the worst path per iteration for setup and for hold, each to
# 2 ps over the SDC's requirement.
export ECO_THREADS = 8
# The clock swaps aim at 70 ps of skew at SS, 10 ps inside the target.
export ECO_SKEW_TARGET = 70
export ECO_SKEW_ITERATIONS = 200
export ECO_SETUP_MARGIN = 2
export ECO_SETUP_ITERATIONS = 600
export ECO_HOLD_MARGIN = 2
export ECO_HOLD_ITERATIONS = 600

# The second run (flow/eco_route.tcl) adds cells for what the swaps leave and routes the nets that
# they change. On the fifth pass's routed database it split the two scan-enable nets over the slew
# limit and added 190 hold buffers, and on the sixth pass's it added 306 hold buffers for 6 failing
# endpoints; in both, the router, given the hundreds of changed nets among locked cells, stopped on
# pins without an access point and then held 321 and 77 violations (runs fifth-eco-route and
# sixth-eco-route, runs/eco-route.rst and runs/route-sixth.rst). It now buffers only the endpoints
# that miss hold.
export ECO_ROUTE = 1
# A net over its slew limit is split among buffers of at most ECO_SLEW_FANOUT loads each. Each hold
# endpoint with less than ECO_HOLD_ENDPOINT_SLACK ps gets up to ECO_HOLD_CHAIN buffers of
# ECO_HOLD_BUFFER in front of its pin, until it has ECO_INSERT_HOLD_MARGIN ps on the placement
# estimate of the new nets. The router then routes the changed nets, for at most
# ECO_ROUTE_END_ITERATION passes, as many as the detailed route allows. A start that stops on a pin
# without an access point (DRT-1231) is followed by another with that pin's net unrouted,
# ECO_ROUTE_ATTEMPTS starts at most. Violations left at the end have the wires of the signal nets
# that they name removed and routed again, ECO_RIPUP_ROUNDS rounds at most: one round on the
# release 1.0 ECO database took the router's 9 violations to 0 (probe ripup-probe), also routing
# one clock leaf net again. Every start runs in an OpenROAD process of its own, because the router
# carries the markers of a stopped start into the report of the next one in the same process.
export ECO_SLEW_FANOUT = 20
export ECO_SLEW_BUFFER = BUFx6f_ASAP7_75t_L
# On the sixth pass's database the swaps left 6 hold endpoints under 0 ps, 26 under 2 ps (the swaps'
# own margin) and 317 under 4 ps, at either corner. In run r11-gate 23 endpoints still missed hold
# after three buffers each, so a chain may be six long.
export ECO_HOLD_ENDPOINT_SLACK = 2
export ECO_HOLD_CHAIN = 6
export ECO_HOLD_BUFFER = BUFx2_ASAP7_75t_R
export ECO_INSERT_HOLD_MARGIN = 4
export ECO_ROUTE_END_ITERATION = 15
export ECO_ROUTE_ATTEMPTS = 4
export ECO_RIPUP_ROUNDS = 2

# HOLD ECO
# Rounds on the routed database after the ECO (flow/hold_eco.tcl), each on parasitics extracted from
# the routed wires. Every endpoint under HOLD_ECO_ENDPOINT_SLACK ps at either corner is listed before
# any edit and gets at least HOLD_ECO_MIN_BUFFERS of the ECO's hold buffers in front of its pin, and
# more, HOLD_ECO_CHAIN at most, until it has HOLD_ECO_MARGIN ps on the placement estimate. In run
# release-1.3 the ECO's estimate judged six loads of req_addr[6] at +4.7 to +9.1 ps that missed hold
# at FF by up to 2.8 ps once routed. The changed nets are routed as in the ECO. After
# HOLD_ECO_ROUNDS rounds that changed the database, one more round must find no endpoint under 0 ps.
export HOLD_ECO_ENDPOINT_SLACK = 2
export HOLD_ECO_MIN_BUFFERS = 1
export HOLD_ECO_CHAIN = 6
export HOLD_ECO_MARGIN = 4
export HOLD_ECO_ROUNDS = 2

# SCAN ECO
# The kit has no scan flop with an asynchronous clear, so the acknowledge synchronizer's two
# DFFASRHQNx1 stages keep their plain master through the swap. The scan ECO gives each an
# SCAN_ECO_MUX in front of D, with scan data and scan_enable on A1 and A2 and the functional D and
# scan_enable inverted by one SCAN_ECO_INVERTER on B1 and B2, and chains both stages in order at the
# link of their shift group that adds the least wire. Capture and functional mode take D as before.
export SCAN_ECO_MUX = AO22x1_ASAP7_75t_R
export SCAN_ECO_INVERTER = INVx1_ASAP7_75t_R

# FINISH
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl

