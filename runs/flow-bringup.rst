Flow bring-up on a stub netlist
===============================

Before the RTL was complete we brought up the flow scripts on a throwaway stub of ``lsu``: the real top ports, the
real wrappers (clock gates, clock mux, synchronizers, register port, macro wrappers and test clocking), the ten
macros, and about 20,000 cells of queue, merge and buffer logic shaped like the plan. The stub is not kept. Four
runs on it decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (µm²)
   * - stub 1
     - global placement, stopped in the group cut
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 3,292
   * - stub 2
     - detailed placement
     - -70.1
     - -70.1
     - not run
     - 1.9% of tiles (placer estimate)
     - not run
     - 3,296

Group gates removed
-------------------

The first stub run stopped in the group cut::

    Error: global_place.tcl, 78 expected four group gates under u_test_clock

Only ``u_test_clock.u_group0_gate.u_icg`` was left in the database. Shift groups 1 to 3 have no loads until the cut,
so the floorplan step's dead-logic removal deleted their gates and the enable logic behind them. We now mark the
group gates ``dont_touch`` before the floorplan (``flow/keep_group_gates.tcl``) and clear the mark when the cut
connects them, so the clock tree may drive them later.

Channels flooded
----------------

With the macros placed and no blockage, global placement filled every 10 µm channel between the macros with logic,
so the macro pins would have had to route through placed cells. We added a soft blockage over each of the nine
channels. In the next run the channels held no cell after global placement, and the placer kept them free for
routing.

Report crash
------------

The placement report crashed OpenROAD right after the group cut::

    Signal 11 received
    2# sta::PathExpanded::expand(sta::Path const*, bool)
    4# sta::Properties::getProperty(sta::PathEnd*, ...)

The path ends from ``find_timing_paths`` go stale once the search runs again, and the report asked for the worst and
total slack between finding the paths and reading them. The report now takes the totals first. ``-scenes slow``
crashed the same way and was dropped; the slow corner binds every setup path in any case.

Scan enable into the register port
----------------------------------

The stub's worst path after detailed placement ran from ``scan_enable`` to the SE pin of a register-port flop on
``clk_reg`` (-70.1 ps), through the 5,000-sink ``scan_enable`` tree. In the flow SDC ``scan_mode`` is free, so the
register-port flops see both clocks. ``scan_enable`` rises only with ``scan_mode`` high, when those flops run on
``clk``, so the flow SDC now carries a false path from ``scan_enable`` to ``clk_reg``, with that reason. The sign-off
modes hold both test inputs by case analysis and need no such exception.

Supply grid against the deck
----------------------------

We streamed the floorplan's grid alone (cells removed) and ran the kit deck's rules for M5 to M9 and V4 to V9 on it.
With the cut pitches of ``flow/pdn.tcl`` it showed only these markers, all of the class of via arrays under wide
straps that stock blocks show::

    V7.M8.AUX.2 147, V6.M7.AUX.2 28, V4.M5.AUX.2 2, V5.M6.AUX.2 2

The full deck was not run on it, because its lower-layer rules need the cells' own layouts. The sign-off DRC on the
routed block remains the check.
