ECO on the routed database: clock swaps for skew, and buffers with a partial reroute
====================================================================================

Three misses were left after ``fifth-eco`` (``route-fifth.rst``): core-clock skew 98.7 ps at SS against 80 ps,
hold -3.4 ps at FF at tag macro 0's write inputs (-2.5 ps in ``shift``), and one 79-load scan-enable net over the
slew limit. All runs below start from the fifth pass's routed database (``5_3_fillcell.odb`` of ``fifth-pass``,
no router violation), on eight threads. The ECO's first run (``flow/eco.tcl``) gained a clock phase, and a second
run (``flow/eco_route.tcl``) was written to add cells and route only the nets that they change.

Clock phase (``flow/eco.tcl``)
------------------------------

The tree was balanced on the placement estimate (``cts-skew.rst``), and its routed wires spread the arrivals from
48.4 ps (the tree's estimate) to 98.7 ps. The clock phase works on the extracted parasitics: on the clock path of
the latest sink, buffers take a faster threshold flavour, and on the path of the earliest a slower one, one cell a
time, nearest the sink first, and a swap is kept only when the spread at SS falls (or, on a tie between two
leaves, when the sink moves toward the rest). The sinks are those of ``scripts/clock_skew.tcl``. Swapping a
flavour keeps the footprint, so no wire changes and the SPEF stays valid. From the stage's log in run
``fifth-eco-route`` (the same figures came out in the trial ``eco-route-try2``)::

    [INFO FLW-0936] ECO clock skew at SS 103.6 ps over 8592 sinks before the clock swaps.
    [INFO FLW-0937] ECO clock skew at SS 69.1 ps after 7 clock swaps in 7 iterations, 507.7 to 576.7 ps.
    [INFO FLW-0921] ECO clock, slow: setup -35.0 ps (TNS -0.1 ns), hold -17.1 ps (TNS -0.1 ns)
    [INFO FLW-0921] ECO clock, fast: setup 283.8 ps (TNS 0.0 ns), hold -5.7 ps (TNS -0.1 ns)

The phase counts 10 sinks more than the skew script and reads 103.6 ps where the script read 98.7 ps; the script
leaves out 22 register-port clock pins and disconnects held clock-gate enables, which the phase does not. All
seven swaps went to SLVT: ``clkbuf_1_1_0_clk`` (half of the tree below the root), the group-2 gate's delay
buffer ``skew_delay_19``, the group-2 tree's root and first level, one leaf and two delay buffers. The later setup
and hold phases then took setup at SS from -35.0 to +4.0 ps (5 swaps) and hold at FF from -5.7 to +2.0 ps (174
swaps), leaving hold at SS at -2.8 ps on three ``SE`` pins (the scan-enable paths to the reset synchronizer and the
load queue, which the flow SDC times with ``scan_enable`` free).

The second run (``flow/eco_route.tcl``)
---------------------------------------

It loads the swapped database with the same SPEF, splits every net over the slew limit among buffers of at most 20
loads at the centre of each group (``BUFx6f``), runs ``repair_timing -hold`` to a 4 ps margin, legalizes only the
new cells with every other cell locked, removes the wires of every net whose pins changed, and routes with
``global_route -start_incremental`` / ``-end_incremental`` and ``detailed_route``. When the router stops with
DRT-1231 (a pin without an access point), the wires of that pin's net are removed and the router starts again.

.. list-table::
   :header-rows: 1

   * - Run
     - Input
     - New cells
     - Router
   * - ``eco-route-try``
     - the ``fifth-eco`` swaps, no clock phase
     - 8 slew buffers on two nets (67 and 79 loads), 86 hold buffers
     - stopped with DRT-1231 at ``u_load_queue.next_frame[14][8]/SE`` in pass 0; the retry was not
       yet written
   * - ``eco-route-try2``
     - clock phase and swaps as above
     - 8 slew buffers, 190 hold buffers (259 endpoints under 4 ps); 269 new cells, wires of 261 nets removed,
       500 nets in the incremental global route
     - two DRT-1231 restarts; pass 0 of the third start ended at 752 violations; stopped in pass 1 to start the
       whole run
   * - ``fifth-eco-route``
     - the same, in ``make signoff`` at c957ab5
     - the same 269 cells
     - three DRT-1231 restarts, then 15 passes in 91.1 minutes of the stage; 321 violations left

The slew and hold estimates after the new cells were clean on the placement estimate of the new nets::

    [INFO FLW-0922] ECO slew_buffers: 0 setup and 4 hold endpoints failing, 0 slew violations, after 3.6 min
    [INFO RSZ-0046] Found 259 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 190 hold buffers.
    [INFO FLW-0921] ECO hold_buffers, slow: setup 4.0 ps (TNS 0.0 ns), hold 14.2 ps (TNS 0.0 ns)
    [INFO FLW-0921] ECO hold_buffers, fast: setup 283.8 ps (TNS 0.0 ns), hold 4.0 ps (TNS 0.0 ns)

The router stopped on three pins of unchanged nets, ``u_load_queue.next_frame[14][8]/SE`` and
``u_odd_store_lanes.data[5][12]/SE`` in pass 0 and ``u_miss.buffer[0][387]/SI`` in pass 2. None of them stands
next to a new cell (the nearest rows hold only cells of the routed database). In the last start the violations by
pass were::

    972, 431, 396, 331, 321, 321, 321, 321, 321, 321, 321, 321, 321, 321, 321

and from pass 5 to pass 15 the count did not move. The 321 markers are 157 shorts, 110 end-of-line keep-outs, 23
metal spacing, 13 end-of-line spacing, 7 cut shorts, 6 cut spacing, 4 rechecks and one corner spacing, spread over
the whole die (no 10 µm square holds more than 11). 144 name a net that the ECO made, 177 only nets of the routed
database. A database with shorts cannot pass sign-off's routing, DRC and LVS checks, so the whole ``signoff run``
of ``fifth-eco-route`` was stopped after finish, and the second run is now off (``ECO_ROUTE = 0`` in
``flow/config.mk``).

A probe (``eco-pin-access``) ran ``pin_access`` on the database of the second run after legalization: before it,
the 538 pins of the new cells had no preferred access point and every other standard-cell pin had one; after it,
none was without. So the three stops were not pins that lack an access point in the database. Why the router
finds none there, and why it leaves 321 violations untouched for ten passes, is not established. One reading is
that in a database that it reads routed the router keeps the wires of nets that it did not have to route, and
cannot move them out of the way of the new routes.

Not run or not checked
----------------------

- Sign-off on the database of the second run (stopped, see above), and extraction after it.
- Fewer new cells (hold buffers to a smaller margin, or slew buffers alone), the router's ``-no_pin_access``,
  or removing the wires of every net near each new cell. Each needs a router run of 30 to 90 minutes.
- The clock phase's figure against the skew script's: in the whole run after this change (``fifth-clock-eco``,
  ``route-fifth.rst``) the script read 65.8 ps at SS and 44.9 ps at FF, both within 80 ps.

Runs ``eco-route-try``, ``eco-route-try2`` and ``eco-pin-access`` each kept their results in a build folder of
their own. The logs of ``fifth-eco-route`` are in ``build/flow/logs/asap7/lsu/base`` of that run, and its router
report in ``build/flow/reports/asap7/lsu/base``.
