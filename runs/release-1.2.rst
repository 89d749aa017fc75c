Release 1.2: CROSSING by a metal-only change
============================================

Release 1.2 adds the register CROSSING at address 0x08, whose bit 0 stops forwarding into line-crossing loads
alone, reads ID 0x4C53_5502, and holds every load's allocation while the oldest load waits for a drain (the drain
hold, review row E5). It is made on release 1.1's final database with spare cells and metal alone
(Hondarribia-LSU interface, section Register port, and Hondarribia-LSU specification, sections Register port and
crossing, and Victims). The RTL, model and bench changes are the patches in ``eco/``. Release 1.1's sources,
scripts and database are unchanged, and ``make`` still builds them.

The first two runs below, ``cross-forward-first`` and ``cross-forward``, made CROSSING without the drain hold on the
final database of run ``release-1.1-repeat`` (Hondarribia-LSU run record, Release 1.1, section Repeat on another
machine), which equals that of ``release-1.1``. They ran in a clone with that run's build folder, so only the steps
of release 1.2 were run. The random runs then found the livelock of row E5, and the release run ``release-1.2``
made the whole change, the hold included, after rebuilding release 1.1 from a clean checkout.

The netlist change
------------------

The synthesized netlist of the patched RTL has one more flop, ``u_regport.crossing``, its decode and the drain
hold's term. On the database the same function is built from 22 spares and seven pins of existing cells (19 spares
and six pins without the hold):

* The bit is ``spare_1_flop_0``, whose clock pin was already on the leaf of CONTROL bit 2. Its D input is
  ``~reset & (write ? captured_wdata[0] : bit)``, from an OAI22 as the multiplexer (with the flop's QN fed back),
  an inverter and a NOR2 with the core reset's synchronizer output.
* The address 0x08 decode takes the captured address flops' QN outputs through three NAND2 and three NOR2. The
  write select ANDs it with ``capture_valid`` and ``captured_write`` in a NOR2 and a NAND2, and an inverter gives
  both polarities.
* A NOR2 of the flop's QN and the buffered ``scan_mode`` gives the gated bit for both uses (review row E1).
* Read data: the OA21 that gave bit 0 of the old ID now takes CONTROL bit 1 and feeds ``read_data[1]``, which
  gives the new ID's 1 at address 0. The AND3 that gave bit 1 now takes CONTROL bit 0, and an AOI22 and an
  inverter OR it with the gated bit at address 0x08 into ``read_data[0]``.
* S2: the buffer that carried ``~CONTROL[2]`` about 100 µm to the forward block now carries ``CONTROL[2]``. The
  AOI22 of cluster 36 beside the block gives ``~(CONTROL[2] | (bit & s2_cross))`` on the block's side input, with
  ``s2_cross`` from the inverter beside it. The gated bit reaches that AOI22 through the spare buffer of cluster 1,
  about 82 µm.
* Drain hold: a NAND2 of cluster 36 gives ``~(s2_load & ~protect_valid)`` from ``lookup_load`` and the QN output of
  the load queue's ``protect_valid`` flop. A NAND2 and an inverter of cluster 27 AND it into the reservation's
  input of the AND2 that gives ``~s2_copy & ~reserved``, the enable of both halves' allocation requests. That
  input comes from registers early in S2, off the tag compare's path.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Run
     - What changed
     - Result
   * - ``cross-forward-first``
     - first change file: the flop and every gate of cluster 0, most of cluster 4, two of cluster 1 and the
       AOI22 of cluster 36; 68 pins, 19 new nets, 44 nets rerouted globally (827 µm)
     - stage 2,060 s (detailed route 33.8 min, 0 violations), finish 282 s, GDS 21 s; ``signoff run
       signoff/lsu_cross_forward.toml`` SIGNOFF PASS, 29 checks; the spare check with the change file read
       26.8 to 29.3 µm from the west edge to an unused NAND2, NOR2, AOI22 and OAI22, 20.6 to a buffer and 21.0
       to a flop, over the 20 µm limit (review row E4)
   * - ``cross-forward``
     - second change file: one gate of each two-gate kind from each of clusters 0, 4, 1, 5, 2 and 6, the
       one-gate kinds and the flop from cluster 1; 64 pins, 19 new nets, 47 nets rerouted globally (1,164 µm)
     - stage 2,647 s (detailed route 43.2 min, router 89, 13, 5 and 0 violations), finish 319 s, GDS 24 s;
       every check of its section below
   * - ``release-1.2``
     - the same change file with the drain hold (a NAND2 of cluster 36, a NAND2 and an inverter of cluster 27);
       73 pins, 22 new nets, 1,298 µm routed globally, on a release 1.1 database rebuilt from a clean checkout
     - stage 2,173 s (detailed route 35.4 min, router 134, 12, 4 and 0 violations), finish and GDS 5.0 min;
       SIGNOFF PASS and every step of ``make signoff``, `Release run (release-1.2)`_

The first file emptied cluster 0, the only cluster at the west edge's lower half, and the spare check, once it
read the change file (review row E2), measured the reach over the spares left. We kept one NAND2, one NOR2 and one
inverter in each of clusters 0 and 4, and took the single kinds from cluster 1, whose pair cluster 5 keeps them. The
longest nets are the gated bit from cluster 6 to cluster 1 (about 20 µm) and the buffered bit to cluster 36.

Livelock found by the random runs
---------------------------------

Once the random runs wrote CROSSING (Hondarribia-LSU verification, section Random runs with CROSSING), seed 5 of
the bench stalled for about 6,600 cycles on the RTL of ``cross-forward``. With way 0 disabled and CROSSING set, the
oldest load waited for a drain, which lifts its protection and the reservation. The committed line-crossing store
at the head of the queue and a younger crossing load needed different lines of the same two sets, and evicted
each other's lines about every 28 cycles, so nothing drained. Release 1.1 stalls the same way under CONTROL bit 2
(review row E5). Of 120 further seeds, 19 stalled without a fix.

The fix is the drain hold. While the oldest load waits for a drain, no load allocates, and stores and line
requests still do. In S2 a load's allocation is refused while the registered ``protect_valid`` is low, which at a
load's S2 happens only during that wait. The term needs three spares beside the S2 allocation enable, on its early
input from the reservation. With it the twelve bench runs and all 120 further seeds pass, and coverage and mutants
are as before (run ``fix-func`` of the patched copy, before the change file was written).

Release run (release-1.2)
-------------------------

``release-1.2`` is one clean build. ``make signoff`` started in a clean clone at commit 8fa35ee. The clone was
moved to 7d7d018 during the flow's detailed route; that commit changes only the patches, the change file and
documents, which the flow does not read. After the flow's final stage ``make signoff`` was stopped and started
again at 669b428, which runs release 1.1's sign-off steps beside the metal-only change. The content hashes of the
flow's inputs were unchanged, so the second start rebuilt nothing of release 1.1, and it made the change and signed
off both releases. Eight threads throughout.

Release 1.1 repeated ``release-1.1`` to the figure: global route 565,403 µm with no overflow, skew at the tree
42.2 ps at SS and 31.9 ps at FF, 5,903 hold buffers, detailed route 26,082 violations after the first pass and 0
at the end (113.9 min), and the ECO's DRT-1231 at ``u_load_queue.older[13][14]``'s scan enable in the first
start and 0 violations in the second. ``make signoff-1-1``'s six steps passed: SIGNOFF PASS on ``signoff/lsu.toml``
(28 checks), setup +2.4 ps and hold +1.9 ps, 51.302 mW, skew 66.3 and 44.2 ps, the shift simulation over 4,292
edges, both reset simulations, and ``make measure``'s own hold -7.8 ps at SS on 9 endpoints as before.

The change (``make cross-forward``) reconnected 73 pins with 22 new nets, kept all 112,600 cells of the start
database, and routed the touched nets with 0 violations. ``make signoff-1-2`` then passed all nine steps::

    pass  cross-forward-chains
    pass  cross-forward-spares
    pass  cross-forward-reset-sim-synth
    pass  cross-forward-reset-sim
    pass  capture-check
    pass  cross-forward-measure
    pass  cross-forward-scan-sim
    pass  cross-forward-shift-peak
    pass  cross-forward-signoff

and the sign-off run ended::

    PASS  frozen       11 of 11 items passed, 249 s
    PASS  equiv        6 of 6 items passed, 404 s
    PASS  mutants      2 of 2 items passed, 1538 s
    PASS  rtl          7 of 7 items passed, 1566 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS lsu-cross-forward: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``equiv`` proved all 291 outputs, 8,608 registers and 1,380 macro inputs equal to the netlist synthesized from the
patched RTL, with ``scan_mode`` and ``scan_enable`` at 0. ``frozen`` found no change to the base layers, placement,
ports, pins, pin order, outline, clock tree or M8 and M9, and counted 60 nets rerouted.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``release-1.1``
     - ``cross-forward`` (no hold)
     - ``release-1.2``
   * - cells added, removed, resized, moved
     - -
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted (sign-off's frozen figure)
     - -
     - 56
     - 60
   * - setup, worst of three modes, SS
     - +2.425 ps
     - +2.425 ps
     - +2.424 ps
   * - hold, worst of three modes, FF
     - +1.928 ps
     - +1.929 ps
     - +1.930 ps
   * - skew slow and fast (``make measure``)
     - 66.3, 44.2 ps
     - 66.3, 44.2 ps
     - 66.3, 44.2 ps
   * - power at the functional and shift peaks
     - 51.302, 11.099 mW
     - 51.303, 11.101 mW
     - 51.303, 11.101 mW
   * - static IR drop at the functional peak, VDD and VSS
     - 1.422%, 1.237%
     - 1.422%, 1.237%
     - 1.422%, 1.237%
   * - static IR drop at the shift peak, VDD and VSS
     - 0.266%, 0.257%
     - 0.266%, 0.257%
     - 0.266%, 0.257%
   * - SLVT share, hold-buffer share
     - 7.8%, 6.35%
     - 7.8%, 6.35%
     - 7.8%, 6.35%
   * - wire length
     - 467,958 µm
     - 468,640 µm
     - 468,673 µm
   * - synthesized cells (``files.synth``)
     - 43,839
     - 43,597
     - 43,928
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20 (survivors 28 and 105 again)
   * - coverage points left out
     - 2 of 501
     - 2 of 506
     - 2 of 506
   * - spares used, left, share
     - 0, 570, 1.04%
     - 19, 551, 1.01%
     - 22, 548, 1.00%
   * - worst reach to an unused spare
     - 15.4 µm
     - 19.1 µm
     - 19.1 µm (the flop; NAND2 14.8, inverter 14.8)

The spare check found the 66 pins that the change file names for spares on their nets, and 7 NAND2, 6 NOR2, 4
inverters, 2 AOI22, one OAI22, one buffer and one flop used. The capture-mode check passed on the change's netlist
(1,070 inputs in the flop's fanout). ``make measure``'s own timing on the flow's merged SDC read hold -102.3 ps at
SS on 10 endpoints (`Hold in the flow's merged constraints`_), and +0.7 ps at FF.

``signoff run signoff/lsu_cross_forward.toml --release`` on the same database, with the figures of the run above
in runs/signoff.csv, ended::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS lsu-cross-forward: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.2 is released from this run.

Sign-off of ``cross-forward``
-----------------------------

``make signoff-1-2`` ran its eight steps of that time side by side. Every step passed::

    pass  cross-forward-spares
    pass  cross-forward-reset-sim-synth
    pass  cross-forward-reset-sim
    pass  capture-check
    pass  cross-forward-scan-sim
    pass  cross-forward-measure
    pass  cross-forward-shift-peak
    pass  cross-forward-signoff

The sign-off run ended::

    PASS  frozen       11 of 11 items passed, 485 s
    PASS  equiv        6 of 6 items passed, 518 s
    PASS  slack        51 of 51 items passed, 536 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS lsu-cross-forward: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``release-1.1``
     - ``cross-forward``
   * - sign-off verdict
     - SIGNOFF PASS, 28 checks (``signoff/lsu.toml``)
     - SIGNOFF PASS, 29 checks with frozen (``signoff/lsu_cross_forward.toml``)
   * - cells added, removed, resized, moved
     - -
     - 0, 0, 0, 0 (all 112,600 instances of the start database kept)
   * - nets rerouted (sign-off's frozen figure)
     - -
     - 56
   * - setup, worst of three modes, SS
     - +2.4 ps
     - +2.4 ps
   * - hold, worst of three modes, FF and SS
     - +1.9 ps, +10.2 ps
     - +1.9 ps, +10.2 ps
   * - core-clock skew, slow and fast (``make measure``)
     - 66.3 ps, 44.2 ps
     - 66.3 ps, 44.2 ps
   * - power at the functional and shift peaks
     - 51.302 mW, 11.099 mW
     - 51.303 mW, 11.101 mW
   * - static IR drop at the functional peak, VDD and VSS
     - 1.422%, 1.237%
     - 1.422%, 1.237%
   * - static IR drop at the shift peak, VDD and VSS
     - 0.266%, 0.257%
     - 0.266%, 0.257%
   * - SLVT share, hold-buffer share
     - 7.8%, 6.35%
     - 7.8%, 6.35%
   * - wire length
     - 467,958 µm
     - 468,640 µm
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20 (the same survivors, 28 and 105)
   * - coverage points left out
     - 2 of 501
     - 2 of 506
   * - synthesized cells (``files.synth``)
     - 43,839
     - 43,597 (the patched RTL through the same synthesis step)
   * - bench figures, loads and drains per cycle, hit latency
     - 1, 1, 4 cycles
     - 1, 1, 4 cycles
   * - spares left, share, worst reach
     - 570, 1.04%, 15.4 µm
     - 551, 1.01%, 19.1 µm

Sign-off's frozen check held the change to release 1.1's database: the base layers, placement, ports, pins, pin
order, outline and clock tree are unchanged, and M8, M9 and their vias are as they were. Its equivalence check
compared the final netlist with the netlist synthesized from the patched RTL by the flow's own synthesis step,
with ``scan_mode`` and ``scan_enable`` held at 0, and matched ``spare_1_flop_0`` to ``u_regport.crossing`` without
any setting. The bench, gate simulation, coverage, mutants and the rtl check ran on the patched copy named by
``eco/cross_forward.json`` (review row E3).

The project's own checks on the change's database and netlist:

* Spare check with the change file (it failed on release 1.1's database with either change file of ``eco/``, whose
  pins are still on their tie nets: ``FAIL  62 pins of used spares on the nets of eco/cross_forward.tsv`` with the
  first file): 19 spares used (5 NAND2, 6 NOR2, 3 inverters, 2 AOI22, 1 OAI22, 1 buffer,
  1 flop) and 551 left, 1.01% of the standard cells. Every pin that the file names is on its net, the other pins
  of the used spares keep their ties, and every free point lies within 14.6 to 19.1 µm of an unused spare of
  each kind (the flop furthest, at 30.6, 35.6 µm).
* Capture-mode check: with ``spare_1_flop_0``'s output unknown, ``scan_mode`` at 1 and ``scan_enable`` at 0, the S2
  term (3 inputs in its cone), read data bit 0 (10 inputs) and everything the flop reaches (1,070 inputs) stay
  known, and each can be unknown with ``scan_mode`` at 0. On a copy of the netlist with the NOR2's ``scan_mode``
  input moved to the tie net it failed all three items.
* Staggered shift simulation on release 1.1's chains: 16 chains over 4,292 edges, as in ``release-1.1``. The
  chain check (``make check-chains`` on the change's database, run by hand after ``make signoff-1-2`` and since
  added to it) found the 16 chains of 536 or 537 flops unchanged.
* Four-state reset simulations on the synthesized netlist of the patched RTL and on the final netlist: pass.
* ``make measure``: skew 66.3 ps slow and 44.2 ps fast, SLVT 7.8%, hold buffers 6.35%, outline unchanged, all as
  in ``release-1.1``.

``signoff run signoff/lsu_cross_forward.toml --release`` on the same database, with the figures of the run above in
runs/signoff.csv, ended::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS lsu-cross-forward: 30 passed; not applicable: antenna, rebuilt, levels, faults

Hand-off views
--------------

``make views`` built the views of release 1.2 from the database of ``release-1.2`` (it did not make the change
again, since its inputs' hash was unchanged). All seven steps passed: files, abstract, the four timing models, the
model comparison (132 port arcs within 2 ps of the database), the scan definition, the IR reports of both peak
loads from the change's two sign-off runs, and the spare list, which marks 22 of the 627 spares and ties used. The
same steps had passed on the database of ``cross-forward`` with 19 spares marked.

Hold in the flow's merged constraints
-------------------------------------

``make measure`` also times each corner on the flow's merged SDC. At SS it read hold -101.9 ps on 10 endpoints in
``cross-forward``, against -7.8 ps on 9 in ``release-1.1``, and -102.3 ps on 10 in ``release-1.2`` on the same path
(``spare_6_nor2_0`` 46.9 ps, ``spare_1_aoi22_0`` 40.6 ps). The path in ``cross-forward``::

    Startpoint: scan_mode (input port clocked by clk)
    Endpoint: u_regport.read_data[0]$_SDFFCE_PN0P_
     295.5  295.5 ^ input external delay
      36.2  333.5 ^ input345/Y (BUFx2_ASAP7_75t_L)
      46.7  380.2 v spare_6_nor2_0/Y (NOR2x1_ASAP7_75t_L)
      40.4  420.5 ^ spare_1_aoi22_0/Y (AOI22x1_ASAP7_75t_L)
      14.5  435.0 v spare_0_inv_0/Y (INVx2_ASAP7_75t_L)
            537.3   data required time
           -101.9   slack (VIOLATED)

This is the constraint fault of Hondarribia-LSU run record, Hold at SS in the flow's merged constraints: the flow
SDC gives ``scan_mode`` and ``scan_enable`` an earliest change at the fast corner's mean clock arrival (295.5 ps),
201 ps ahead of the registers' clock at SS. The change put ``scan_mode`` on a short path into a flop, the gate of
review row E1. Sign-off's mode SDCs hold ``scan_mode`` by case analysis, so no mode times this path. Timed on the
change's database with the fix held in that record, SS reads setup +2.4 ps and hold +10.2 ps with no failing
endpoint, ``read_data[0]`` +60.7 ps and the flop's D input +37.1 ps, and FF reads +1.9 ps. That timing with the fix
was not repeated on the database of ``release-1.2``. The fix waits for the next change of the base layers.

Timing record
-------------

``make cross-forward-timing-record TIMING_RUN=release-1.2`` timed every mode and corner in a run of its own on
sign-off's parasitics of ``release-1.2`` (``runs/timing-release-1.2.txt``; the record of ``cross-forward`` that it
replaces is in the history of that file). Every worst slack equals sign-off's. Against release 1.1 they moved by
at most 1.1 ps, except the capture mode's setup at SS, a port path from ``reg_req`` (+1.6 ps).

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Mode, corner
     - Setup, 1.1
     - Setup, 1.2
     - Hold, 1.1
     - Hold, 1.2
   * - ``func`` SS
     - +2.425
     - +2.424
     - +10.198
     - +10.199
   * - ``func`` FF
     - +290.478
     - +289.425
     - +1.928
     - +1.930
   * - ``capture`` SS
     - +5151.152
     - +5152.725
     - +10.198
     - +10.199
   * - ``capture`` FF
     - +5295.083
     - +5296.148
     - +1.928
     - +1.930
   * - ``shift`` SS
     - +1115.906
     - +1115.817
     - +10.198
     - +10.199
   * - ``shift`` FF
     - +1267.524
     - +1267.109
     - +1.928
     - +1.930

The record also gives the worst setup and hold path through each of the 46 nets that the change made or rewired,
22 of them new. Through the new nets the worst setup slack is +108.4 ps (``allocate_enable``, the drain hold's
output into the S2 allocation enable, from ``u_pipeline.s2_kind[0]`` to ``u_miss.old_tag[1][18]``, ``func`` SS) and
the worst hold slack +12.5 ps (``crossing_d`` into ``spare_1_flop_0``, FF). The drain hold's nets have at least
+88.3 ps of hold, and ``protect_valid``'s output, which now also drives the hold's NAND2, keeps +317.3 ps of setup
and +20.1 ps of hold at FF. On ``cross-forward`` the worst through the new nets was +509.9 ps of setup and +12.8
ps of hold. ``net344``, the buffered ``scan_mode``, has no timed path in any mode.

Not run
-------

* The protocol models, which model neither the reservation nor the drain hold (Hondarribia-LSU protocol models).
* The metal trial of release 1.1 (``make metal-eco`` with ``signoff/lsu_eco.toml``), whose procedure and
  configuration are unchanged.
* ``make views VIEW_RELEASE=1.1`` on this build.
* The seed sweeps of the random runs (seeds 6 to 125) ran outside the repository on sign-off's bench binaries, so
  no make target repeats them; the bench's own five seeds are part of every sign-off run.
