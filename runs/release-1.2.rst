Release 1.2: CROSSING by a metal-only change
============================================

Release 1.2 adds the register CROSSING at address 0x08, whose bit 0 stops forwarding into line-crossing loads
alone, and reads ID 0x4C53_5502. It is made on release 1.1's final database with spare cells and metal alone
(Hondarribia-LSU interface, section Register port, and Hondarribia-LSU specification, section Register port and
crossing). The RTL, model and bench changes are the patches in ``eco/``. Release 1.1's sources, scripts and
database are unchanged, and ``make`` still builds them.

Both runs below worked on the final database of run ``release-1.1-repeat`` (Hondarribia-LSU run record, Release
1.1, section Repeat on another machine), which equals that of ``release-1.1``. They ran in a clone at this
release's commits with that run's build folder, so only the steps of release 1.2 were run. A ``make signoff`` from a
clean checkout, which rebuilds release 1.1 and the change, has not been run yet.

The netlist change
------------------

The synthesized netlist of the patched RTL has one more flop, ``u_regport.crossing``, and its decode. On the
database the same function is built from 19 spares and six pins of existing cells:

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
       every check below

The first file emptied cluster 0, the only cluster at the west edge's lower half, and the spare check, once it
read the change file (review row E2), measured the reach over the spares left. We kept one NAND2, one NOR2 and one
inverter in each of clusters 0 and 4, and took the single kinds from cluster 1, whose pair cluster 5 keeps them. The
longest nets are the gated bit from cluster 6 to cluster 1 (about 20 µm) and the buffered bit to cluster 36.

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

``make views`` then built the views of release 1.2 from the change's database (it did not make the change again,
since its inputs' hash was unchanged). All seven steps passed: files, abstract, the four timing models, the model
comparison (132 port arcs within 2 ps of the database), the scan definition, the IR reports of both peak loads from
the change's two sign-off runs, and the spare list, which marks 19 of the 627 spares and ties used.

Hold in the flow's merged constraints
-------------------------------------

``make measure`` also times each corner on the flow's merged SDC. At SS it read hold -101.9 ps on 10 endpoints,
against -7.8 ps on 9 in ``release-1.1``::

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
endpoint, ``read_data[0]`` +60.7 ps and the flop's D input +37.1 ps, and FF reads +1.9 ps. The fix waits for the
next change of the base layers.

Timing record
-------------

``make cross-forward-timing-record TIMING_RUN=cross-forward`` timed every mode and corner in a run of its own on
sign-off's parasitics (``runs/timing-release-1.2.txt``). Every worst slack equals sign-off's. Against release 1.1
they moved by at most 0.7 ps, except the capture mode's setup at SS, a port path from ``reg_req`` (+1.7 ps).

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
     - +2.425
     - +10.198
     - +10.199
   * - ``func`` FF
     - +290.478
     - +289.788
     - +1.928
     - +1.929
   * - ``capture`` SS
     - +5151.152
     - +5152.815
     - +10.198
     - +10.199
   * - ``capture`` FF
     - +5295.083
     - +5296.007
     - +1.928
     - +1.929
   * - ``shift`` SS
     - +1115.906
     - +1115.722
     - +10.198
     - +10.199
   * - ``shift`` FF
     - +1267.524
     - +1267.247
     - +1.928
     - +1.929

The record also gives the worst setup and hold path through each of the 40 nets that the change made or rewired.
Through the 19 new nets the worst setup slack is +509.9 ps (from ``spare_1_flop_0`` through the gated bit, the S2
term and the forward block to the load queue's ``parked[15]``, ``func`` SS) and the worst hold slack +12.8 ps (``crossing_d`` into
``spare_1_flop_0``, FF). The S2 side input (``cross_forward_term``) has +509.9 ps of setup and +77.2 ps of hold, far
from the forward block's overlap path. ``net344``, the buffered ``scan_mode``, has no timed path in any mode.

Not run
-------

* ``make signoff`` from a clean checkout, which rebuilds release 1.1 and the change (about five hours on this
  machine), and ``signoff run signoff/lsu_cross_forward.toml --release`` on its result. The ``--release`` run above
  is on the reused database of ``release-1.1-repeat``.
* The protocol models, which the change does not touch.
