Fifth full pass: macro gates in the RTL, scan-input buffers and the swap ECO
============================================================================

The run ``fifth-pass`` is ``make route`` and then ``make signoff`` in a clean clone of the repository, eight threads,
in an empty build folder. ``make route`` started at commit 01cc81b and was restarted twice at the clock tree, at
572d3a5 and e8cc290, with synthesis and placement kept by their stage hashes. ``make signoff`` ran at 2dfa522, whose
flow inputs up to detailed routing are the same, and ran the ECO stage, finish and the six sign-off steps side by
side. Its changes against ``fourth-pass`` (``route-fourth.rst``) are:

- the macros' clock gates on the clocks of their shift groups in the RTL (``equiv-macro-gates.rst``);
- a buffer on every scan input beside its pin, and the scan inputs repaired on the tree as if they changed 30 ps
  early, since routed hold on the chains' first flops came out 14 to 34 ps below the estimate;
- a 10% slew margin in every repair of the flow, the tree's repair included;
- the ECO stage by threshold swaps only (``eco-stage.rst``).

The first start of the tree used a 15 ps hold margin, which took the hold buffers to 10.6% of the cell area (12,156
buffers), and was stopped and restarted at 5 ps.

Placement, clock tree and routing
---------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Fourth pass
     - Fifth pass
   * - synthesis and placement
     - 43,849 cells; 44,024 at detailed placement, 56.4%, hold -4.3 ps
     - 43,839 cells; 44,071 at detailed placement, 56.5%, hold -4.0 ps
   * - clock tree and repair
     - 53,312 cells, 7,945 µm², 6,936 hold buffers
     - 53,171 cells, 7,934 µm², 6,765 hold buffers (6.22% of the cell area), hold +0.1 ps on the estimate
   * - global route
     - no overflow, 556,450 µm
     - no overflow, 553,626 µm
   * - detailed route
     - 12 passes, 2 h 24 min, 21.1 GB
     - 14 passes, 2 h 00 min, 20.4 GB

Global placement took 14 minutes and the tree 20 (hold repair 11 minutes). The macro-group rule held with the RTL's
connections, with cuts at *x* = 85.4, 122.2 and 189.2 µm, and the chains came out as in the fourth pass (four of 536
or 537 flops a group). The floorplan and chain checks and ``signoff run --early`` pass on the placed database.

The router's violations by pass::

    25253, 5566, 4868, 175, 86, 55, 35, 19, 8, 8, 7, 6, 6, 0

Passes 0 to 3 took 29, 30, 24 and 13 minutes, pass 5 took 10, and the rest under 4 minutes each.

ECO stage
---------

The stage as the run had it (threshold swaps for slew and hold, no setup phase) read on the extracted parasitics::

    [INFO FLW-0921] ECO routed, slow: setup -45.4 ps (TNS -0.2 ns), hold -17.1 ps (TNS -0.1 ns)
    [INFO FLW-0921] ECO routed, fast: setup 282.1 ps (TNS 0.0 ns), hold -11.4 ps (TNS -0.4 ns)
    [INFO FLW-0922] ECO routed: 8 setup and 152 hold endpoints failing, 42 slew violations, after 5.9 min
    [INFO FLW-0925] ECO swapped 2 drivers to a faster flavour for slew.
    [INFO FLW-0927] ECO swapped 264 cells to a slower flavour for hold in 289 iterations.
    [INFO FLW-0921] ECO hold, fast: setup 282.1 ps (TNS 0.0 ns), hold -3.4 ps (TNS -0.0 ns)
    [INFO FLW-0922] ECO hold: 8 setup and 15 hold endpoints failing, 42 slew violations, after 13.1 min

It extracted the parasitics itself and then wrote its database. Extraction drops the router's patches, and the
routing and DRC failures below follow from that. The stage now extracts in a run of its own
(``flow/eco_extract.tcl``) and only reads the SPEF.

Sign-off
--------

``make signoff`` ran the whole ``signoff run`` with ``--record`` beside the shift-peak run, the shift simulation,
both reset simulations and ``make measure``. The verdict was ``SIGNOFF FAIL lsu-func (not signed off): 22 passed;
failed: equiv, routing, drc, lvs; open: slack, electrical``.

.. list-table::
   :header-rows: 1

   * - Check
     - Fifth pass
   * - equiv
     - proved; the check failed only on the stale pending row of the fourth pass, now removed
   * - rtl
     - passes (291 outputs, registers and 1,380 macro inputs; 6 of 27,484 points on random runs)
   * - routing
     - no open and no short, but 14,697 M2 minimum-area, 8,631 corner-spacing and 1,062 to 15 minimum-area
       violations on M3 to M6, with the note ``no wire has a patch: extract_parasitics drops them``
   * - drc
     - 13,063 V1 enclosures by M2, 1,586 M3 and 307 M2 corner spacings, 22 others, on 40 of 196 windows
   * - lvs
     - nine M2 pieces missing from the GDS, each a 3 nm segment that the GDS writer joined away (``Joining path
       ... because of short-edged begin or end segments`` in ``6_1_merge.log``)
   * - slack
     - setup -45.3 ps at SS in ``func`` on 8 endpoints (tag compare to bank 4's ``raddr_in``); hold -3.4 ps at FF
       on 12 endpoints (tag macro 0's ``waddr_in``) in ``func`` and ``capture``; every other item passes
   * - electrical
     - slew up to 0.366 ns at SS and 0.3957 ns at FF on the SE pins of 33 to 42 store-queue flops
   * - clocks
     - passes: port skew 32.0 ps at SS (58.8 ps allowed), clock-pin slew 54.5 ps at TT
   * - IR, functional peak
     - 50.94 mW, 1.417% on VDD and 1.233% on VSS, at the tag macros
   * - IR, shift peak (``lsu-shift-peak``)
     - 10.98 mW, 0.290% on VDD and 0.256% on VSS
   * - bench, coverage, mutants
     - pass; coverage 100% of 899 lines and 329 branches; mutants 29 of 30 and 19 of 20
   * - crossings, structure, gatesim, sdc, constrained, exceptions, corners, parasitics, macros, grid, placement
     - pass

The setup miss is a macro-capture path: bank 4's ``rclk`` arrives 454.6 ps after the edge with the early derate,
against 581.7 ps at the launching flop with the late one. The hold misses end at tag macro 0's write-address pins,
whose paths hold only buffers that are already of the slowest flavour. The slew miss is one scan-enable net,
``net10503``, a ``BUFx24`` driving 79 loads in a 19 × 12 µm box. The driver's own slew is 26 ps, and the wires add
121 ps of delay and bring the slew to 365 ps at the far pins. A threshold swap cannot mend that. A fanout bound in
the flow's repairs would split the net before routing.

The project's scripts (``make measure`` and the simulations):

- clock skew 98.7 ps at SS (insertion 483.4 to 582.1 ps, earliest ``u_miss.buffer[0]``, latest
  ``u_odd_store_lanes.data[15]``) and 53.2 ps at FF, against 80 ps; the tree's own estimate had read 48.4 ps at SS
- setup -45.3 ps at SS (8 endpoints) and hold -2.7 ps at SS and -3.4 ps at FF with the flow SDC, each corner in a
  run of its own
- SLVT 7.9% of the cells, hold buffers 6.22% of the cell area, outline and starting utilization pass
- the staggered shift simulation passes on the final netlist (``SCAN PASS``), and both four-state reset simulations
  pass

Second sign-off on the same routed database
-------------------------------------------

The run ``fifth-eco`` is ``make signoff`` again in the same clone, after ``git pull`` to commit 0909893. The stage
hashes kept synthesis to detailed routing, and the ECO stage, finish and the six steps ran again. The ECO now
extracted in a run of its own and had its setup phase::

    [INFO FLW-0929] ECO swapped 6 cells to a faster flavour for setup in 6 iterations.
    [INFO FLW-0921] ECO setup, slow: setup 7.8 ps (TNS 0.0 ns), hold -17.1 ps (TNS -0.1 ns)
    [INFO FLW-0927] ECO swapped 264 cells to a slower flavour for hold in 289 iterations.
    [INFO FLW-0921] ECO hold, fast: setup 282.1 ps (TNS 0.0 ns), hold -3.4 ps (TNS -0.0 ns)
    [INFO FLW-0922] ECO hold: 0 setup and 15 hold endpoints failing, 42 slew violations, after 8.9 min

The GDS merge no longer joined any short path (none of the nine warnings of the first finish), so those 3 nm
pieces were left over from the lost patches too.

The verdict was ``SIGNOFF FAIL lsu-func (not signed off): 23 passed; failed: routing, drc, lvs; open: slack,
electrical``. The three failures were only the pending rows written after the first run, each reported as
``nothing fails under the pending row ...: remove the row``, so routing, DRC and LVS pass, and the rows are gone.

.. list-table::
   :header-rows: 1

   * - Check
     - ``fifth-pass``
     - ``fifth-eco``
   * - routing, DRC, LVS
     - fail (patches dropped; nine M2 pieces missing from the GDS)
     - pass (DRC on 40 of 196 windows)
   * - setup at SS
     - -45.3 ps, 8 endpoints
     - +7.7 ps, met in every mode and corner
   * - hold at FF
     - -3.4 ps, 12 endpoints
     - -3.4 ps on 12 endpoints in ``func`` and ``capture`` (tag macro 0's ``waddr_in``), -2.5 ps on 5 in ``shift``
       (``u_evict.odd_words``)
   * - slew
     - 33 to 42 pins, up to 0.3957 ns
     - unchanged
   * - equiv, rtl, clocks, crossings, gatesim, bench, coverage, mutants, power, IR
     - pass (equiv only on its stale row)
     - pass; IR 1.417% and 1.233% at 50.94 mW, shift peak 0.290% and 0.256% at 10.98 mW
   * - project scripts
     - skew 98.7 ps at SS; scan and reset simulations pass
     - the same; setup +7.8 ps at SS and hold -3.4 ps at FF with the flow SDC

Hold is now short by a few picoseconds on paths whose cells the ECO can no longer slow, and both slew and skew need
changes before routing.

Third sign-off: the ECO's clock phase
-------------------------------------

The run ``fifth-clock-eco`` is ``make signoff`` once more in the same clone, at commit 1256ccf. The stage hashes
kept synthesis to detailed routing, and the ECO, finish and the six steps ran again. The ECO now has a clock phase
before its swaps for slew, setup and hold, and its second run (new cells with a partial reroute) is off
(``eco-route.rst``)::

    [INFO FLW-0937] ECO clock skew at SS 69.1 ps after 7 clock swaps in 7 iterations, 507.7 to 576.7 ps.
    [INFO FLW-0929] ECO swapped 5 cells to a faster flavour for setup in 5 iterations.
    [INFO FLW-0921] ECO hold, slow: setup 4.0 ps (TNS 0.0 ns), hold -2.8 ps (TNS -0.0 ns)
    [INFO FLW-0921] ECO hold, fast: setup 283.8 ps (TNS 0.0 ns), hold 2.0 ps (TNS 0.0 ns)

The three hold endpoints that the ECO left at SS are scan-enable paths that the flow SDC times with
``scan_enable`` free; sign-off holds it by case analysis in every mode and does not time them.

The verdict was ``SIGNOFF FAIL lsu-func (not signed off): 26 passed; failed: slack; open: electrical``. The
``slack`` failure was only its pending row (``nothing fails under the pending row lsu-func:slack: remove the row``):
setup (+4.0 ps at SS) and hold (+2.0 ps) are met in every mode and corner, and the row is removed.

.. list-table::
   :header-rows: 1

   * - Check
     - ``fifth-eco``
     - ``fifth-clock-eco``
   * - setup, worst of three modes and three corners
     - +7.7 ps
     - +4.0 ps
   * - hold, worst
     - -3.4 ps at FF on 12 endpoints, -2.5 ps on 5 in ``shift``
     - +2.0 ps, met
   * - slew
     - 33 to 42 pins, up to 0.3957 ns
     - unchanged (open)
   * - core-clock skew (``scripts/clock_skew.tcl``, extracted)
     - 98.7 ps at SS, 53.2 ps at FF
     - 65.8 ps at SS (483.5 to 549.3 ps), 44.9 ps at FF: met
   * - routing, DRC, LVS, equiv, rtl, clocks, crossings, gatesim, bench, coverage, mutants, power, IR
     - pass
     - pass; power 50.96 mW
   * - SLVT share, hold buffers, scan and reset simulations
     - 7.9%, 6.22%, pass
     - 7.9%, 6.22% (the swaps add no cell), pass

The one open item is the slew of the 79-load scan-enable net, which needs a fanout bound before routing.

Next
----

* Bound the fanout in the flow's repairs (or split the scan-enable tree by region), so that no scan-enable net
  reaches 79 loads, and route again.
* Find why the routed skew (98.7 ps at SS) is twice the tree's estimate (48.4 ps), starting from the odd store
  lanes' leaf and the miss buffer's.
* Give the tag macros' write inputs a hold margin of their own on the tree, or let the ECO add delay cells once
  an incremental route is available.

Not checked
-----------

- The ECO's setup phase and the separate extraction ran only on this routed database.
- The model comparison in the integration notes quotes the first final database (``fifth-pass``). ``make views``
  ran again on the ``fifth-eco`` database, and its result is given at the end of this record.
- CI ran on a clean clone of commit ec99fe7 (6 of 6 steps in 1,004 s, with ``make views`` beside it on two
  threads), not on the later commit that only changes a comment and this record.

``make views`` on the ``fifth-eco`` database passed all six steps: the abstract with 635 signal pins and twelve
supply pins at the bump sites, the four timing models with all 132 compared arcs within 2 ps of the database, the
netlist, SPEF, SDC, the scan definition (16 chains, 2,148 test edges a pattern) and the IR reports of both loads.
