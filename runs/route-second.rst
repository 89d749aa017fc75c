Second full pass: bus pins under the centre, detailed route and GDS
===================================================================

The first full pass (``route-first.rst``) left 1,894 gcells over capacity at global route, all between *x* = 180
and 210 µm at the height of the macro row. We counted the nets with pins on both sides of *x* = 195 µm below the
top of the row in that pass's clock-tree database: 537, led by the fill data from the south pins to the fill
buffers (73), the even eviction chain's end to the eviction port register (64), the store queue's drain data to
banks 1 and 3 (61) and bank 5's read data (57). Over banks 5 and 7 only M6 carries such a net east to west.

The fill and eviction pins stood under the east block, but the two eviction chains meet at the tag column and the
fill buffers serve every bank. The run ``pins-centre`` placed the same netlist with those 187 pins under the centre
of the row (*x* 99.7 to 179.7 µm, M5 over the macros) and judged it by five passes of global route on the detailed
placement:

.. list-table::
   :header-rows: 1

   * - Placement
     - Overflow after five passes
     - Wirelength (µm)
     - Setup WNS at placement (ps)
   * - bus pins under the east block (``place-sq16``)
     - 1,641
     - not recorded
     - 0.0 (worst +2.3)
   * - bus pins under the centre (``pins-centre``)
     - 333 (M6 205, M4 81, M2 45)
     - 567,957
     - 0.0 (worst +35.5)

The eviction port register moved to the tag column (median *x* = 153 µm) and the fill buffers' lines to
*x* = 126 µm. The store queue stayed in the east block (median *x* = 218 µm). ``flow/pins.tcl`` now places the bus
pins so, and ``scripts/check_floorplan.py`` holds them within 40 µm of the tag column's centre on M5 or M7.

Global route
------------

The run ``second-pass`` is ``make final`` with the pins under the centre. The flow's own steps at global route
stopped twice before detailed routing:

* The incremental route around power recovery takes no arguments from ``GLOBAL_ROUTE_ARGS``, so it stops on any
  overflow (``GRT-0116``). No cell changes between its two halves when the repair at global route is skipped and no
  power is recovered, and ``flow/route_setup.tcl`` now skips the pair.
* After the antenna repair at global route, which found no violation and has no diode to insert on this platform,
  the next parasitic estimate stopped with ``EST-0005`` (no global routes). The repair at global route is off
  (``SKIP_ANTENNA_REPAIR``). Antennas are checked after detailed routing.

The repair at global route itself is skipped (``SKIP_INCREMENTAL_REPAIR``), because its incremental route ran for
over 45 minutes in the first pass. Ten passes then end with::

    M2              362121        178103           49.18%             1 /  0 / 23
    M4              446128        207534           46.52%             3 /  0 / 66
    M6              368978        167466           45.39%             4 /  0 / 253
    Total          2516360        893458           35.51%             9 /  3 / 348

The rest lies at the height of the row over bank 3 (*x* 160 to 170 µm) and the tag column (*x* 130 to 140 µm).

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Cell area (µm²)
     - Utilization
     - Setup WNS (ps)
     - Hold worst (ps)
   * - detailed placement
     - 43,749
     - 6,807
     - 56.3%
     - 0.0 (worst +35.5)
     - -11.2 (ideal clocks)
   * - clock tree and repair
     - 50,919
     - 7,855
     - 62.6%
     - 0.0 (worst +5.5)
     - +3.8

Setup repair found 265 failing endpoints and met them, hold repair 8,718 (most on scan links). The project's
scripts on this database, with estimated parasitics: SLVT 7.9% of cells, hold buffers 4.79% of cell area (5,155
buffers), skew 105.0 ps at the slow corner (insertion 576.3 to 681.3 ps) and 117.2 ps at the fast corner (326.2 to
443.3 ps). One sink, ``u_miss.fill_credit``, is 3 ps later than all others at the slow corner. The fast corner's
earliest sinks are the clocks of banks 5 and 7 and the latest the load queue's frame registers.

Detailed routing
----------------

Detailed routing started from that global route with the bound of 15 search-and-repair passes:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Elapsed (min)
   * - 0
     - 36,049
     - 26.4
   * - 1
     - 13,084
     - 34.5
   * - 2
     - 11,948
     - 27.6
   * - 3
     - 3,689
     - 18.7
   * - 4
     - 2,430
     - 15.4
   * - 5
     - 1,976
     - 11.5
   * - 6
     - 1,745
     - 11.9
   * - 7
     - 1,461
     - 9.2
   * - 8
     - 1,297
     - 11.5
   * - 9
     - 1,183
     - 8.9
   * - 10
     - 876
     - 26.4
   * - 11
     - 708
     - 24.3

The report after pass 5 places the violations where global routing overflowed. Of its 1,976, 1,189 lie between
*x* = 160 and 170 µm and 376 between 120 and 130 µm, mostly from *y* = 30 to 60 µm, in the strip above bank 3 and
the tag column. By kind: end-of-line keep-out 814, shorts 608, metal spacing 231, end-of-line spacing 189 and cut
spacing 105. By layer: M2 737, M3 467, M4 430, M6 139.

The nets with pins on both sides of *x* = 165 µm below the top of the row number 314 in the clock-tree database:
bank 1's read data to the odd eviction chain and the merge (64), the odd chain's end to the eviction port register
(48), fill data from the pins to the fill buffers (46) and the store queue's drain data to banks 1 and 3 (35). The
odd eviction chain went east (median *x* = 220 µm) with the merge (189 µm), towards the store queue's forwarding
data, instead of following the odd banks. Over bank 3 only M6 runs east to west at that height.

The pass was stopped during search-and-repair pass 12, about four hours after detailed routing began, so no
routed database, fill, GDS, extraction or whole ``signoff run`` came of it. The bound is now six passes
(``flow/config.mk``, section DETAILED ROUTING), passes 0 to 5, which took this pass 2 hours 14 minutes and left
1,976 violations, and the flow's antenna repair rounds after routing are off, since the platform has no diode to
insert and each round would route the block again.

Other checks on this pass's clock-tree netlist: the staggered shift simulation passes (16 chains loaded and unloaded
over 4,244 shift edges, 230 s), and so does the four-state reset simulation.

Next
----

- Keep the merge and the odd eviction chain over the odd banks and the centre, so that bank 1's read data and the
  chain's end stop crossing bank 3 at the height of the row, and judge it at global route as before.
- Bound detailed routing where it stops converging (here about 12 minutes a pass from pass 5 on, for about 10% fewer
  violations a pass), and leave what remains to the routing report and an ECO.
- Skew: the clock tree's arrivals at the fast corner spread from 350 to 430 ps over the main body of sinks (a
  histogram by 10 ps bins peaks at 360 to 370 ps), so no few outliers explain the miss. A scratch tree built with
  ``-balance_levels`` gave a database with the same SHA-1 as one built without it.
