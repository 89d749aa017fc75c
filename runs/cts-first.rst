Clock tree: gates with an enable held at 1
==========================================

The first clock-tree runs on the 16-entry placement (scratch runs of the ORFS ``cts`` step, the
tree alone and the tree with ``flow/cts_repair.tcl``) showed two problems, both fixed before the first full pass.

Constant clock gates
--------------------

Hold repair after the tree found 9,180 failing endpoints, the worst at the test enable of inferred clock gates::

    [INFO RSZ-0046] Found 9180 endpoints with hold violations.
    0 | 0 | 0 | 0 | +0.0% | -609.082 | -300222.250 | _76769_/SE

The clock of ``_76769_`` passed 27 ``BUFx24`` delay buffers that the tree builder had put ahead of it, to 663 ps at
the fast corner, while the registers' mean arrival was 342 ps. Its enable was driven by a ``TIEHI`` cell: synthesis
had inferred the gate for an enable that later folded to 1. OpenSTA passes no edge through an ICG whose enable is
held at 1, so the 536 registers behind the 34 such gates had no clock in the flow's timing, the tree builder
balanced them blind, and their clock pins reached 1,192 ps at the slow corner against 596 ps for the earliest sink
(595.6 ps of skew, measured by ``scripts/clock_skew.tcl`` on a scratch tree). 266 delay buffers were inserted in all.

``flow/prepare_netlist.tcl`` (before the floorplan) now moves the registers of every gate whose enable is tied high
to the gate's clock and removes the gate and its tie cell::

    [INFO FLW-0905] Removed 34 clock gates with an enable held at 1, 536 registers moved to their clocks.

Test control budget
-------------------

With ``scan_enable`` counted from the mean register arrival, its 470 ps budget left -370 ps at the group gates'
enables after the tree, since those gates sit at the root. The flow SDC now counts the latest change of
``scan_mode`` and ``scan_enable`` from the clock at the pin (470 ps) and the earliest from the mean register arrival
at the fast corner. A first version that counted both from the pin broke hold at every flop's scan enable. Both
ports are constant in every sign-off mode, so only the flow's repair depends on this choice.

The register port's inputs, timed against ``clk`` in the flow as in shift, also met the crossing's 1,176 ps
``set_max_delay`` into the ``clk_reg`` flops once the tree gave the input delays a reference pin (-86 ps). Those
paths are the func mode's, where the port counts from ``clk_reg`` with 4.5 ns, so the flow SDC cuts the port's
paths to and from ``clk_reg`` flops.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup after repair
     - Hold endpoints failing before repair
     - Delay buffers
   * - scratch tree, SDC as first written
     - -73.9 ps (2 endpoints)
     - 9,180, worst -609 ps
     - 266
   * - first full pass (``route-first.rst``)
     - 0.0 ps (worst +7.7 ps)
     - 8,043, worst at scan links, 4,045 buffers inserted
     - 133

Not tried: ``-delay_buffer_derate 0`` left the tree unchanged (266 delay buffers), since the buffers came from the
untimed registers, not from the latency balancing that the option scales.
