Hondarribia-LSU
===============

Hondarribia-LSU is the load-store unit and data cache of a single-core, in-order x86-compatible processor. It
takes one load or store a cycle from address generation, answers loads with 128 bits forwarded at byte
granularity from a 16-entry store queue or read from an 8 KB, 2-way write-back cache, drains one committed store a
cycle, and refills and evicts 64-byte lines over the bus interface. Both halves of a line-crossing access go through
in one pass. The block is one flat level, `lsu`, in ASAP7 at 850 MHz, with eight 128x64 data banks and two 32x46
tag macros.

![Routed block](doc/layout.png)

The picture is the routed block of run `sixth-hold-eco` (`make picture`), which run `release-pass` repeats. The
eight data banks stand in two clusters on the south edge, the even banks at the west end and the odd banks at the
east end, and the two tag macros side by side at the centre of that edge. Each cluster's lane select and forward
merge are built at the cluster, so 64 merged bits leave it for the rotate. doc/floorplan.rst derives the floorplan,
and doc/design_review.rst keeps its review.

The block is **signed off**: run `release-pass`, one `make signoff` in a clean clone at commit 3b1216f, from
synthesis to the sign-off steps, gave SIGNOFF PASS (28 checks passed, 6 not applicable). The flow places and routes with the
clock-tree repair bounding fanout to 32 loads, and an ECO stage on the routed database works on parasitics extracted
in a run of its own: its first run swaps threshold flavours (clock buffers for skew, then drivers for slew, cells on
the worst setup and hold paths), and its second (`flow/eco_route.tcl`) puts one hold buffer in front of each
endpoint that the swaps leave under 2 ps (26 endpoints) and routes only the nets it changes. `make views` built the
hand-off views from the final database; doc/integration.rst has the integration notes.

What is open: the floorplan check's count of nets across the clusters' inner edges (`signoff/pending`), and, on the
final database, 9 violations that the router's own report kept at three of the ECO's hold buffers (3 shorts on M2)
while sign-off's routing check read none and DRC and LVS passed (runs/route-sixth.rst). A round that routes the nets
of such violations again ended with none in a probe (`ripup-probe`); it is written (`ECO_RIPUP_ROUNDS` in flow/config.mk) but off until a whole run takes it to sign-off.

The RTL changed after freeze for the floorplan, with the third pass's routing report and review rows F1 and F2 as
its reason, and again to clock the macros' gates from their shift groups (doc/specification.rst). The known
weaknesses of the verification are in doc/verification.rst.

Release 1.0
-----------

Release 1.0 is built from commit 3b1216f, whose `make signoff` is run `release-pass`; the commits after it add only
records, documents, the layout picture and the ECO's rip-up round, which is off. `signoff run signoff/lsu.toml --release` on that run's database gave
SIGNOFF PASS (29 checks passed, the record of runs/signoff.csv among them). The hand-off views are built by `make views` and are not committed (doc/integration.rst, section
Hand-off views).

Targets
-------

Figures name the run that made them. `release-pass` is one `make signoff` in a clean clone at commit 3b1216f, with
the whole `signoff run` (recorded in runs/signoff.csv), the shift-peak run and the project's scripts on its final
database (runs/route-sixth.rst). `sixth-pass` is the same flow before the ECO's hold buffers, and `fifth-clock-eco`,
`fifth-eco` and `fifth-pass` are the fifth pass's three `make signoff` runs on one routed database
(runs/route-fifth.rst). runs/runs.csv has every run.

| target | limit | measured | run |
|---|---|---|---|
| loads per cycle, line-crossing hits with forwarding | at least 1.0 | 1.000 | release-pass |
| store drains per cycle while committed stores wait | at least 1.0 | 1.000 | release-pass |
| load hit latency from the registered request | at most 5 cycles | 4 | release-pass |
| bench coverage, lines and branches | 90% | 100% (899 lines) and 100% (329 branches), one reasoned exclusion | release-pass |
| mutants caught (all / control) | 85% / 70% | 29 of 30 / 19 of 20 | release-pass |
| equivalence of the final and the synthesized netlists | every output, register and macro input | proved | release-pass |
| RTL comparison of the final netlist | every output, register and macro input | passes, 6 of 27,484 points on random runs | release-pass |
| cells as placed | about 48,000 (`SQ_ENTRIES` 8 to 16) | 44,071 at detailed placement with `SQ_ENTRIES` = 16, 53,624 after the clock tree, fanout bound and hold repair, 53,650 after the ECO | sixth-pass, release-pass |
| starting utilization, outline | 52%, 4.5:1, die at most 17,400 um2 | 51.6% from synthesis, 279.45 x 62.10 um die (17,354 um2) | release-pass |
| global route | no overflow | none | release-pass |
| setup, three modes, SS and FF, extracted | slack at least 0 | met, +9.1 ps at SS | release-pass |
| hold, three modes, SS and FF, extracted | slack at least 0 | met, +2.0 ps at FF, +11.0 ps at SS (sixth-pass: -3.1 ps at FF before the ECO's hold buffers) | release-pass |
| slew and capacitance | within the library limits | pass, worst slew 0.294 ns at SS against 0.32 | release-pass |
| static IR drop per rail at 1.25 times the functional peak | 3% (2.4% at the peak) | 1.418% VDD, 1.233% VSS at the peak on 51.0 mW, at the tag macros | release-pass |
| static IR drop per rail at 1.25 times the shift peak | 3% (2.4% at the peak) | 0.305% VDD, 0.270% VSS at the peak on 11.02 mW | release-pass |
| routing, DRC and LVS | clean, DRC with no class beyond a stock block's | pass; the deck ran on 40 of the die's 196 windows; the router's own report kept 9 violations (see above) | release-pass |
| clock ports and clock pins | sign-off's port skew and slew limits | pass: port skew 29.2 ps at SS, clock-pin slew 49.6 ps at TT | release-pass |
| SLVT share of cells | at most 35% | 7.9% | release-pass |
| hold buffers | under 8% of cell area | 6.21% (6,795 buffers, 495.6 um2) | release-pass |
| core-clock skew over every `clk` sink | within 80 ps | 65.8 ps slow, 41.2 ps fast, extracted | release-pass |
| scan chains | 16, lengths within 2%, each in one shift group | 16 chains of 536 or 537 flops (spread 0.19%), four a group | fifth-pass |
| staggered shift simulation through every chain | passes on the final netlist | passes | release-pass |
| four-state reset simulation | no control output unknown | passes on the synthesized and final netlists | release-pass |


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
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final` | the flow stages to GDS, each restarted only when its inputs' content changes; `make eco` swaps threshold flavours on the routed database for clock skew, slew, setup and hold, on parasitics extracted in a run of its own, then buffers the hold endpoints left under 2 ps and routes the nets it changed; `make` alone builds to GDS |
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
