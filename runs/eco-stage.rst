ECO stage on the third pass's routed database
=============================================

The flow now has an ECO stage between detailed routing and finish (``flow/eco.tcl``, ``make eco``). It extracts
the routed block with the platform's OpenRCX rules and reads the SPEF at the slow and the fast corner. It then
repairs slew, capacitance, setup and hold on those parasitics with the flow's own SDC and margins (5 ps each),
with ``scan_enable`` free. Only new and resized cells are legalized, the wires of every net whose pins changed or
moved are removed, and the router routes those nets again. Fill, supply connection and a second extraction
follow. The stage writes ``5_4_eco.odb``, ``5_4_eco.sdc`` and ``5_4_eco.spef``, and its database is copied to
``5_route.odb``, which finish reads as before.

The run ``eco-third`` tested it on a copy of the third pass's results (the record *Third full pass: routed
database, GDS and the first whole sign-off run*), where setup at SS misses by 385.6 ps on 1,940 endpoints and the
router left 1,745 violations. The stamps of that build do not match this checkout, because the synthesis stamp holds
the checkout's paths and the flow changed after commit c1f7765, so ``make eco`` would have rebuilt from synthesis. The
stage's recipe was run by hand instead, on four threads, with the settings of the ``ECO`` section of
``flow/config.mk``. The repair half of the stage works. The reroute did not finish, and the run was stopped in the
router's first pass.

Repair on extracted parasitics
------------------------------

Every figure below comes from the stage's own log, with both corners loaded in the one openroad run. Untouched nets carry
the extracted parasitics, and nets that a repair changed carry the flow's placement estimate, so the rows after
the first are estimates::

    [INFO FLW-0921] ECO routed, slow: setup -385.6 ps (TNS -137.8 ns), hold -44.1 ps (TNS -0.8 ns)
    [INFO FLW-0921] ECO repair_hold, slow: setup -43.3 ps (TNS -0.1 ns), hold 2.0 ps (TNS 0.0 ns)
    [INFO FLW-0921] ECO repair_hold, fast: setup 261.5 ps (TNS 0.0 ns), hold -41.7 ps (TNS -0.5 ns)

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
     - Setup SS, TNS
     - Hold SS
     - Setup FF
     - Hold FF, TNS
     - Failing setup / hold endpoints
     - Slew / cap violations
   * - routed, extracted
     - 4.5
     - -385.6 ps, -137.8 ns
     - -44.1 ps
     - +53.3 ps
     - -65.4 ps, -3.0 ns
     - 1,940 / 209
     - 1,128 / 2
   * - ``repair_design``
     - 5.7
     - -317.2 ps, -56.7 ns
     - -44.1 ps
     - +259.0 ps
     - -65.4 ps, -3.0 ns
     - 1,464 / 211
     - 32 / 0
   * - setup repair
     - 17.9
     - -43.3 ps, -0.1 ns
     - -44.1 ps
     - +261.9 ps
     - -65.4 ps, -3.0 ns
     - 5 / 211
     - 46 / 0
   * - hold repair
     - 20.1
     - -43.3 ps, -0.1 ns
     - +2.0 ps
     - +261.5 ps
     - -41.7 ps, -0.5 ns
     - 5 / 35
     - 46 / 0

``repair_design`` inserted 251 buffers in 165 nets, the scan-enable nets of the cloned clock gates among them,
and resized 5 cells. The setup repair inserted 35 buffers, resized 530 cells (74 up, 456 to a faster threshold
voltage) and swapped pins on 8. Its worst remaining endpoint is the enable of bank 5's write clock gate. The hold repair inserted 66 buffers and then stopped (RSZ-0064) at ``u_evict.odd_words[172]`` (``SI``),
-41.7 ps at FF. Legalization moved the 1,447 changed cells by at most 7.4 µm, with the 50,440 unchanged cells
locked. The wires of 1,979 nets were removed, and the incremental global route routed 1,837 nets (88,404 µm) with
congestion left.

Traps on the way
----------------

- The flow SDC takes the test controls' earliest change from the mean clock arrival at FF. Sourced on a database
  without parasitics, that arrival came out short, and hold read -163.8 ps on 1,853 endpoints. The script now
  estimates the placement parasitics, sources the SDC and then reads the SPEF. Setup at SS and hold at FF then
  equal ``make measure`` on the same database (-385.6 ps and -65.4 ps), and hold at SS equals the third pass's
  sign-off figure (-44.1 ps), where ``make measure``, which reads the SDC written with the database, gives
  -52.3 ps.
- ``repair_timing`` switches a fully routed block to global-route estimates. With that source set before
  ``repair_design``, a probe read -682.3 ps at SS (TNS -511.4 ns) after its buffers, and a setup iteration took 3
  to 10 s. With the placement estimate, which stays in force once ``repair_design`` has left new nets without
  wires, its buffers read -317.2 ps and an iteration took 1 to 4 s. Which of the two the router
  would confirm is open.
- With the incremental global route open, the first setup repair stopped after about 25 iterations with
  ``[ERROR GRT-0703] No segment was found in the routing that connects to the pin position.`` Removing a buffer
  merges two nets, and the merged route missed a pin. The setup repair now runs with ``-skip_buffer_removal``.
- ``sta::max_slew_violation_count`` crashed openroad when no check report had run before it. The script
  counts the violators in a ``report_check_types`` report instead.

Reroute
-------

Pin access took 18.0 minutes (15.2 minutes in the earlier try)::

    [INFO DRT-0267] cpu time = 01:09:07, elapsed time = 00:18:03, memory = 3480.75 (MB), peak = 3484.40 (MB)

In passes 0 to 2 the router keeps every wire that it did not lose and routes only the nets without wires, but it
works through every routing tile. An earlier try with three passes had pass 0 at 20% after 16 minutes and was
stopped, and the run above stops after pass 0. That pass reached 40% of the tiles after 34 minutes, 82 minutes
into the run, and had counted over a million violations, nearly 600 times the third pass's 1,745::

    Completing 20% with 0 violations.
    elapsed time = 00:16:04, memory = 19615.56 (MB).
    Completing 30% with 1022100 violations.
    elapsed time = 00:22:20, memory = 24122.99 (MB).
    Completing 40% with 1022100 violations.
    elapsed time = 00:33:49, memory = 24256.89 (MB).

The router printed 1,171 of its markers while it worked (those that it could not cost), 746 on M3 and 425 on
M2. Of these, 994 name new nets of the repair (``net9839``, ``net9948`` and others), and 404 lie in the strip
above bank 3 and the tag column (*x* = 120 to 170 µm, *y* above 30 µm). The cause is not established. One reading
is that the rerouted nets must cross places without a free track while every other wire is held, since only
passes 3 and later may rip up neighbours. The run was stopped there. It had used 24.3 GB at its peak, against
3.0 GB up to the global route.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Extracted, flow SDC
     - Third pass (``make measure``)
     - ``eco-third`` before the reroute (estimate on changed nets)
   * - setup at SS
     - -385.6 ps, TNS -137.7 ns, 1,939 endpoints
     - -43.3 ps, TNS -0.1 ns
   * - hold at SS
     - -52.3 ps, 148 endpoints
     - +2.0 ps
   * - setup at FF
     - +53.3 ps
     - +261.5 ps
   * - hold at FF
     - -65.4 ps, 205 endpoints
     - -41.7 ps, TNS -0.5 ns (35 endpoints at both corners)
   * - router violations
     - 1,745 after seven passes
     - over 1,022,100 at 40% of pass 0 (stopped)

No extracted figure exists after the ECO, since the stage did not reach its second extraction.

Not run or not checked
----------------------

- The reroute, fill, supply connection, the second extraction and the files ``5_4_eco.odb``, ``5_4_eco.sdc``
  and ``5_4_eco.spef``. ``make eco`` and ``make final`` did not run through the new stage, so ``5_route.odb`` in
  the test folder is still the third pass's.
- The retry after DRT-1231 in ``flow/eco.tcl``, since the router never stopped with it.
- ``make measure-timing-slow`` and ``measure-timing-fast`` after the ECO, and ``signoff run --only slack``. Its
  ``[files]`` point at ``build/``, which is the test folder in this checkout, but ``6_final.odb`` there is still
  the third pass's, so the run would have judged the old layout.
- The stage's time bound. The repair half took 27 minutes, but pin access and one router pass on this database
  need well over the hour that the stage was given, at four threads.
- Whether the placement estimate or the global-route estimate on changed nets is nearer the routed result.

- The stage on a routed block with few violations and spare tracks, as the revised floorplan is meant to give.
  On this database the fixes belong before routing.

The stage's log is ``build/flow/logs/asap7/lsu/base/5_4_eco.log`` of run ``eco-third``.

Fourth pass: the reroute again, and threshold swaps instead
-----------------------------------------------------------

Run ``eco-fourth`` ran the stage as it then stood on a copy of the fourth pass's routed database (``fourth-pass``),
which global route had left with no overflow and the detailed router with no violation. The repair half worked as
on the third pass::

    [INFO FLW-0921] ECO routed, fast: setup 298.5 ps (TNS 0.0 ns), hold -20.0 ps (TNS -0.3 ns)
    [INFO FLW-0922] ECO routed: 0 setup and 118 hold endpoints failing, 5 slew, 0 capacitance and 0 fanout violations
    [INFO RSZ-0032] Inserted 165 hold buffers.
    [INFO FLW-0921] ECO repair_hold, fast: setup 298.5 ps (TNS 0.0 ns), hold -0.8 ps (TNS -0.0 ns)
    [INFO FLW-0924] ECO removed the wires of 839 changed nets.
    [INFO GRT-0009] rerouting 1533 nets.

The router then read guides for every net and ran track assignment over all of them, and its first pass counted
the same kind of figure as on the third pass, with no congestion to blame this time::

    [INFO DRT-0157] Number of guides:     568565
    [INFO DRT-0184] Done with 255752 vertical wires in 10 frboxes and 187587 horizontal wires in 3 frboxes.
        Completing 20% with 0 violations.
        Completing 30% with 950843 violations.
        Completing 60% with 1495063 violations.
        elapsed time = 00:14:26, memory = 25727.59 (MB).

The run was stopped there. The reading of the third pass (nets that cannot find a free track) does not fit a block
with spare tracks. The router evidently does not route only the changed nets of a database that it reads fully
routed, and we found no option that makes it do so. The stage therefore no longer adds cells or touches wires.

The stage now swaps threshold flavours only (``flow/eco.tcl``). The SL, L and R flavours of a cell share its
footprint and pins, so every wire stays and the extracted parasitics stay valid:

- a driver of a pin over the slew limit takes the next faster flavour;
- on the worst hold path, the cell with the most setup slack at its pins takes the next slower flavour, the
  launching flop included, and a swap that leaves less than the setup margin at any pin of the cell is undone;
- an endpoint whose path has no cell left to swap (a scan input wired straight to its flop, or hold buffers that
  are already R) is set aside and reported.

Its first version on the same database (run ``eco-swap-fourth``) swapped one driver of the scan-enable branch
(``place10530``, ``BUFx6f`` L to SL), which cleared the five slew pins, and 96 data cells for hold. The worst-slack
figures that OpenROAD reported after the swaps were stale (setup -1,503 ps at SS with no failing endpoint), so the
stage now recomputes every delay before it reports. A fresh timing run on the written database, each corner in a
run of its own on the unchanged SPEF and the flow SDC, read:

.. list-table::
   :header-rows: 1

   * - Fourth pass, flow SDC, extracted
     - before the ECO
     - after ``eco-swap-fourth``
   * - setup at SS
     - +7.3 ps
     - +7.3 ps
   * - hold at SS
     - -36.6 ps, 35 endpoints
     - -36.6 ps, 14 endpoints
   * - setup at FF
     - +311.7 ps
     - +311.7 ps
   * - hold at FF
     - -29.2 ps, 125 endpoints
     - -29.2 ps, 99 endpoints

The worst endpoints are the first flops of the scan chains, reached from ``scan_in`` with no cell between or only
through hold buffers, which a swap cannot slow. The flow now buffers every scan input and repairs those paths on the
tree as if the inputs changed 30 ps early (``flow/scan_chains.tcl``, ``flow/cts_repair.tcl``). A 15 ps hold margin on
the tree was tried as well: it took the hold buffers from 6.4% to 10.6% of the cell area (12,156 buffers, run
``fifth-pass`` before its restart), over the 8% target, and was dropped.

The stage as it now stands (launching flops swapped too, and the SDC read again on the extracted tree so that the
port budgets count from the mean arrival that sign-off takes) ran on the same database as run ``eco-swap-flops``::

    [INFO FLW-0921] ECO routed, slow: setup 7.3 ps (TNS 0.0 ns), hold -43.8 ps (TNS -1.2 ns)
    [INFO FLW-0921] ECO routed, fast: setup 306.6 ps (TNS 0.0 ns), hold -26.0 ps (TNS -0.3 ns)
    [INFO FLW-0922] ECO routed: 0 setup and 162 hold endpoints failing, 5 slew violations, after 6.5 min
    [INFO FLW-0925] ECO swapped 1 drivers to a faster flavour for slew.
    [INFO FLW-0927] ECO swapped 240 cells to a slower flavour for hold in 279 iterations.
    [INFO FLW-0921] ECO hold, slow: setup 7.3 ps (TNS 0.0 ns), hold -34.9 ps (TNS -0.3 ns)
    [INFO FLW-0921] ECO hold, fast: setup 306.6 ps (TNS 0.0 ns), hold -26.0 ps (TNS -0.1 ns)
    [INFO FLW-0922] ECO hold: 0 setup and 35 hold endpoints failing, 0 slew violations, after 12.9 min

Of the 240 hold swaps, 216 were launching flops (SDFH, L to R) and 24 buffers (L to R). The stage set 39 endpoints
aside with no cell left to swap: 29 scan-enable pins, which only the flow SDC times (it leaves ``scan_enable``
free with its earliest change at the mean arrival, and sign-off holds the port by case analysis), 9 first flops of
chains reached from ``scan_in``, and one load-queue address flop from ``req_addr[9]``. Setup stayed at +7.3 ps at SS.
The remaining misses on this database are the scan inputs, which the flow now buffers and repairs with 30 ps of
extra hold margin on the tree. The ECO's own figures are stricter than sign-off's at SS (-43.8 ps against -37.4 ps
before the swaps), because the flow SDC times the test controls at the pin.
