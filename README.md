Hondarribia-LSU
===============

Hondarribia-LSU is the load-store unit and data cache of a single-core, in-order x86-compatible processor. It
takes one load or store a cycle from address generation, answers loads with 128 bits forwarded at byte
granularity from a 16-entry store queue or read from an 8 KB, 2-way write-back cache, drains one committed store a
cycle, and refills and evicts 64-byte lines over the bus interface. Both halves of a line-crossing access go through
in one pass. The block is one flat level, `lsu`, in ASAP7 at 850 MHz, with eight 128x64 data banks and two 32x46
tag macros.

![Placed block](doc/layout.png)

The block is **not signed off**. It has reached the trial netlist: specification, protocol models, full RTL,
testbench, constraints by mode and a placed design on the designed floorplan. The clock tree, scan stitching,
routing, GDS and a whole `signoff run` come next, and every target that needs them is marked "not run" below. The
picture shows the placed block (`make picture`): the macro row on the south edge with soft blockages in its pin
channels, logic in the west block, the strip and the east block.

RTL freeze has not been declared. Open items stand in `signoff/pending`, and the known weaknesses of the
verification are listed in doc/verification.rst.

Targets
-------

Figures name the run that made them. `rtl-bench` is `signoff run --only design,bench` on the current RTL,
`ci_mutants` the mutant check of the CI run on the same RTL, `place-outline` the flow through detailed placement on
the current RTL and outline (runs/place-timing.rst), `sq-trials` the store-queue size trials (runs/sq-entries.rst),
and `grid-drop` the static solve of the first placed grid (runs/grid-drop.rst). runs/runs.csv has every run.

| target | limit | measured | run |
|---|---|---|---|
| loads per cycle, line-crossing hits with forwarding | at least 1.0 | 1.000 | rtl-bench |
| store drains per cycle while committed stores wait | at least 1.0 | 1.000 | rtl-bench |
| load hit latency from the registered request | at most 5 cycles | 4 | rtl-bench |
| mutants caught (all / control) | 26 of 30 / 14 of 20 | 28 of 30 / 18 of 20 | ci_mutants |
| cells as placed | about 48,000 (`SQ_ENTRIES` 8 to 16) | 38,446 with `SQ_ENTRIES` = 12 (44,268 with 16) | place-outline, sq-trials |
| starting utilization, outline | 52%, 4.5:1 | 51.8%, 264.87 x 58.86 um die | place-outline |
| setup at SS, placed, flow SDC with OCV | WNS about -60 ps at this stage | WNS -31.3 ps, TNS -31.3 ps (one endpoint) | place-outline |
| setup and hold, three modes, SS and FF, extracted | slack at least 0 | not run (no routed layout) | |
| static IR drop per rail at 1.25 times the functional peak | 3% (2.4% at the peak) | 2.32% VDD, 2.14% VSS, estimate from an assumed 80 mW | grid-drop |
| static IR drop at 1.25 times the shift peak | 3% | not run | |
| SLVT share of cells | at most 35% | 8.9% of cells at detailed placement | place-outline |
| hold buffers | under 8% of cell area | not run (no hold repair yet) | |
| core-clock skew | within 80 ps | not run (no clock tree) | |
| scan chains | 16, lengths within 2%, each in one shift group | not stitched; four groups of 1,850 and 1,849 flops | place-outline |


Building and testing
--------------------

The tools are the installed ASAP7 kit, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its built-in
SystemVerilog front end, Verilator, Icarus Verilog, OpenROAD and KLayout, and the sign-off command `signoff`, which
the project needs and does not contain. `make model` also needs Debian's `rumur`.

CI runs `.ci/run`, which calls `make test`.

| command | what it does |
|---|---|
| `make test` | the CI test: reference-model tests, `signoff` lock, design, bench and mutants, the flow through global placement, `signoff --early` on the placed database, and the floorplan check |
| `make model` | the two Murphi models of the ordering and replay rules (outside CI) |
| `make synth`, `make floorplan`, `make place` | the flow stages, each restarted only when its inputs' content changes |
| `make signoff` | not in place yet: it will rebuild from a clean checkout to GDS and run `signoff` and the project's own checks once the clock tree, routing and GDS stages exist |

Contents
--------

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `macros/` | behavioural models of the two register-file macros, written from their LEF and Liberty pins |
| `tb/` | the self-checking top-level testbench |
| `model/` | Murphi protocol models and the Python reference model |
| `tests/cases/` | transaction cases for the reference model |
| `constraints/` | SDC by mode (`func`, `capture`, `shift`) and the flow's merged-mode SDC |
| `flow/` | OpenROAD-flow-scripts configuration and the project's Tcl and Python hooks |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, floorplan, design review, models |
| `runs/` | the run table and a record of each run that decided something |
