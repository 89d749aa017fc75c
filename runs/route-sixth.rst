Sixth full pass: a fanout bound in the clock-tree repair
========================================================

The run ``sixth-pass`` is one ``make signoff`` in a clean clone of the repository at commit c563d41, eight threads,
in an empty build folder, from synthesis through the ECO stage, finish and the six sign-off steps side by side.

What changed
------------

The fifth pass's one electrical miss was a scan-enable net of 79 store-queue flops in a 19 x 12 um box, driven by a
``BUFx24``, whose routed wires brought the slew to 0.366 ns at SS against 0.32 ns where the estimate at the clock
tree had kept it under the 10% margin (runs/route-fifth.rst). The repair on the built tree
(flow/cts_repair.tcl) now sets a fanout bound of ``LSU_MAX_FANOUT`` = 32 loads before its slew repair. The tree's
log::

    [INFO RSZ-0034] Found 6 slew violations.
    [INFO RSZ-0035] Found 299 fanout violations.
    [INFO RSZ-0038] Inserted 462 buffers in 305 nets.

Setup repair then ran from -206.4 ps to +5.0 ps on the estimate, and hold repair inserted 6,766 hold buffers
(6,178 endpoints). The stage ended with 53,624 cells, setup met and hold +0.4 ps on the estimate.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - global placement
     - 43,930 cells, 56.3% utilization, 2.8 min
   * - clock tree and repairs
     - 53,624 cells, setup WNS 0.0 ps, hold +0.4 ps on the estimate
   * - global route
     - no overflow (0 / 0 / 0), 559,513 um, 3.6 min
   * - detailed route
     - violations 25,839, 5,836, 4,638, 305, 55, then 0 after the sixth pass; 36 min, 21.0 GB
   * - ECO (swaps only)
     - see below

The ECO stage on extracted parasitics (flow/eco.tcl)::

    [INFO FLW-0921] ECO routed, slow: setup -26.9 ps (TNS -0.7 ns), hold -15.7 ps (TNS -0.3 ns)
    [INFO FLW-0921] ECO routed, fast: setup 285.8 ps (TNS 0.0 ns), hold -13.4 ps (TNS -0.7 ns)
    [INFO FLW-0936] ECO clock skew at SS 96.4 ps over 8592 sinks before the clock swaps.
    [INFO FLW-0937] ECO clock skew at SS 69.1 ps after 10 clock swaps in 10 iterations, 503.5 to 572.7 ps.
    [INFO FLW-0929] ECO swapped 10 cells to a faster flavour for setup in 10 iterations.
    [INFO FLW-0927] ECO swapped 234 cells to a slower flavour for hold in 253 iterations.
    [INFO FLW-0921] ECO hold, slow: setup 9.1 ps (TNS 0.0 ns), hold 3.4 ps (TNS 0.0 ns)
    [INFO FLW-0921] ECO hold, fast: setup 282.1 ps (TNS 0.0 ns), hold -3.1 ps (TNS -0.0 ns)
    [INFO FLW-0922] ECO hold: 0 setup and 6 hold endpoints failing, 0 slew violations, after 4.8 min

and 19 warnings ``FLW-0926 ECO found no cell left to swap on the hold path`` to flops of ``u_evict.odd_words``,
mostly at their SI pins.

Sign-off
--------

The ``signoff run`` of ``make signoff``::

    FAIL  electrical   19 of 20 items passed
            fail pending/*: nothing fails under the pending row lsu-func:electrical: remove the row
    FAIL  slack        48 of 51 items passed
            fail hold/func/FF: -0.003143 ns (at least 0), u_evict.odd_words[154]$_DFFE_PP_/QN to u_evict.odd_words[202]$_DFFE_PP_/SI; 6 of 18705 endpoints miss, by 0.008437 ns in all
            fail hold/capture/FF: -0.003143 ns (at least 0), ... 6 of 18729 endpoints miss
            fail hold/shift/FF: -0.003143 ns (at least 0), ... 6 of 17231 endpoints miss
    SIGNOFF FAIL lsu-func (not signed off): 26 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: lock, placement, size, grid, structure, design, LVS, parasitics, crossings, corners,
equiv, power (50.997 mW), macros, coverage, bench, routing, DRC, IR, gatesim, rtl, mutants, exceptions, clocks,
constrained, sdc and goals. The shift-peak run passed IR on 11.021 mW. The project's steps: the staggered shift
simulation passed through all 16 chains over 4,292 staggered shift edges, both four-state reset simulations
passed, and ``make measure`` read::

    PASS: clock skew 65.8 ps at the slow corner (target at most 80 ps), insertion delay 479.6 to 545.4 ps
    PASS: clock skew 41.2 ps at the fast corner (target at most 80 ps), insertion delay 277.7 to 318.9 ps
    PASS: SLVT share 7.9% (4224 of 53624 standard cells ...; target at most 35%)
    PASS: hold-buffer area 493.7 um2 is 6.19% of the standard-cell area 7973.2 um2 (...; target under 8%)

What is open
------------

The slew miss is closed by the fanout bound: the electrical check passes, and its pending row is removed.

Hold is short by 3.1 ps at FF on 6 scan links (Q to SI) between flops of the odd eviction words. These flops are
among the latest clock sinks at FF (``u_evict.odd_words[221]``, ``[231]`` and ``[230]`` at 318.6 to 318.9 ps
against a mean of 298.7 ps), and the links hold no cell that a threshold swap can slow further. The fifth pass's
ECO met hold there at +2.0 ps on a different tree. The fix needs a new cell on each link: either the ECO's second
run (hold buffers and a partial reroute, off since the fifth pass's try left router violations, runs/eco-route.rst)
or more hold margin on SI links at the clock tree, as the scan inputs already get.

The ECO's second run on this database
-------------------------------------

``make signoff`` was started again in the same clone with ``ECO_ROUTE = 1`` (run ``sixth-eco-route``; the
committed configuration keeps it off). flow/eco_route.tcl read::

    [INFO FLW-0921] ECO swapped, fast: setup 284.2 ps (TNS 0.0 ns), hold -3.1 ps (TNS -0.0 ns)
    [INFO RSZ-0032] Inserted 306 hold buffers.
    [INFO FLW-0921] ECO hold_buffers, fast: setup 284.2 ps (TNS 0.0 ns), hold 4.0 ps (TNS 0.0 ns)
    [INFO FLW-0933] ECO legalized 306 new and 0 changed cells, with 53624 locked.
    [ERROR DRT-1231] Pin u_odd_store_lanes.data\[12\]\[23\]$_DFFE_PP_/SE does not have access point
    [ERROR DRT-1231] Pin u_evict.odd_words\[198\]$_DFFE_PP_/SI does not have access point
    [INFO FLW-0935] ECO routed the changed nets after 37.5 min.

The third start's router passes read 572, 157, 159, 81 and then 77 violations in each of six passes, so the run was
stopped before finish and sign-off. The hold buffers mend the estimate (+4.0 ps at FF), but with a margin of 4 ps
at both corners the hold repair added 306 buffers for 6 failing endpoints, and the router again fails to place them
among the locked cells, as on the fifth pass (runs/eco-route.rst). What this run points to: insert hold buffers
only for the failing endpoints, or give SI links a hold margin at the clock tree, before detailed routing.

Hold buffers for the failing endpoints alone (sixth-hold-eco)
-------------------------------------------------------------

The third attempt at the hold miss. flow/eco_route.tcl no longer runs ``repair_timing -hold`` over every endpoint
under the margin; each endpoint whose hold slack after the swaps is under ``ECO_HOLD_ENDPOINT_SLACK`` = 2 ps (the
swaps' own margin) at either corner gets a ``BUFx2_ASAP7_75t_R`` in front of its pin alone, beside the pin, until
it has ``ECO_INSERT_HOLD_MARGIN`` = 4 ps on the placement estimate of the new nets. A probe on the swapped database
counted 6 endpoints under 0 ps, 26 under 2 ps and 317 under 4 ps. ``ECO_ROUTE`` = 1.

The run ``sixth-hold-eco`` is ``make signoff`` at commit 0f14451 in the clone of run ``sixth-pass``'s repeat: that
clone had run ``make signoff`` at bddf2b0 from an empty build folder to the final database (its synthesis,
placement, tree, global route, detailed route and ECO swaps repeated sixth-pass's logs to the figure, the swaps'
last line reading hold -3.1 ps at FF with 6 endpoints failing), so only the ECO, finish and sign-off ran again;
the stages hash their inputs. The sign-off run was repeated at 3b1216f, which only removes the pending hold row.
flow/eco_route.tcl read::

    [INFO FLW-0939] ECO found 26 hold endpoints with less than 2 ps.
    [INFO FLW-0941] ECO hold at u_evict.odd_words[202]$_DFFE_PP_/SI: -3.1 ps, 10.0 ps after 1 buffers
    [INFO FLW-0941] ECO hold at u_miss.buffer[1][255]$_DFFE_PP_/SE: -0.9 ps, 26.6 ps after 1 buffers
    [INFO FLW-0942] ECO inserted 26 hold buffers of BUFx2_ASAP7_75t_R.
    [INFO FLW-0921] ECO hold_buffers, slow: setup 9.1 ps (TNS 0.0 ns), hold 4.3 ps (TNS 0.0 ns)
    [INFO FLW-0921] ECO hold_buffers, fast: setup 284.2 ps (TNS 0.0 ns), hold 2.0 ps (TNS 0.0 ns)
    [INFO FLW-0933] ECO legalized 26 new and 0 changed cells, with 53624 locked.
    [INFO FLW-0934] ECO removed the wires of 21 changed nets.
    [ERROR DRT-1231] Pin u_odd_store_lanes.data\[12\]\[23\]$_DFFE_PP_/SE does not have access point
    [ERROR DRT-1231] Pin u_pipeline.merge_lane_chunk\[17\]$_DFFE_PP_/SI does not have access point
    [INFO FLW-0935] ECO routed the changed nets after 36.8 min.

The 26 endpoints are 17 SI pins of the odd eviction words, 2 of their D pins, 6 SE pins of the second fill buffer
and one D pin in the pipeline. The router's third start read 54, 18, 18 and then 9 violations in each pass to its
fifteenth: 3 shorts on M2 and 6 spacing and end-of-line violations on M3, all between three of the new hold
buffers' nets and their neighbours (at x = 193 to 207 um, y = 3 to 12 um). The run went on to finish and
sign-off with them.

Its ``signoff run``::

    PASS  slack        51 of 51 items passed
    PASS  routing      6 of 6 items passed
    SIGNOFF PASS lsu-func: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Hold is met in every mode and corner, worst +2.0 ps at FF (``u_miss.buffer[1][474]`` QN to ``[334]`` SI),
+6.2 ps at TT and +11.0 ps at SS; setup +9.1 ps at SS. Sign-off's routing check read 0 violations, 0 shorts and 0
opens on the final database, and DRC (on 40 of the die's 196 windows) and LVS passed, while the router's own
report had ended on the 9 violations above. That difference is not explained here, and it is listed in
doc/integration.rst. The shift-peak run passed IR (0.305% VDD, 0.270% VSS on 11.02 mW), the staggered shift
simulation passed through all 16 chains, both reset simulations passed, and ``make measure`` read skew 65.8 ps at
SS and 41.2 ps at FF, SLVT 7.9% and hold buffers 6.21% of the cell area (6,795 buffers, 26 of them the ECO's).

A probe (``ripup-probe``) on that ECO's routed database removed the wires of the 8 signal nets that the router's
report named (one of them a clock leaf net, ``clknet_3_3_0__41340_``), routed them again with an incremental
global route and ``detailed_route`` on six threads, and read 19, 1, 1 and then 0 violations in 14 minutes.

Release run (release-pass)
--------------------------

The run ``release-pass`` is one ``make signoff`` in a clean clone at commit 3b1216f, eight threads, in an empty
build folder, from synthesis to the six sign-off steps (123 min, with another run beside it for its first hour). Every stage repeated run ``sixth-hold-eco`` to the figure: the tree's 462 fanout buffers and 6,766 hold
buffers, detailed route 25,839, 5,836, 4,638, 305, 55, 12, then 0 violations, the swaps' hold -3.1 ps at FF on
6 endpoints, the 26 hold buffers, the router's two DRT-1231 restarts and its last 9 violations, and every figure
that ``signoff run --record`` wrote to runs/signoff.csv (compared line for line). Its ``signoff run``::

    SIGNOFF PASS lsu-func: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and the other five steps passed: the shift-peak run (IR 0.305% VDD, 0.270% VSS on 11.02 mW), the staggered shift
simulation through all 16 chains over 4,292 shift edges, both four-state reset simulations, and ``make measure``
(skew 65.8 ps at SS and 41.2 ps at FF, SLVT 7.9%, hold buffers 6.21%, outline and utilization as before).

``make views`` on its final database passed every step; the timing models of ``func`` and ``shift`` at SS and FF
came within 2 ps of the database on all 132 arcs compared. ``signoff run signoff/lsu.toml --release`` on the same
database, with its own output folder::

    PASS  record       22 of 22 items passed
    SIGNOFF PASS lsu-func: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed as in the run's own ``signoff run``; the release bars compare the figures with
runs/signoff.csv, and the ``record`` check passed on all 22 items.
