Hondarribia-LSU
===============

Hondarribia-LSU is the load-store unit and data cache of a single-core, in-order x86-compatible processor. It
takes one load or store a cycle from address generation, answers loads with 128 bits forwarded at byte
granularity from a 12-entry store queue or read from an 8 KB, 2-way write-back cache, drains one committed store a
cycle, and refills and evicts 64-byte lines over the bus interface. Both halves of a line-crossing access go through
in one pass. The block is one flat level, `lsu`, in ASAP7 at 850 MHz, with eight 128x64 data banks and two 32x46
tag macros.

![Placed block](doc/layout.png)

PLACEHOLDER_STATUS

Targets
-------

PLACEHOLDER_TABLE

Building and testing
--------------------

The tools are the installed ASAP7 kit, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its built-in
SystemVerilog front end, Verilator, Icarus Verilog, OpenROAD and KLayout, and the sign-off command `signoff`, which
the project needs and does not contain. `make model` also needs Debian's `rumur`.

| command | what it does |
|---|---|
| `make test` | the CI test: reference-model tests, `signoff` lock, design, bench and mutants, the flow through global placement, `signoff --early` on the placed database, and the floorplan check |
| `make model` | the two Murphi models of the ordering and replay rules (outside CI) |
| `make synth`, `make floorplan`, `make place` | the flow stages, each restarted only when its inputs' content changes |
| `make signoff` | every level from a clean checkout to GDS, then `signoff` and the project's own checks |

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
