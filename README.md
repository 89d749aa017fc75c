Hondarribia-LSU
===============

Hondarribia-LSU is the load-store unit and data cache of a single-core, in-order x86-compatible processor. It
takes one load or store a cycle from address generation, answers loads with 128 bits forwarded at byte
granularity from a 16-entry store queue or read from an 8 KB, 2-way write-back cache, drains one committed store a
cycle, and refills and evicts 64-byte lines over the bus interface. Both halves of a line-crossing access go through
in one pass. The block is one flat level, `lsu`, in ASAP7 at 850 MHz, with eight 128x64 data banks and two 32x46
tag macros.

![Routed block](doc/layout.png)

The picture is the fifth full pass's routed block (`fifth-pass`, `make picture`); the sixth pass has the same
floorplan. The eight data banks stand in two
clusters on the south edge, the even banks at the west end and the odd banks at the east end, and the two tag macros
side by side at the centre of that edge. Each cluster's lane select and forward merge are built at the cluster, so
64 merged bits leave it for the rotate. doc/floorplan.rst derives the floorplan, and doc/design_review.rst keeps its
review.

The block is **not signed off**, and release 1.0 has not been made. The latest whole run is the sixth full pass
(`sixth-pass`, runs/route-sixth.rst): one `make signoff` in a clean clone at commit c563d41, from synthesis to the
sign-off steps, with the clock-tree repair now bounding fanout to 32 loads. Its `signoff run` proves the final
netlist equal to the RTL and to the synthesized netlist, meets setup in every mode and corner (+9.1 ps at SS), and
passes electrical (the fifth pass's slew miss is gone), routing, DRC, LVS, clocks, crossings, structure, gate-level
simulation, the bench, coverage, mutants, power and the IR drop of both peak loads; the project's skew script
reads 65.8 ps at SS and 41.2 ps at FF. Its verdict was SIGNOFF FAIL on `slack`, with hold short by 3.1 ps at FF on
6 scan links between flops of the odd eviction words, and on `electrical` only because that check's pending row
no longer had a miss under it (the row is removed). The hold miss stands in `signoff/pending` with its figure and
cause.

The ECO stage works on the routed database on parasitics extracted in a run of its own. It swaps threshold
flavours only: clock buffers for skew, then drivers for slew, cells on the worst setup and hold paths. A second
run adds cells and routes the changed nets again (`flow/eco_route.tcl`). It was off after the router left 321
violations on the fifth pass (runs/eco-route.rst) and 77 after 306 hold buffers on the sixth (`sixth-eco-route`,
runs/route-sixth.rst), and is now on with hold buffers only in front of the endpoints that the swaps leave under
2 ps. `make views` built the hand-off views from the final database of
`sixth-pass`; its timing models came within 2 ps of the database on all 132 port arcs compared.

The RTL changed after freeze for the floorplan, with the third pass's routing report and review rows F1 and F2 as
its reason, and again to clock the macros' gates from their shift groups (doc/specification.rst). Open items stand
in `signoff/pending`, and the known weaknesses of the verification in doc/verification.rst.

Targets
-------

Figures name the run that made them. `sixth-pass` is one `make signoff` in a clean clone at commit c563d41, with
the whole `signoff run` (recorded in runs/signoff.csv), the shift-peak run and the project's scripts on its final
database (runs/route-sixth.rst). `fifth-clock-eco`, `fifth-eco` and `fifth-pass` are the fifth pass's three
`make signoff` runs on one routed database (runs/route-fifth.rst). runs/runs.csv has every run.

| target | limit | measured | run |
|---|---|---|---|
| loads per cycle, line-crossing hits with forwarding | at least 1.0 | 1.000 | fifth-pass |
| store drains per cycle while committed stores wait | at least 1.0 | 1.000 | fifth-pass |
| load hit latency from the registered request | at most 5 cycles | 4 | fifth-pass |
| bench coverage, lines and branches | 90% | 100% (899 lines) and 100% (329 branches), one reasoned exclusion | fifth-pass |
| mutants caught (all / control) | 85% / 70% | 29 of 30 / 19 of 20 | fifth-pass |
| equivalence of the final and the synthesized netlists | every output, register and macro input | proved | sixth-pass |
| RTL comparison of the final netlist | every output, register and macro input | passes, 6 of 27,484 points on random runs | sixth-pass |
| cells as placed | about 48,000 (`SQ_ENTRIES` 8 to 16) | 44,071 at detailed placement with `SQ_ENTRIES` = 16, 53,624 after the clock tree, fanout bound and hold repair | sixth-pass |
| starting utilization, outline | 52%, 4.5:1, die at most 17,400 um2 | 51.6% from synthesis, 56.3% after global placement, 279.45 x 62.10 um die (17,354 um2) | fifth-pass |
| global route | no overflow | none | sixth-pass |
| setup, three modes, SS and FF, extracted | slack at least 0 | met, +9.1 ps at SS (-36.7 ps before the ECO's setup phase) | sixth-pass |
| hold, three modes, SS and FF, extracted | slack at least 0 | **missed**: -3.1 ps at FF on 6 scan links in the odd eviction words (fifth-clock-eco: +2.0 ps) | sixth-pass |
| slew and capacitance | within the library limits | pass (fifth-clock-eco: 0.366 ns at SS on 33 scan-enable pins of one 79-load net) | sixth-pass |
| static IR drop per rail at 1.25 times the functional peak | 3% (2.4% at the peak) | 1.417% VDD, 1.233% VSS on 50.94 mW, at the tag macros | fifth-eco |
| static IR drop per rail at 1.25 times the shift peak | 3% (2.4% at the peak) | 0.290% VDD, 0.256% VSS on 10.98 mW | fifth-eco |
| routing, DRC and LVS | clean, DRC with no class beyond a stock block's | pass; the deck ran on a sample of the die's windows (run `fifth-pass` failed all three: its ECO had dropped the router's patches) | fifth-clock-eco |
| clock ports and clock pins | sign-off's port skew and slew limits | pass: port skew 32.0 ps at SS, clock-pin slew 54.5 ps at TT | fifth-clock-eco |
| SLVT share of cells | at most 35% | 7.9% | sixth-pass |
| hold buffers | under 8% of cell area | 6.19% (6,769 buffers, 493.7 um2) | sixth-pass |
| core-clock skew over every `clk` sink | within 80 ps | 65.8 ps slow, 41.2 ps fast, extracted | sixth-pass |
| scan chains | 16, lengths within 2%, each in one shift group | 16 chains of 536 or 537 flops (spread 0.19%), four a group | fifth-pass |
| staggered shift simulation through every chain | passes on the final netlist | passes | sixth-pass |
| four-state reset simulation | no control output unknown | passes on the synthesized and final netlists | sixth-pass |


Building and testing
--------------------

The tools are the installed ASAP7 kit, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its built-in
SystemVerilog front end, Verilator, Icarus Verilog, OpenROAD and KLayout, and the sign-off command `signoff`, which
the project needs and does not contain. `make model` also needs Debian's `rumur`.

CI runs `.ci/run`, which calls `make test`.

| command | what it does |
|---|---|
| `make test` | the CI test: reference-model tests, `signoff` lock, design, bench, coverage and mutants, the flow through global placement with the scan chains, `signoff --early` on the placed database, the floorplan check and the scan chain check |
| `make model` | the two Murphi models of the ordering and replay rules (outside CI) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final` | the flow stages to GDS, each restarted only when its inputs' content changes; `make eco` swaps threshold flavours on the routed database for clock skew, slew, setup and hold, on parasitics extracted in a run of its own; `make` alone builds to GDS |
| `make congestion-picture` | doc/congestion.png, the global-route congestion map |
| `make signoff` | rebuilds to GDS where needed, then runs side by side `signoff` on the functional peak, its power and IR on the shift peak, the staggered shift simulation, the four-state reset simulations and the measuring scripts (hours; outside CI) |
| `make views` | the hand-off views from the final database: GDS, abstract LEF with a pin list, timing models of the func and shift modes at both corners checked against the database, netlist, SPEF, SDC, the scan definition and the IR reports of both peak loads |
| `make measure`, `make scan-sim`, `make reset-sim`, `make check-chains` | the project's own checks one at a time; `make measure` gives skew, cell shares and the final timing of each corner in a run of its own |

Contents
--------

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `macros/` | behavioural models of the two register-file macros, written from their LEF and Liberty pins |
| `tb/` | the self-checking top-level testbench, and the four-state reset bench under `tb/reset/` |
| `model/` | Murphi protocol models and the Python reference model |
| `tests/cases/` | transaction cases for the reference model |
| `tests/scan/` | the staggered shift simulation of a gate netlist |
| `constraints/` | SDC by mode (`func`, `capture`, `shift`) and the flow's merged-mode SDC |
| `flow/` | OpenROAD-flow-scripts configuration and the project's Tcl and Python hooks |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, floorplan, design review, integration notes, models |
| `runs/` | the run table and a record of each run that decided something |
