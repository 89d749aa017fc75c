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
