Release 1.3: the register port across a core reset, laid out again
===================================================================

Release 1.3 is built from sources that carry release 1.2's function (CROSSING at 0x08, the ID 0x4C53_5502 and the
drain hold) and mend the register port across a core reset (Hondarribia-LSU design review, rows G1 to G3). The
block is laid out again from synthesis, so release 1.2's metal-only change is not needed. The same build takes the
flow SDC's fix of the test controls' earliest change (Hondarribia-LSU run record, Hold at SS in the flow's merged constraints),
and the power window of the functional peak now holds all four of its streams in every cycle (row G4).

Register port
-------------

In release 1.2 the two sides of the register port's four-phase crossing were reset separately. An acknowledge
already in the ``clk_reg`` synchronizer still raised ``reg_ack`` after a core reset had cleared the ``clk`` side,
and a request acknowledged just before a short core reset was captured again after it. The bench's new sweep of
``test=reset`` (576 points) gave on that register port::

    reg_ack rose in reset            84 points
    held write lost                  34 points
    acknowledged write performed again  28 points
    read returned the wrong value    46 points

The first mend sent the pending request across instead of the request level and cleared the acknowledge
synchronizer asynchronously from the synchronized core reset (bfe6210). Read against the requirements and the
RTL, independently of its writing, with a random bench that added path delays, it showed row G5: the clear's fall
reached ``reg_ack``, the pending request and the ``reg_rdata`` enable by different paths, and with the clear 30 to
80 ps before a ``clk_reg`` edge and 50 ps between the paths the port hung in one of six seeds. In the revision
(262fe1f) only ``reg_ack`` samples the cleared synchronizer during a transfer, the pending request drops an edge
after ``reg_ack``, ``reg_ack`` crosses to ``clk`` and blocks a capture, and ``reg_rdata`` follows the read data
register while the transfer waits. The clear has 500 ps of the cycle before the core reset acts (row G6). On the
revised RTL the sweep fails at no point, the worst held ``reg_ack`` rises 3 ``clk_reg`` cycles after the reset
ends, and the same random bench found no failure.

The two synchronizer stages are DFFASRHQNx1, which has no scan twin, so they are the only flops outside the rule
of synchronous resets and outside the chains.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Run
     - What changed
     - Result
   * - ``r13-mux`` (af1c430)
     - first build of the new sources with the first mend and the flow SDC fix
     - the clock tree's balancing ended at 84.4 ps of skew at SS on the estimate (505.9 to 590.3 ps), against
       46.2 ps after the fix below; stopped at the start of detailed routing
   * - ``r13-review`` (a29b683)
     - the clock-tree fix below
     - stopped in the tree stage when row G5 was found, since the RTL had to change
   * - ``r13-sdc`` (262fe1f)
     - the revised register port and the clear's bound by cell name
     - the floorplan's macro step stopped on ``STA-0562``: the scan swap had replaced the reset synchronizer's
       flops, and the written SDC kept the bound with an empty ``-from``. The bound is now given from ``clk``
       (ef8d4b2)
   * - ``release-1.3`` (6b11dca)
     - the release build
     - every stage from synthesis for the revised sources; ``signoff run`` 27 passed, ``slack`` failed on hold at
       FF (-2.8 ps, six endpoints); the project's seven steps of ``make signoff`` and ``make views`` passed

The late group 0
----------------

In ``r13-mux`` the clock tree's balancing made the tree worse::

    [INFO FLW-0910] Removed 83 builder delay buffers, skew 328.6 ps at SS (200.8 to 529.4 ps) and 209.6 ps at FF (129.9 to 339.5 ps) before balancing.
    [INFO FLW-0915] Register-port clock mux input moved up 3 of 3 levels, to u_test_clock.group_clock\[0\], its flops from 613.3 / 380.1 ps to about 472.9 / 287.8 ps at SS / FF.
    [INFO FLW-0911] Balancing pass 5: 41 delay buffers added, 3 removed, skew 84.4 ps at SS (505.9 to 590.3 ps) and 58.2 ps at FF (303.6 to 361.8 ps).

The latest sinks were ``u_miss.buffer[1]`` words at 582.9 ps (``make measure-skew-slow`` on the tree's database).
Their clock path showed group 0's gate at fault::

     3   13.9  217.3  121.3  310.5 ^ u_test_clock.u_group0_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)

The step that moves the register-port clock mux up group 0's tree had taken it onto the gate's own output. The
gate, an ICGx1 at *x* = 48.5 µm, then drove the mux at the west edge (*x* = 1.8 µm) over 47 µm, and every register
of group 0 arrived about 70 ps late. The balancing's targets had been taken before the move, so no pass could
correct it. ``flow/cts_balance.tcl`` now stops the move at the net of the gate's first buffer and takes the targets
again after it. In ``release-1.3`` the move went up 2 of 2 levels and the balancing ended at 46.2 ps at SS and 30.2
ps at FF::

    [INFO FLW-0915] Register-port clock mux input moved up 2 of 2 levels, to clknet_0_u_test_clock.group_clock\[0\], its flops from 605.0 / 372.5 ps to about 520.8 / 314.7 ps at SS / FF.
    [INFO FLW-0911] Balancing pass 5: 44 delay buffers added, 3 removed, skew 46.2 ps at SS (509.3 to 555.5 ps) and 30.2 ps at FF (310.8 to 341.0 ps).

Release run (release-1.3)
-------------------------

``release-1.3`` ran in one clone, first made at af1c430 for ``r13-mux`` and moved forward for each later start. The
RTL change of 262fe1f and the SDC change of ef8d4b2 changed the synthesis stage's input hash, so ``make final`` ran
every stage from synthesis for the sources of ef8d4b2. The clone was then moved to 6b11dca, which changes only the
bench, documents and a comment of ``signoff/power_func.toml``, and ``make signoff`` found every flow stamp unchanged
and ran its eight steps. Eight threads throughout.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``release-1.2``
     - ``release-1.3``
   * - synthesized cells, cells at the end
     - 43,839 (1.1's netlist), 54,100 and 627 spares and ties
     - 43,702, 53,551
   * - tree skew on the estimate, SS and FF
     - 42.2, 31.9 ps
     - 46.2, 30.2 ps
   * - global route
     - 565,403 µm, no overflow
     - 551,024 µm, no overflow
   * - detailed route
     - 113.9 min, 0 violations
     - 95.4 min, 24,813 after the first pass, 0 at the end
   * - routed timing on the ECO's view, SS
     - setup -43.6 ps, hold -73.5 ps
     - setup +7.2 ps, hold -9.5 ps
   * - ECO hold buffers, nets rerouted
     - 149, 153
     - 13, 11; the first start stopped on DRT-1231, the second ended at 0 violations (31.6 min)
   * - setup SS, hold FF and SS (sign-off)
     - +2.4, +1.9, +10.2 ps
     - +7.3, -2.8, +6.9 ps
   * - skew SS and FF (skew script, extracted)
     - 66.3, 44.2 ps
     - 66.0, 30.4 ps
   * - functional peak, IR VDD and VSS
     - 51.3 mW, 1.422%, 1.237%
     - 58.3 mW, 1.559%, 1.255%
   * - shift peak, IR VDD and VSS
     - 11.10 mW, 0.266%, 0.257%
     - 10.79 mW, 0.267%, 0.270%
   * - SLVT, hold-buffer area
     - 7.8%, 6.35%
     - 7.9%, 5.88%

``make signoff``'s steps::

    pass  chains-final
    pass  spares-final
    pass  reset-sim-synth
    pass  reset-sim
    pass  scan-sim
    pass  measure
    pass  signoff-shift-peak
    FAIL  signoff-run

and the sign-off run ended::

    FAIL  slack        51 of 54 items passed, 1151 s
            fail hold/func/FF: -0.002498 ns (at least 0), req_addr[6] to u_load_queue.addr[2][6]$_DFFE_PP_/D; 2 of 18698 endpoints miss, by 0.00283 ns in all
            fail hold/capture/FF: -0.002817 ns (at least 0), req_addr[6] to u_load_queue.addr[2][6]$_DFFE_PP_/D; 6 of 18721 endpoints miss, by 0.003771 ns in all
            fail hold/shift/FF: -0.002817 ns (at least 0), req_addr[6] to u_load_queue.addr[2][6]$_DFFE_PP_/D; 6 of 17223 endpoints miss, by 0.003771 ns in all
    SIGNOFF FAIL lsu-func (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

A second ``signoff run`` on the same database, with the miss in ``signoff/pending``, ended
``SIGNOFF OPEN lsu-func (not signed off): 28 passed; open: slack``.

Equivalence proved 291 outputs, 8,611 registers and 1,380 macro inputs against the synthesized netlist, crossings
passed 10 of 10 items with 23 crossings, coverage read 920 of 920 lines and 341 of 341 branches, and mutants 29 of 30
and 19 of 20 (survivors 29 and 105). ``make views`` passed all seven steps, with 132 model arcs within 2 ps.

The hold miss
~~~~~~~~~~~~~

The failing endpoints are the load queue's address bit 6 registers, fed from ``req_addr[6]`` through its input
buffer ``input180`` (17 loads). The ECO's swaps found no cell left on these paths (``FLW-0926``), and its second
run put one hold buffer in front of ``u_load_queue.addr[10][6]``. That change put the input buffer's net on the
placement estimate, which then judged the other loads listed under 2 ps at +4.7 to +9.1 ps, so they got none::

    [INFO FLW-0941] ECO hold at u_load_queue.addr[10][6]$_DFFE_PP_/D: -0.8 ps, 30.6 ps after 1 buffers
    [INFO FLW-0941] ECO hold at u_load_queue.addr[12][6]$_DFFE_PP_/D: 7.8 ps, 7.8 ps after 0 buffers
    [INFO FLW-0921] ECO hold_buffers, fast: setup 324.2 ps (TNS 0.0 ns), hold 1.9 ps (TNS 0.0 ns)

On the routed and extracted database they read -2.5 to -2.8 ps in sign-off and -3.1 ps in ``make measure``'s own
timing of the merged constraints at FF. The miss stood in ``signoff/pending`` for this build. The hold ECO stage
below mends it (run ``release-1.3-hold``).

Not run on this build: ``signoff run --release``, which needs SIGNOFF PASS, and ``make timing-record``. Both ran
on the build of ``release-1.3-hold`` below.

Hold ECO (release-1.3-hold)
---------------------------

The flow has a stage after the ECO, the hold ECO (``flow/hold_eco.tcl``, 61589e9 and f124e0b). Each round extracts
the routed database in a run of its own, lists every endpoint under 2 ps at either corner on those parasitics before
any edit, gives each at least one ``BUFx2_ASAP7_75t_R`` in front of its pin, legalizes only the new cells, and
routes the nets it changed, each route start in an OpenROAD process of its own. A round that finds no endpoint
under 2 ps ends the stage. After two rounds that changed the database, the next round ends it if no endpoint is
under 0 ps and fails it otherwise. The ECO now writes ``5_4_eco_final.odb`` and the hold ECO ``5_route.odb``.

How it was run: in the clone of ``release-1.3`` (the stage hashes include the clone's path), moved to f124e0b, on a
copy of that run's flow folder. The ECO's result, ``5_route.odb``, was copied to ``5_4_eco_final.odb``, the name
that the ECO now writes. The hashes of every stage up to the ECO were unchanged, so ``make final`` ran the hold ECO
and finish only. ``make signoff`` then ran at 61b4cf9, which removes the hold row from ``signoff/pending`` and
changes no flow input. Eight threads throughout. The first start, at 61589e9, stopped in round 1 on
``EST-0104`` (``inconsistent parasitics state``) at the first ``insert_buffer``: removing the fillers after the
SPEF was read had left parasitics to update. A probe on the same database passed the insert with the fillers
removed before the parasitics were read, and f124e0b does that.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Round
     - routed hold at FF, endpoints under 2 ps / under 0 ps
     - buffers, nets rerouted
     - route
   * - 1
     - -3.1 ps, 10 / 7
     - 10 (eight loads of ``req_addr[6]``, ``next_frame[12][0]``, ``store_data[54]``), 3
     - 36.0 min, 0 violations
   * - 2
     - -0.2 ps, 3 / 1
     - 3 (``addr[15][6]``, ``addr[4][6]``, ``next_frame[5][0]``), 2
     - 33.5 min, 0 violations
   * - 3
     - +1.4 ps, 3 / 0
     - none; the stage ends with 3 endpoints between 0 and 2 ps (``FLW-0958``)
     - none

The stage's end check was seen to fail on a bad input (probe ``hold-eco-limit``, at 5a2be3d, four threads): round 3,
one past the limit, given the ECO's database of ``release-1.3`` with its hold misses, stopped the stage::

    [INFO FLW-0950] Hold round 3 found 10 endpoints under 2 ps and 7 under 0 ps on the routed parasitics.
    Error: hold_eco.tcl, 92 Hold ECO still finds 7 endpoints under 0 ps after 2 rounds.

Setup at SS read +7.3 ps and hold at SS +11.6 ps on the routed parasitics in every round. Round 1's new routes of
the two input buffers' nets moved their other loads: ``addr[15][6]`` went from over 2 ps to -0.2 ps and
``next_frame[5][0]`` to +1.9 ps, which round 2 buffered. The stage took about 80 minutes.

Sign-off of ``release-1.3-hold``: ``signoff run`` gave ``SIGNOFF PASS lsu-func: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record``, ``slack`` 54 of 54 items, and all eight steps of ``make signoff`` passed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``release-1.3``
     - ``release-1.3-hold``
   * - setup SS; hold FF (func, capture and shift) and SS (sign-off)
     - +7.3; -2.5, -2.8, -2.8; +6.9 ps
     - +7.3; +0.9, +1.6, +1.6; +11.6 ps
   * - ``make measure``'s merged constraints, hold FF and SS
     - -3.1, +7.3 ps
     - +1.4, +11.6 ps
   * - cells placed, cell area
     - 53,551, 7,987.3 µm²
     - 53,564, 7,988.2 µm²
   * - hold buffers, share of cell area
     - 6,386, 5.88%
     - 6,399, 5.89%
   * - functional peak, IR VDD and VSS
     - 58.3 mW, 1.559%, 1.255%
     - 58.3 mW, 1.559% (bank 7), 1.255% (tag macro 1)
   * - shift peak, IR VDD and VSS
     - 10.79 mW, 0.267%, 0.270%
     - 10.79 mW, 0.267%, 0.270%
   * - skew SS and FF (skew script), SLVT
     - 66.0, 30.4 ps, 7.9%
     - 66.0, 30.4 ps, 7.9%
   * - spares, worst reach
     - 570, 1.06%, 15.2 µm
     - 570, 1.06%, 15.2 µm
   * - wire length (sign-off)
     - 453,842 µm
     - 453,865 µm

``signoff run signoff/lsu.toml --release --out build/signoff/lsu-release`` on the same database ended::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS lsu-func: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make views`` passed all seven steps, with the 132 compared model arcs within 1.0 ps of the database. ``make
timing-record TIMING_RUN=release-1.3-hold`` (``runs/timing-release-1.3-hold.txt``) equals sign-off's worst slack in
every mode and corner. Its worst hold path at FF is ``req_addr[6]`` into ``u_load_queue.addr[13][6]``, +0.9 ps, a
load of the same input buffer that read 2 ps or more in the first two rounds. ``make picture`` drew doc/layout.png
from this database.

Not run on ``release-1.3-hold``: the protocol models, the metal trial on the new database, and the seed sweeps of the
random runs. The congestion picture (doc/congestion.png) is the global route of ``release-1.3``, which this run
shares.

