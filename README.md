Hondarribia-LSU
===============

Hondarribia-LSU is the load-store unit and data cache of a single-core, in-order x86-compatible processor. It
takes one load or store a cycle from address generation, answers loads with 128 bits forwarded at byte
granularity from a 16-entry store queue or read from an 8 KB, 2-way write-back cache, drains one committed store a
cycle, and refills and evicts 64-byte lines over the bus interface. Both halves of a line-crossing access go through
in one pass. The block is one flat level, `lsu`, in ASAP7 at 850 MHz, with eight 128x64 data banks and two 32x46
tag macros.

![Routed block](doc/layout.png)

The picture is the routed block of run `release-1.4-scan` (`make picture`). The eight data banks stand in two
clusters on the south edge, the even banks at the west end and the odd banks at the east end, and the two tag
macros side by side at the centre of that edge. Each cluster's lane select and forward merge are built at the
cluster, so 64 merged bits leave it for the rotate. doc/floorplan.rst derives the floorplan, and doc/design_review.rst
keeps its review.

Release 1.4 is **signed off**, with full scan. It is release 1.3's layout with the scan ECO stage added: the two
stages of the register port's acknowledge synchronizer, which have an asynchronous clear and so no scan twin in
ASAP7, each take a scan mux in front of D and join chain 1, so every functional flop is on a chain and no capture
pattern has to mask a register-port flop (review row G10). Run `release-1.4-scan` ran the scan ECO and finish on
the routed database of `release-1.3-hold`, in the same clone with every earlier stage's hash unchanged, and
`make signoff` at commit 5d5be0c gave SIGNOFF PASS (28 checks passed) with all eight steps passing.
`signoff run signoff/lsu.toml --release` on that database gave SIGNOFF PASS (29 checks, the record of
runs/signoff.csv 22 of 22 among them), and `make views` passed 7 of 7 steps, with 132 model arcs within 1.0 ps.
Release 1.4 is built from commit 5d5be0c by `make signoff`. Its build reused the stages of `release-1.3` up to the
ECO and the hold ECO of `release-1.3-hold`, whose input hashes the commit leaves unchanged; one clean clone
building every stage at 5d5be0c was not run.

The block carries 57 clusters of spare cells for metal-only changes. The flow places and routes with the
clock-tree repair bounding fanout to 32 loads. An ECO stage on the routed database works on parasitics extracted in
a run of its own: its first run swaps threshold flavours (clock buffers for skew, then drivers for slew, cells on
the worst setup and hold paths), and its second (`flow/eco_route.tcl`) puts hold buffers in front of each endpoint
that the swaps leave under 2 ps and routes only the nets it changes, each route start in an OpenROAD process of its
own. The hold ECO stage (`flow/hold_eco.tcl`) then works in rounds, each on a new extraction of the routed wires:
every endpoint under 2 ps gets at least one hold buffer, and the changed nets are routed again, until a round finds
none under 2 ps, or after two changing rounds none under 0 ps. The scan ECO stage (`flow/scan_eco.tcl`) last puts
a scan mux in front of each of the two flops that have no scan twin, the stages of the register port's acknowledge
synchronizer, chains them into a chain of group 0, routes the nets it changed and fails on any setup or hold miss
on the extracted wires. `make views` builds the hand-off views from the final database; doc/integration.rst has
the integration notes.

What is open: the floorplan check's count of nets across the clusters' inner edges (`signoff/pending`). Hold at FF
is met with little margin: three endpoints are left between 0 and 2 ps by the hold ECO's last round, and sign-off
reads the worst at +1.1 ps in func (doc/integration.rst, Open items). Not run for releases 1.3 and 1.4: the
protocol models, the metal trial on the new database and the seed sweeps of the random runs.

The RTL changed after freeze for the floorplan, with the third pass's routing report and review rows F1 and F2 as
its reason, again to clock the macros' gates from their shift groups (doc/specification.rst), and for release 1.3.
Release 1.4 changes no RTL. The known weaknesses of the verification are in doc/verification.rst.

Release 1.4
-----------

Release 1.4 keeps release 1.3's RTL, function, ID 0x4C53_5502 and layout up to the hold ECO. The scan ECO stage
(`flow/scan_eco.tcl`) puts an `AO22x1` in front of each acknowledge synchronizer stage's D, selected by
`scan_enable` through one `INVx1`, chains the first stage and then the second into chain 1 between
`u_load_queue.older[5][10]` and `u_regport.request_address[0]`, and routes the six changed nets (runs/release-1.4.rst).
In capture and functional mode both stages take their functional D. Software cannot tell 1.3 from 1.4, since only
the test logic differs. Figures of run `release-1.4-scan`, with release 1.3's beside them:

| figure | release 1.3 (`release-1.3-hold`) | release 1.4 (`release-1.4-scan`) |
|---|---|---|
| full scan | not met: 8,584 of 8,586 flops on a chain, the synchronizer's two stages in none | met: 8,586 of 8,586, two of them through a scan mux |
| sign-off | SIGNOFF PASS, 28 checks; `--release` 29 | SIGNOFF PASS, 28 checks; `--release` 29 |
| setup SS, hold FF (func; capture and shift) and SS | +7.3, +0.9; +1.6, +11.6 ps | +7.3, +1.1; +1.4, +11.6 ps |
| chains | 536 to 537 flops, spread 0.19% | 536 to 538 flops, spread 0.37% |
| staggered shift simulation | 4,292 shift edges | 4,300 shift edges |
| cells placed | 53,564 | 53,567 (two AO22x1 and one INVx1 more) |
| scan ECO route | no such stage | 6 nets, 36.0 min, 0 violations |

Power and IR drop at both peaks, skew, the SLVT share, hold buffers and spares give release 1.3's figures of the
table below, to the digits given there.

| change since 1.3 | commits |
|---|---|
| the scan ECO stage after the hold ECO, with its end check on extracted parasitics; the hold ECO writes `5_5_hold_final.odb` | 97f27b6, 57c7901 |
| the chain check again requires every flop outside the phase counter and the spares on a chain, and follows a scan mux whose select it traces to `scan_enable`; CI checks the placed database with the splice applied | 97f27b6 |
| the scan definition names the pin through which the two stages take scan data; the specification, interface and review row G10 | 5d5be0c |

Release 1.3
-----------

Release 1.3 leaves the acknowledge synchronizer's two stages out of every chain, so it does not meet full scan, and
its chain check leaves them out too. Release 1.4 replaces it. Release 1.3 is built from commit 61b4cf9 by `make
signoff`, whose run `release-1.3-hold` gave SIGNOFF PASS (28 checks) and SIGNOFF PASS with `--release` (29
checks); its sign-off holds no check of full scan.

Release 1.3 is laid out again from sources that carry release 1.2's function, CROSSING at 0x08, the ID
0x4C53_5502 and the drain hold, so the layout no longer needs 1.2's metal-only change. It mends the register port
across a core reset (review rows G1 to G3, G5 and G6). A core reset clears the acknowledge synchronizer at once, so
`reg_ack` never rises during the reset and a request still pending is performed after it, and `reg_ack` crosses to
`clk` so that an acknowledged request is never captured again. Its functional-peak power and IR figures come from
a window that holds a line-crossing 16-byte load, forwarding, a store drain and a fill beat in every cycle (row G4).
The flow's merged SDC takes the earliest change of `scan_mode` and `scan_enable` from the mean clock arrival, the fix
of runs/measure-hold.rst.

Release 1.3 is laid out by run `release-1.3` and finished by the hold ECO of run `release-1.3-hold`, whose figures
these are, with release 1.2's beside them:

| figure | release 1.2 (`release-1.2`) | release 1.3 (`release-1.3-hold`) |
|---|---|---|
| sign-off | SIGNOFF PASS, 29 checks with frozen; `--release` 30 | SIGNOFF PASS, 28 checks; `--release` 29 |
| setup SS, hold FF and SS | +2.4, +1.9, +10.2 ps | +7.3, +0.9, +11.6 ps (`release-1.3` before the hold ECO: hold FF -2.8 ps) |
| skew slow and fast, extracted | 66.3, 44.2 ps | 66.0, 30.4 ps |
| functional peak power, IR drop VDD and VSS | 51.3 mW, 1.422%, 1.237% (a lighter window) | 58.3 mW, 1.559%, 1.255% |
| shift peak power, IR drop VDD and VSS | 11.10 mW, 0.266%, 0.257% | 10.79 mW, 0.267%, 0.270% |
| SLVT, hold buffers | 7.8%, 6.35% | 7.9%, 5.89% |
| ECO hold buffers, detailed route | 149, 113.9 min | ECO 13, hold ECO 10 and 3 in two rounds; 95.4 min; every route start ending at 0 violations |
| staggered shift simulation, reset simulations | pass | pass, 4,292 shift edges |
| spares, worst reach | 548 unused, 19.1 um | 570, 15.2 um |


| change since 1.2 | commits |
|---|---|
| the sources carry release 1.2's RTL, model and bench cases | bd74af4 (its `lsu_regport.sv` is 1.1's, so it does not elaborate alone; the register port's part came with bfe6210) |
| the register port across a core reset: the pending request, the cleared acknowledge synchronizer, `reg_ack` to `clk`, `reg_rdata` following the read data register while a transfer waits | bfe6210, 262fe1f, 7dd78cb |
| the clear's 500 ps bound, given from the clock | 262fe1f, ef8d4b2 |
| the flow SDC's test controls against the mean clock arrival | af1c430 |
| the clock tree: the register-port clock mux never moves onto the group gate's own output | a29b683 |
| the hold ECO stage on the routed database, in rounds on extracted parasitics | 61589e9, f124e0b |
| `make signoff` and `make views` judge the flow's final database; release 1.2's make files move to `eco/`; the chain check leaves out the two asynchronously cleared flops | e75b6d7 |
| the bench's sweep of register transfers against core resets, its `reg_rdata` and held-acknowledge checks | ba81e66, f4576c7, 9bfa6e4 |
| the power window of the workload run, its per-cycle check and three-word drains; a line-crossing store stream behind a full queue (catches mutant 97) | 8931a83, a73474e, 30594e1 |
| the interface's eight clarifications | 9b87a13 |

Release 1.2
-----------

Release 1.2 added CROSSING, the ID 0x4C53_5502 and the drain hold as a metal-only change on release 1.1's final
database, 22 spare cells and seven pins of existing cells reconnected by `eco/cross_forward.tsv`. It is built from
commit 669b428 by `make signoff`, whose run is `release-1.2`: SIGNOFF PASS on `signoff/lsu_cross_forward.toml` (29
checks) and SIGNOFF PASS with `--release` (30 checks, record 22 of 22) (runs/release-1.2.rst). Its change file,
patches, design file, configuration and make files stay in the tree, outside the build and CI, and run at commit
1607712, where `make signoff` builds release 1.1 and makes the change.

Release 1.1
-----------

Release 1.1 is built from commit 9fee852, whose `make signoff` in a clean clone is run `release-1.1`.
`signoff run signoff/lsu.toml --release` on that run's database gave SIGNOFF PASS (29 checks passed, the record of
runs/signoff.csv among them). It keeps the RTL, the outline, the 52% start and every limit of 1.0
(runs/release-1.1.rst).

| change since 1.0 | commits |
|---|---|
| 57 clusters of ten spare cells (two NAND2, two NOR2, two inverters, AOI22, OAI22, buffer, flop) placed after global placement, each flop on the nearest leaf of its group's tree, held by `scripts/check_spares.py`; `make views` lists them | bc5443a, 2340b85, 3ad9b41, f297651 |
| every detailed-route start of the ECO in an OpenROAD process of its own, since the router carried the markers of a stopped start into the next start's report (the 9 violations that 1.0's report kept); the rip-up round on | bc5443a, 93f0d05 |
| a clock gate's lone root buffer more than 4 um away moves beside the gate before balancing; ECO hold chains up to six buffers | 9fee852 |
| the metal-only change procedure (`make metal-eco`, `signoff/lsu_eco.toml`), tried once | 6b3cd41, 99c9039 |
| the timing record of every mode and corner (`make timing-record`) | 1f82a73, 99c9039 |

The commits after 9fee852 add records, documents, the metal-only procedure and the timing record. They also
reword comments and log messages of the ECO's routing scripts, which changes no result but the ECO stage's input
hash, so a build at a later commit runs the ECO stage again. Release 1.0 stays buildable from commit 3b1216f.

Release 1.0
-----------

Release 1.0 is built from commit 3b1216f, whose `make signoff` is run `release-pass`. `signoff run signoff/lsu.toml
--release` on that run's database gave SIGNOFF PASS (29 checks passed, the record of runs/signoff.csv among them).
The hand-off views of both releases are built by `make views` and are not committed (doc/integration.rst, section
Hand-off views).

Targets
-------

Figures name the run that made them. `release-1.3` is `make final` at commit 6b11dca in one clone, with every stage
from synthesis run for that commit's sources; `release-1.3-hold` is the hold ECO and finish on that build;
`release-1.4-scan` is the scan ECO and finish on that build at 57c7901, `make signoff` at 5d5be0c, `signoff run
--release`, `make views` and `make timing-record` on its final database (runs/release-1.3.rst, runs/release-1.4.rst).
Release 1.3's figure from run `release-1.3-hold` stands in parentheses where 1.4 changed it. runs/runs.csv has every
run.

| target | limit | measured | run |
|---|---|---|---|
| loads per cycle, line-crossing hits with forwarding | at least 1.0 | 1.000 | release-1.4-scan |
| store drains per cycle while committed stores wait, line-crossing pairs included | at least 1.0 | 1.000 | release-1.4-scan |
| load hit latency from the registered request | at most 5 cycles | 4 | release-1.4-scan |
| bench coverage, lines and branches | 90% | 100% (920 lines) and 100% (341 branches), one reasoned exclusion | release-1.4-scan |
| mutants caught (all / control) | 85% / 70% | 29 of 30 / 19 of 20 | release-1.4-scan |
| equivalence of the final and the synthesized netlists | every output, register and macro input | proved, 8,611 registers, 291 outputs, 1,380 macro inputs | release-1.4-scan |
| RTL comparison of the final netlist | every output, register and macro input | passes, 6 of 27,496 compare points on random runs | release-1.4-scan |
| cells as placed | about 48,000 (`SQ_ENTRIES` 8 to 16) | 43,702 synthesized, 53,567 at the end with 570 spares (1.3: 53,564) | release-1.4-scan |
| spare cells | about 1% of the cells, every free point within about 20 um of each kind | 570 unused, 1.06%, within 15.2 um | release-1.4-scan |
| starting utilization, outline | 52%, 4.5:1, die at most 17,400 um2 | 51.6% from synthesis, 279.45 x 62.10 um die (17,354 um2) | release-1.3 |
| global route | no overflow | none, 551,024 um | release-1.3 |
| setup, three modes, SS and FF, extracted | slack at least 0 | met, +7.3 ps at SS | release-1.4-scan |
| hold, three modes, SS and FF, extracted | slack at least 0 | met: +1.1 ps at FF in func, +1.4 ps in capture and shift, +11.6 ps at SS (1.3: +0.9, +1.6, +11.6; `release-1.3` before the hold ECO: -2.8 ps at FF) | release-1.4-scan |
| slew and capacitance | within the library limits | pass | release-1.4-scan |
| static IR drop per rail at 1.25 times the functional peak | 3% (2.4% at the peak) | 1.559% VDD at bank 7, 1.255% VSS at the peak on 58.3 mW, a window with all four streams in each of its 14 cycles | release-1.4-scan |
| static IR drop per rail at 1.25 times the shift peak | 3% (2.4% at the peak) | 0.267% VDD, 0.270% VSS at the peak on 10.79 mW | release-1.4-scan |
| routing, DRC and LVS | clean, DRC with no class beyond a stock block's | pass; detailed route ended at 0 violations, and so did the ECO's second route start, both hold-ECO rounds and the scan ECO | release-1.4-scan |
| clock ports and clock pins | sign-off's port skew and slew limits | pass: port skew 34.6 ps at SS, clock-pin slew 43.6 ps at TT | release-1.4-scan |
| SLVT share of cells | at most 35% | 7.9% | release-1.4-scan |
| hold buffers | under 8% of cell area | 5.89% | release-1.4-scan |
| core-clock skew over every `clk` sink | within 80 ps | 66.0 ps slow, 30.4 ps fast, extracted | release-1.4-scan |
| scan chains | 16, lengths within 2%, each in one shift group; full scan | 16 chains of 536 to 538 flops (spread 0.37%), four a group; every functional flop on a chain, the acknowledge synchronizer's two stages through scan muxes; spares and the phase counter in none (1.3: the two stages in none) | release-1.4-scan |
| staggered shift simulation through every chain | passes on the final netlist | passes, 4,300 shift edges | release-1.4-scan |
| four-state reset simulation | no control output unknown | passes on the synthesized and final netlists | release-1.4-scan |
| hand-off views | GDS, abstract, timing models, netlist, SPEF, SDC, scan definition, IR reports | `make views`, 7 of 7 steps, 132 model arcs within 1.0 ps of the database | release-1.4-scan |

Building and testing
--------------------

The tools are the installed ASAP7 kit, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its built-in
SystemVerilog front end, Verilator, Icarus Verilog, OpenROAD and KLayout, and the sign-off command `signoff`, which
the project needs and does not contain. `make model` also needs Debian's `rumur`.

CI runs `.ci/run`, which calls `make test`.

| command | what it does |
|---|---|
| `make test` | the CI test: reference-model tests, `signoff` lock, design, bench, coverage and mutants, the flow through global placement with the scan chains and spare cells, `signoff --early` on the placed database, the floorplan check, the scan chain check (on the placed database with the scan ECO's splice applied), the spare-cell check and the bank write test |
| `make model` | the two Murphi models of the ordering and replay rules (outside CI) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make hold-eco`, `make scan-eco`, `make final` | the flow stages to GDS, each restarted only when its inputs' content changes; `make eco` swaps threshold flavours on the routed database for clock skew, slew, setup and hold, on parasitics extracted in a run of its own, then buffers the hold endpoints left under 2 ps and routes the nets it changed; `make hold-eco` buffers, in rounds on a new extraction of the routed wires each, every endpoint under 2 ps and routes the nets it changed; `make scan-eco` chains the two flops without a scan twin through scan muxes and routes the nets it changed; `make` alone builds to GDS |
| `make congestion-picture` | doc/congestion.png, the global-route congestion map |
| `make signoff` | rebuilds to GDS where needed, then runs eight steps side by side on the final database: `signoff` on the functional peak, its power and IR on the shift peak, the staggered shift simulation, the four-state reset simulations on the synthesized and final netlists, the measuring scripts, and the chain and spare checks (hours; outside CI) |
| `make views` | the hand-off views from the final database: GDS, abstract LEF with a pin list, timing models of the func and shift modes at both corners checked against the database, netlist, SPEF, SDC, the scan definition, the IR reports of both peak loads and the spare-cell list |
| `make metal-eco`, `make signoff-eco` | a metal-only change from a file in `eco/` on a copy of the final database, as a flow variant of its own, and its sign-off against the release with `signoff/lsu_eco.toml` |
| `make timing-record TIMING_RUN=NAME` | the worst setup and hold paths of every mode and corner and the twenty worst `func` endpoints at SS, timed as sign-off times them |
| `make measure`, `make scan-sim`, `make reset-sim`, `make check-chains`, `make check-spares` | the project's own checks one at a time; `make measure` gives skew, cell shares and the final timing of each corner in a run of its own |
| `make bank-write-test`, `make bank-write-test-mutant MUTANT=29` or `MUTANT=105` | the data banks' write sources on the RTL: every store shape drained from every store-queue entry, checking that a drain writes exactly the banks with a non-zero byte mask, then miss traffic with both fill buffers, dirty victims and drains on the fill words' banks, checking that every fill writes each word of its line exactly once; the second runs it on a copy with one of sign-off's two surviving mutants and passes when that mutant's check fails the run |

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
| `tests/bank_writes/` | the white-box test of the data banks' write sources on the RTL |
| `constraints/` | SDC by mode (`func`, `capture`, `shift`) and the flow's merged-mode SDC |
| `flow/` | OpenROAD-flow-scripts configuration and the project's Tcl and Python hooks |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `eco/` | change files for metal-only changes, and release 1.2's change file, patches, design file and make files, which run at commit 1607712 and are outside the build and CI |
| `doc/` | specification, interface, floorplan, design review, integration notes, models |
| `runs/` | the run table and a record of each run that decided something |
