Hondarribia-LSU
===============

Hondarribia-LSU is the load-store unit and data cache of a single-core, in-order x86-compatible processor. It
takes one load or store a cycle from address generation, answers loads with 128 bits forwarded at byte
granularity from a 16-entry store queue or read from an 8 KB, 2-way write-back cache, drains one committed store a
cycle, and refills and evicts 64-byte lines over the bus interface. Both halves of a line-crossing access go through
in one pass. The block is one flat level, `lsu`, in ASAP7 at 850 MHz, with eight 128x64 data banks and two 32x46
tag macros.

![Routed block](doc/layout.png)

The block is **not signed off**. The third full pass (runs/route-third.rst) routed the block, wrote its GDS and
ran the whole `signoff run`, which ended in SIGNOFF FAIL on eight checks: setup in `func` at SS (-385.6 ps) and
hold on scan paths in every mode, slew, clock-port skew and clock slew, the functional-peak IR drop (3.26%), and
routing, DRC and LVS in the strip above bank 3 and the tag column, where detailed routing left 1,745 violations
after seven passes, and the RTL comparison. Each miss stands in `signoff/pending` with its figure and cause. The
picture is that routed block: the macro row on the south edge with M6 running over it, logic in the west block,
the strip and the east block.

Since the third pass, the flow raises its wire estimates to the extracted figure, repairs slew and capacitance on
the built clock tree, and balances the gated clock subtrees after the tree builder (runs/estimate-rc.rst and
runs/cts-skew.rst). These changes are judged at the clock tree and global route, where the tree's skew reads 55.5 ps at SS and
30.9 ps at FF on estimated parasitics and the global-route overflow (370 gcells) is unchanged, and on a layout
routed for three passes only, where setup at SS reads -151.3 ps (TNS -25.5 ns) and the skew 86.5 ps at SS and
56.0 ps at FF. Every figure in the table below is the third pass's.

The RTL is frozen at commit 7d7e011 (the eviction chains along the bank row). No full pass has called for a later
RTL change, and any later change needs a reason from a report, a review or a failing test. Open items stand in
`signoff/pending`, and the known weaknesses of the verification are listed in doc/verification.rst.

Targets
-------

Figures name the run that made them. `rtl-bench` is `signoff run --only design,bench` on the current RTL,
`ci-function` the lock, design, bench, coverage and mutant checks of the CI run on the same RTL, `place-sq16` the
flow through detailed placement at 16 store-queue entries (runs/place-sq16.rst), and `third-pass` the third full
pass to GDS with its whole `signoff run` and the project's scripts on the final database (runs/route-third.rst).
runs/runs.csv has every run, and runs/signoff.csv the figures of the recorded sign-off run.

| target | limit | measured | run |
|---|---|---|---|
| loads per cycle, line-crossing hits with forwarding | at least 1.0 | 1.000 | rtl-bench |
| store drains per cycle while committed stores wait | at least 1.0 | 1.000 | rtl-bench |
| load hit latency from the registered request | at most 5 cycles | 4 | rtl-bench |
| bench coverage, lines and branches | 90% | 100% and 100%, one reasoned exclusion | ci-function |
| mutants caught (all / control) | 26 of 30 / 14 of 20 | 28 of 30 / 18 of 20 | ci-function |
| cells as placed | about 48,000 (`SQ_ENTRIES` 8 to 16) | 43,749 at detailed placement with `SQ_ENTRIES` = 16, 50,919 after the clock tree and hold repair | third-pass |
| starting utilization, outline | 52%, 4.5:1 | 51.6%, 279.45 x 62.10 um die | third-pass |
| setup, three modes, SS and FF, extracted | slack at least 0 | `func` SS -385.6 ps (1,911 endpoints), TT -15.1 ps, FF +190 ps; `capture` and `shift` met (missed) | third-pass |
| hold, three modes, SS and FF, extracted | slack at least 0 | -44.1 ps at SS to -65.4 ps at FF in every mode, 50 to 204 endpoints, all on scan inputs (missed) | third-pass |
| static IR drop per rail at 1.25 times the functional peak | 3% (2.4% at the peak) | 3.26% VDD, 3.22% VSS on 52.93 mW (missed) | third-pass |
| static IR drop per rail at 1.25 times the shift peak | 3% (2.4% at the peak) | 0.411% VDD, 0.326% VSS on 11.00 mW | third-pass |
| routing, DRC and LVS | clean | 1,745 router violations, 50 DRC markers in six rules, 163 LVS shorts, all in the strip above bank 3 and the tag column (missed) | third-pass |
| SLVT share of cells | at most 35% | 7.9% | third-pass |
| hold buffers | under 8% of cell area | 4.79% (5,155 buffers, 375.9 um2) | third-pass |
| core-clock skew over every `clk` sink | within 80 ps | 125.5 ps slow, 139.2 ps fast, extracted (missed) | third-pass |
| scan chains | 16, lengths within 2%, each in one shift group | 16 chains of 530 or 531 flops (spread 0.19%), four a group | third-pass |
| staggered shift simulation through every chain | passes on the final netlist | passes (4,244 shift edges, every group 1,061 pulses) | third-pass |
| four-state reset simulation | no control output unknown | passes on the synthesized and the final netlists | third-pass |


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
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow stages to GDS, each restarted only when its inputs' content changes; `make` alone builds to GDS |
| `make signoff` | rebuilds to GDS where needed, then runs `signoff` on the functional peak, its power and IR on the shift peak, the staggered shift simulation, the four-state reset simulations and the measuring scripts (hours; outside CI) |
| `make views` | the hand-off views from the final database: GDS, abstract LEF, timing models of the func and shift modes at both corners, netlist, SPEF, SDC and the scan definition |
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
| `doc/` | specification, interface, floorplan, design review, models |
| `runs/` | the run table and a record of each run that decided something |
