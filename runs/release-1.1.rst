Release 1.1: spare cells, the router's own report and the timing on record
==========================================================================

Release 1.1 adds spare cells for metal-only changes, explains and removes the gap between the router's own report
and sign-off's routing check that release 1.0 left, and records the timing paths that a later change starts from.
The RTL, the outline, the 52% start and every limit are those of 1.0.

The router's report in release 1.0
----------------------------------

The ECO's routing in ``release-pass`` ended with 9 violations in the router's own report
(``5_4_eco_drc.rpt``), while sign-off's routing check read 0 violations and 0 shorts, and DRC and LVS passed. We read
that run's flow logs, the report, the databases from ``5_4_eco_route.odb`` to ``6_final.odb``, sign-off's routing
folder and ``signoff help layout``, and ran the router's checker (``drt::check_drc``) on the databases.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 28 28

   * - #
     - Layer
     - Type
     - Place (µm)
     - Nets
   * - 1
     - M2
     - short
     - *x* 192.99 to 193.06, *y* 2.74
     - ``_01929_``, ``eco_hold_net018042``
   * - 2
     - M2
     - short
     - *x* 206.92 to 206.96, *y* 12.37
     - ``net11078``, ``eco_hold_net1618058``
   * - 3
     - M2
     - short
     - *x* 202.82 to 202.88, *y* 11.29
     - ``clknet_3_3_0__41340_``, ``eco_hold_net1418056``
   * - 4
     - M3
     - spacing
     - *x* 192.73, *y* 4.84 to 4.88
     - ``_02331_``, ``VSS``
   * - 5 to 9
     - M3
     - spacing, end-of-line spacing, three end-of-line keep-outs
     - *x* 202.82 to 202.84, *y* 11.27 to 11.28
     - ``_01874_``, ``eco_hold_net1418056``

Three of the nets are outputs of new hold buffers in front of scan inputs of ``u_evict.odd_words``. The router's
gcell is 0.57 µm and its first passes work in tiles of seven gcells. No marker crosses the edge of such a tile, and
none lies within 1 µm of an edge of sign-off's own tiles, whose reports list nothing in *x* 185 to 215 µm, *y* 0 to
20 µm.

The written wires do not hold the shapes that the markers describe. Short 1 lies 35 nm beyond the end of
``eco_hold_net018042``'s M2 patch, and ``_01929_`` has no M2 on that track. Markers 5 to 9 describe an 8 nm gap on
one M3 track where ``eco_hold_net1418056`` has one continuous wire. ``drt::check_drc`` over *x* 185 to 215 µm and *y*
0 to 20 µm found nothing at the nine places in ``5_4_eco_route.odb`` or in ``6_final.odb`` (11 markers on its own tile
lines, which go away on a 0.64 µm grid). Finish changed no wire: ``5_4_eco_route.odb``, ``5_route.odb`` and
``6_1_fill.odb`` are the same file, and the DEFs of the first and of ``6_final.odb`` are identical.

The nine came from the route start that had stopped. The ECO's second start stopped on DRT-1231 in its third pass
with 9 violations, and its third start, in the same OpenROAD process, counted 9 more at every progress line::

    [ERROR DRT-1231] Pin u_pipeline.merge_lane_chunk\[17\]$_DFFE_PP_/SI does not have access point
    [WARNING FLW-0938] ECO route attempt 2 stopped on 1 pins without an access point; removed the wires of 1 of their nets, routing again.
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 9 violations.

.. list-table::
   :header-rows: 1

   * - Pass
     - Second start
     - Third start
   * - 0
     - 45
     - 54
   * - 1
     - 9 (3 M2 shorts, 1 end-of-line, 2 spacing, 3 keep-outs)
     - 18
   * - 2
     - stopped at 20% with 9
     - 18
   * - 3
     -
     - 9
   * - 4 to 15
     -
     - 9, the passes around the markers in 0 s

The router does not read the design again for a new start in the same process. In OpenROAD's detailed router, a new
start rebuilds the index of its markers but keeps the block's list of them, and a pass removes only the markers that
it finds through the index. The nine of the stopped start therefore stayed in the list and were written into the
last report. This rests on the counts and types above and on the router's public source, not on a rerun of that
ECO with a report after each pass, which was not made.

The fix is at the cause. Every detailed-route start of the ECO now runs in an OpenROAD process of its own
(``flow/eco_reroute.tcl``): a start that stops on DRT-1231, and a rip-up round for violations that a start leaves,
write the database and end the process, and the make recipe starts the next one. The rip-up round
(``ECO_RIPUP_ROUNDS`` = 2) is on. A test of these starts on the platform's small ``gcd`` design, with a violation
report forced for the first process, ran the rip-up round, wrote the database, and routed it to 0 in the second
process.

Spare cells in the flow
-----------------------

Three release runs in clean clones stopped early and were started again. Two more were stopped by hand in
synthesis and global placement, at commits bc5443a and 2340b85, to take in the regional grid and the separate
route starts.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Run
     - Stage reached
     - What stopped it
   * - ``r11-halo`` (93f0d05)
     - global placement
     - ``flow/spare_cells.tcl`` read ``MACRO_ROWS_HALO_X``, which the placement stage does not see (``can't read
       "::env(MACRO_ROWS_HALO_X)"``). The halo is now repeated in the script.
   * - ``r11-spare-tree`` (3ad9b41)
     - detailed routing, stopped there
     - the clock tree's balancing ended at 87.5 ps of skew at SS on the estimate (37.1 ps in ``release-pass``),
       485.2 to 572.7 ps, and stayed there for four passes
   * - ``r11-gate`` (f297651)
     - the ECO's routing, stopped there
     - routed hold at SS of -90.7 ps on the ECO's own timing, with 826 endpoints failing (``release-pass``: -15.7
       ps and 205). The swaps left 195 failing and the hold buffers 23. Sign-off's ``slack`` alone on its final
       database read setup +4.1 ps and hold -8.7 ps at FF (15 endpoints, ``req_addr[8]`` to
       ``u_load_queue.addr[4][8]``) and -1.2 ps at SS (``scan_in[7]`` to ``u_even_store_lanes.data[0][8]``)

In ``r11-spare-tree`` the spares themselves passed every check after global placement: 57 clusters (8 in the west
strip, 44 in the centre, 5 in the east strip), 570 spares that are 1.28% of the 44,573 standard cells there, every
free point within 14.9 µm of a spare of each kind, the 16 chains with all 8,582 scan flops and none of the 57 spare
flops, and ``signoff run --early`` on that database (``placement``, ``constrained``, ``exceptions``, ``sdc``). On its
placed database, sign-off's ``structure``, ``equiv`` and ``crossings`` passed with the spares in, with no entry for
them.

The early arrival was one spare flop. On the tree's database, ``spare_56_flop_0`` arrived at 507 ps at SS and every
other register at 550 ps or later. The tree builder had hung it on ``clknet_1_1__leaf_u_test_clock.group_clock[3]_regs``,
a net of the second level that otherwise drives buffers, at the east end of the block. The balancing puts delay
chains only in front of clock cells, so it could not delay a register on such a net. ``flow/cts_repair.tcl`` now
moves every spare flop, before the balancing, to the nearest leaf net under the same root, a net whose loads are
all registers and dummy loads. On that database the move took 17 of the 57 spare flops to another leaf net and
``spare_56_flop_0`` to ``clknet_leaf_13_u_test_clock.group_clock[3]_regs``.

The ECO's routing in ``r11-gate`` also tried the separate starts. Its first start stopped on a pin without an
access point, and the second start, in a new OpenROAD process, ended with no violation in the router's own report::

    [ERROR DRT-1231] Pin u_odd_store_lanes.data\[12\]\[23\]$_DFFE_PP_/SE does not have access point
    ...
    [INFO DRT-0199]   Number of violations = 0.

The stage's own closing line (FLW-0935) gave 15.0 minutes for the second start and 0 violations left.

That ECO added 260 hold buffers and removed the wires of 153 changed nets, ten times the 26 buffers of
``release-pass``.

The late gated subtree
~~~~~~~~~~~~~~~~~~~~~~

In ``r11-gate`` the tree's balancing ended at 43.3 ps of skew at SS on the estimate, and detailed routing ended
with no violation, but the ECO read the routed hold at SS as -90.7 ps::

    [INFO FLW-0921] ECO routed, slow: setup -29.8 ps (TNS -0.6 ns), hold -90.7 ps (TNS -14.2 ns)
    [INFO FLW-0922] ECO routed: 28 setup and 826 hold endpoints failing, 2 slew violations, after 1.9 min
    [INFO FLW-0922] ECO hold: 0 setup and 195 hold endpoints failing, 0 slew violations, after 7.2 min
    [INFO FLW-0922] ECO hold_buffers: 0 setup and 23 hold endpoints failing, 0 slew violations, after 2.3 min

On the routed database with its extracted SPEF, at SS with the flow's constraints, 40 of the 50 failing hold
endpoints had their clock from one gate, ``_76500_``, the ICGx1 of a group of ``u_miss.buffer[1]`` words. The
worst path (-42.7 ps on that view) ran from ``u_miss.buffer[0][327]``, clocked at 469 ps, to the scan input of
``u_miss.buffer[1][327]``, clocked at 600 ps. The gate's output slew was 141 ps, where every other gate's was 75 ps
at most, because its one load, the subtree's root buffer, stood 12 µm away across bank 2's channel. The balancing
had judged that subtree early on the estimate and had put a chain of two delay buffers under its root. Eleven gates
had their root buffer more than 4 µm away, against ten in ``release-pass``, where the longest net of that kind
gave 72 ps of slew.

``flow/cts_repair.tcl`` now moves such a root buffer beside its gate before the balancing, so that the weak gate
drives a short net and the ``BUFx24`` drives the distance. On the tree's database of ``r11-gate`` the step moved
the 11 buffers, and ``_76500_``'s root buffer from *x* = 66.96 to 54.59 µm. The ECO may also put up to six hold
buffers in front of an endpoint (three before), since 23 endpoints still missed hold after three.

Release run (release-1.1)
-------------------------

``release-1.1`` is one ``make signoff`` in a clean clone at commit 9fee852, eight threads, from synthesis through the
ECO stage, finish and the six sign-off steps, in 139.6 minutes.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - global placement
     - 57 spare clusters (8 west, 44 centre, 5 east), 570 spares and 57 ties, 4.6 min
   * - clock tree and repairs
     - 11 gate root buffers and 17 spare flops moved; skew 42.2 ps at SS and 31.9 ps at FF on the estimate after
       balancing; 5,903 hold buffers; 54,578 cells, setup met and hold +0.7 ps on the estimate, 10.5 min
   * - global route
     - no overflow (0 / 0 / 0), 565,403 µm, 3.9 min
   * - detailed route
     - violations 26,082, 5,757, 5,195, 411, 112, 57 and then 0 after the fourteenth pass; 53.4 min, 21.4 GB
   * - ECO swaps
     - routed: setup -43.6 ps and hold -73.5 ps at SS on the ECO's timing; skew 106.2 ps at SS, 69.6 ps after 18
       clock swaps; 317 cells slower for hold, 88 hold endpoints left failing
   * - ECO second run
     - 152 endpoints under 2 ps, 149 hold buffers, the wires of 37 changed nets removed; the first start stopped
       on DRT-1231 at ``u_load_queue.older[13][14]``'s scan enable, the second routed 311, 30, 19, 1, 1 and then 0
       violations in 15.1 min, and the router's report is empty
   * - finish
     - 6_final.odb, GDS, netlist, SPEF
   * - sign-off
     - SIGNOFF PASS, 28 checks passed and 6 not applicable; shift peak, staggered shift simulation over 4,292 edges,
       both reset simulations and ``make measure`` passed

Every routing stage ended with no violation in the router's own report and in sign-off's routing check.

.. list-table::
   :header-rows: 1

   * - figure
     - ``release-pass`` (1.0)
     - ``release-1.1``
   * - setup at SS, extracted
     - +9.1 ps
     - +2.4 ps
   * - hold at FF / SS
     - +2.0 / +11.0 ps
     - +1.9 / +10.2 ps
   * - core-clock skew, project script, SS / FF
     - 65.8 / 41.2 ps
     - 66.3 / 44.2 ps
   * - clock-pin slew (TT), port skew (SS)
     - 49.6 ps, 29.2 ps
     - 53.6 ps, 31.5 ps
   * - static drop, functional peak, VDD / VSS
     - 1.418% / 1.233% on 51.0 mW
     - 1.422% / 1.237% on 51.3 mW
   * - static drop, shift peak, VDD / VSS
     - 0.305% / 0.270% on 11.02 mW
     - 0.266% / 0.257% on 11.10 mW
   * - standard cells (spares and ties apart)
     - 53,650
     - 54,100 and 627
   * - SLVT share, hold-buffer area
     - 7.9%, 6.21% (6,795 buffers)
     - 7.8%, 6.35% (6,968 buffers)
   * - ECO hold buffers, changed nets, router's report at the end
     - 26, 21, 9 (stale)
     - 149, 37, 0
   * - detailed route, whole run
     - 42.7 min, 123 min
     - 53.4 min, 139.6 min

The setup margin at SS fell from 9.1 to 2.4 ps. The ECO's swaps stopped at their own 2 ps margin on the ECO's
estimate, which sign-off's extraction confirmed, so the swaps, not the tree, set the figure. The measuring script's
own timing at SS read hold -7.8 ps on 9 endpoints, where sign-off's ``slack`` passed on all 51 items (``release-pass``:
+4.3 ps on that script). The script times the flow's own constraints on the flow's own Liberty, and we did not find
which of its paths sign-off times differently. `Timing on record`_ below times as sign-off does, and its worst
slacks equal sign-off's.

Sign-off's checks and the spares
--------------------------------

The spares went through the whole ``signoff run`` of ``release-1.1`` with no ``[[allow]]`` or other entry for them.
``structure`` (7 of 7 items), ``equiv`` (6 of 6), ``rtl`` (7 of 7), ``placement`` (4 of 4), ``power`` (4 of 4) and
``clocks`` (18 of 18, 8,651 clock pins with the 57 spare flops) passed. ``constrained`` passed too, which it would not
have with the spare flops' clocks tied off: on a placed database of that kind, OpenSTA's ``check_setup`` listed all
of them as unclocked register pins. The staggered shift simulation passed through the 16 chains, which hold none of
the spare flops.

Metal-only trial
----------------

The trial splices the spare inverter pair of cluster 27 into ``copy_issue_fill``, a data net with one driver and one
load, the scan flop ``u_pipeline.s1_fill`` (``eco/metal_trial.tsv``). It keeps the function: the driver drives the
first inverter, which drives the second, which drives the flop. The net was chosen for its slack and for a driver
and load within 6 µm of the pair. ``make metal-eco`` ran on a copy of ``release-1.1``'s final database, and
``make signoff-eco`` held the result to that database (run ``metal-trial``).

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Step
     - Time
     - Result
   * - copy of the final database
     - 0 s
     - ``start.odb`` and its SDC in the variant's folder
   * - stage (``flow/metal_eco.tcl``)
     - 601 s
     - 5 pins reconnected, the wires of 2 of the 4 touched nets removed, routed in one start in 9.7 min with 0
       violations in the router's report; all 112,600 cells of the start kept their masters, places and
       orientations
   * - finish and GDS
     - 153 s and 10 s
     - 6_final.odb, GDS, netlist and SPEF of the variant
   * - ``signoff run signoff/lsu_eco.toml``
     - 932 s
     - 29 checks passed: ``frozen`` 12 of 12 (base layers, placement, ports, pins, pin order, outline, clock tree,
       logic, and V7 to M9 unchanged), ``routing`` 6 of 6, ``drc`` 3 of 3, ``lvs`` 7 of 7, ``slack`` 51 of 51
       (setup +2.4 ps and hold +1.9 ps, as the release), ``equiv`` 6 of 6 against the unchanged synthesized
       netlist; ``record`` failed because ``runs/signoff.csv`` had no row for ``lsu-eco``
   * - the same with ``--record``
     - 735 s
     - SIGNOFF PASS, 29 checks passed (``record`` not applicable on the run that records); ``frozen`` figures 0
       cells added, removed, resized or moved and 4 nets rerouted, and the same checks as above passed again

The change file's comment gives the net's slack as measured on the final database of ``r11-gate`` (1,015 ps of
setup at SS, 21.7 ps of hold at FF); on ``release-1.1`` it was not measured apart, and sign-off's ``slack`` passed
on the trial with the release's own worst figures.

The release itself carries no trial change. A development run of the same stage on the final database of
``r11-gate`` routed in one start with no violation and kept all 112,625 cells in place, and a comparison of the
two DEFs found four signal nets changed (``copy_issue_fill``, the two new nets and ``spare_27_tie_low``) and the
supply nets and fill unchanged.

Timing on record
----------------

``make timing-record`` on the final database and sign-off's parasitics of each release times every mode and corner
in an OpenROAD run of its own, as sign-off does, and compares each worst slack with sign-off's report.
``runs/timing-release-1.1.txt`` and ``runs/timing-release-1.0.txt`` are its records. In both, every worst slack
equals sign-off's to 0.001 ps. A run pointed at a missing SPEF folder failed in all six runs and wrote no
summary, and a record cut by one line failed the summary.

In ``release-1.1`` the worst setup path of ``func`` at SS runs from ``u_store_queue.drain_head[8]`` to bank 7's
write data (+2.4 ps), with its launch clock at 529.3 ps and its capture clock at 458.2 ps. Of the twenty worst
endpoints, 19 are limited by clock skew of 50 to 92 ps after the common path is credited: nine at the data banks
(eight writes and one read address), nine in ``u_miss`` from ``u_tag_lookup.written_hit[1]``, and one in
``u_pipeline``. The twentieth is the port budget from ``req_size[0]`` to ``u_pipeline.req_ready`` (+8.4 ps). In
``release-pass`` all twenty were skew-limited, 17 bank writes and three in ``u_miss``, at +9.1 to +14.8 ps. The
timing budget allows 30 ps for skew and clock derate, so the tree's spread at these registers, not their logic,
is the margin that a later speed grade must win back.

Views
-----

``make views`` on ``release-1.1``'s final database passed all seven steps (files, abstract, models, compare, scan,
ir and spares). The four timing models agreed with the database within 2 ps on all 132 compared arcs, the pin list
equals release 1.0's byte for byte, and ``lsu_spares.csv`` lists the 627 spares and ties.

Repeat on another machine
-------------------------

``release-1.1-repeat`` is one ``make signoff`` in a clean clone at commit 19808be, whose flow files differ from
9fee852 only in comments and messages, on another machine of the same kind, eight threads. It repeated
``release-1.1`` to the figure: global route 565,403 µm with no overflow, skew at the tree 42.2 ps at SS and 31.9 ps
at FF, detailed route 26,082 violations after the first pass and 0 at the end, the ECO's 149 hold buffers on 37
nets with DRT-1231 in the first start and 0 violations in the second, SIGNOFF PASS with 28 checks passed, setup
+2.4 ps and hold +1.9 ps, 51.302 mW and 11.099 mW, skew 66.3 ps at SS and 44.2 ps at FF, the shift simulation over
4,292 edges and both reset simulations. ``make measure``'s own timing again read hold -7.8 ps at SS on 9 endpoints.
The machine was slower: detailed route took 101.9 minutes and the ECO's second start 35.5, and the whole run 264.5
minutes, with CI runs and short simulations beside it for part of the time. ``make views`` was not run on it.
