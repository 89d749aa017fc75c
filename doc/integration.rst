Hondarribia-LSU integration notes
=================================

Hondarribia-LSU is one flat hard block, ``lsu``, placed between the integer execution cluster to the north and the
bus interface unit to the south. It is built in ASAP7 for 850 MHz at SS. Signals use M1 to M7, and M8 and M9 carry
only the block's supply grid, which takes its current from bumps directly above the block. Everything the
neighbours see at the ports is specified in Hondarribia-LSU interface, and these notes add what chip integration
needs beyond it.

Release 1.4 is release 1.3's layout with full scan. Release 1.3 is laid out again from sources that carry release
1.2's function and mend the register port across a core reset (Hondarribia-LSU run record, Release 1.3). Its
layout, run ``release-1.3``, missed hold at FF by 2.8 ps, and run ``release-1.3-hold`` finished it with the flow's
hold ECO stage. Run ``release-1.4-scan`` then put the register port's acknowledge synchronizer on a scan chain with
the flow's scan ECO stage (Hondarribia-LSU run record, Release 1.4). That database is signed off: ``signoff run``
gave SIGNOFF PASS (28 checks: routing, DRC, LVS, setup and hold in every mode and corner, electrical, clocks, IR,
power, crossings, equivalence with the synthesized netlist and the RTL comparison among them), and so did
``signoff run --release`` (29 checks). The project's skew script reads 66.0 ps of core-clock skew at SS. ``make
views`` built every view below from that database, and the timing models' port arcs came within 2 ps of
the database's timing on all 132 arcs compared. Release 1.2 (run ``release-1.2``, commit 669b428), a
metal-only change on release 1.1's database, has the register-port erratum listed under `Register port`_. Its
procedure runs at commit 1607712. The floorplan, pins and outline of every release are those of 1.0, and figures
that name an earlier run come from a pass with the same floorplan.
The open items are listed at the end.

Floorplan
---------

The die is 279.45 × 62.10 µm with the core 1.08 µm inside it on every side. The eight data banks stand on the south
edge in two clusters, the even banks at the west end and the odd banks at the east end, with banks 0 and 1 nearest
the centre. The two tag macros stand side by side at the centre of the south edge. Between the clusters the logic
takes the full height of the core, and a strip over each cluster holds the logic of its banks. The reasons and the
derived areas and tracks are in Hondarribia-LSU floorplan, sections Bank clusters and Regions.

.. list-table:: Macros as placed (run ``release-1.3``)
   :header-rows: 1
   :widths: 34 30 16 20

   * - Macros
     - *x* (µm)
     - *y* (µm)
     - Orientation
   * - banks 6, 4, 2, 0 (west cluster)
     - 2.16 to 65.76
     - 1.10 to 34.70
     - MY
   * - tag 0 (even sets), tag 1 (odd sets)
     - 133.65 to 145.81
     - 1.10 to 17.90
     - R0, MY
   * - banks 1, 3, 5, 7 (east cluster)
     - 213.68 to 277.28
     - 1.10 to 34.70
     - R0


Hand-off views
--------------

``make views`` builds every view from the final database into ``build/views/``. None of them is committed. Each step
also runs alone (for example ``make views-models``) without rebuilding the flow.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``lsu.gds``
     - layout stream with fill
   * - ``lsu.lef``
     - abstract: size, signal pins, obstructions over M1 to M9, supply pins on M9 at the bump sites
   * - ``lsu_pins.csv``
     - edge, layer and centre of every signal pin, read from the database
   * - ``lsu_func_slow.lib``, ``lsu_func_fast.lib``, ``lsu_shift_slow.lib``, ``lsu_shift_fast.lib``
     - timing models of the functional and shift modes at SS and FF, each written in a tool run of its own
   * - ``compare.txt``
     - port arcs of each model against the same paths timed on the database
   * - ``lsu.v``
     - final netlist, flat, with the scan chains stitched
   * - ``lsu_slow.spef``, ``lsu_fast.spef``
     - extracted parasitics. ASAP7 has one set of extraction rules, so both files are the same extraction
   * - ``lsu_func.sdc``, ``lsu_capture.sdc``, ``lsu_shift.sdc``, ``lsu_interface.tcl``
     - the sign-off constraints of each mode and the port budgets that they share
   * - ``lsu_scan.txt``
     - scan definition
   * - ``ir/``
     - IR drop of both peak loads, a summary, each rail's voltage file and a map of each load (PNG)

No timing model is written for ``capture``. Its paths are those of ``shift`` with ``scan_enable`` at 0, and the
shift models contain them (see `Timing models`_). Only the period differs, and a model's arcs do not depend on it.


Pins
----

``flow/pins.tcl`` places every signal pin by name, each bus in ascending bit order, evenly along a segment of its
edge. The north pins stand over the centre between the clusters, with the store data split by lane half toward the
cluster strips. The fill pins and the eviction pins stand under the centre on either side of the tag pair and its
channels, and the west pins stand above the west cluster. Pins are 0.024 × 0.5 µm, on the die boundary and on the
layer's tracks. Hondarribia-LSU floorplan, section Pins, derives the segments. The table gives the ports from west
to east and from south to north, with the spans of the pin centres in the abstract of run ``fifth-pass``, whose
pin list ``release-1.1``'s abstract repeats byte for byte
(``lsu_pins.csv``).

.. list-table::
   :header-rows: 1
   :widths: 9 45 8 8 30

   * - Edge
     - Ports, in order
     - Pins
     - Layer
     - Span (µm)
   * - north
     - ``req_data[63:0]``
     - 64
     - M5
     - *x* = 75.95 to 100.00
   * - north
     - ``commit_tag``, ``commit_valid``, ``req_valid``, ``req_ready``, ``req_store``, ``req_tag``, ``req_size``,
       ``req_signed``, ``req_addr``, ``req_next_frame``
     - 70
     - M5
     - *x* = 100.38 to 126.73
   * - north
     - ``resp_valid``, ``resp_tag``, ``resp_status0``, ``resp_status1``, ``resp_data``
     - 137
     - M5
     - *x* = 127.12 to 179.05
   * - north
     - ``req_data[127:64]``
     - 64
     - M5
     - *x* = 179.44 to 203.48
   * - south
     - ``fill_req_addr``, ``fill_req_ready``, ``fill_req_valid``, ``fill_valid``, ``fill_credit``, ``fill_data``
     - 94
     - M5
     - *x* = 76.04 to 123.32
   * - south
     - ``evict_valid``, ``evict_ready``, ``evict_last``, ``evict_addr``, ``evict_data``
     - 93
     - M5
     - *x* = 156.11 to 203.44
   * - west
     - ``reg_rdata``, ``reg_ack``, ``reg_wdata``, ``reg_addr``, ``reg_write``, ``reg_req``, ``clk_reg``,
       ``rst_reg_n``, ``clk``, ``rst_n``, ``scan_mode``, ``scan_enable``, ``scan_in``, ``scan_out``
     - 113
     - M4
     - *y* = 35.92 to 60.92 (``clk`` at 53.10)

Neighbouring pins stand 0.336 to 0.384 µm apart on the north edge, 0.480 to 0.528 µm on the south edge and 0.192
to 0.240 µm on the west edge. Every pin has moved since the third pass, whose north pins ran from *x* = 3.32 to
175.45 µm, its south pins from 99.95 to 179.53 µm and its west pins over the full height (run ``views-third``). The
third pass's abstract must therefore not be used to plan the neighbours' pins. ``lsu_pins.csv`` of run
``fifth-pass`` lists every pin, and the fourth and fifth passes place them alike.

Port budgets
~~~~~~~~~~~~

A budget is the external delay on the neighbour's side of a port, counted from the mean arrival of the clock at
the block's registers. Minimum delays are 0. The sign-off constraints drive every input with a
``BUFx2_ASAP7_75t_R`` and load every output with 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - ``func``
     - ``capture``
     - ``shift``
   * - ``req_*``, ``commit_*``, ``resp_*``
     - 470 ps, ``clk``
     - 470 ps, ``clk``
     - 470 ps, ``clk``
   * - ``fill_*``, ``evict_*``
     - 590 ps, ``clk``
     - 590 ps, ``clk``
     - 590 ps, ``clk``
   * - ``reg_*``
     - 4.5 ns, ``clk_reg``
     - 4.5 ns, ``clk``
     - 470 ps, ``clk``
   * - ``scan_in``, ``scan_out``
     - 470 ps, ``clk``
     - 1 ns, ``clk``
     - 1 ns, ``clk``
   * - ``scan_mode``, ``scan_enable``
     - held 0 and 0
     - held 1 and 0
     - held 1 and 1
   * - ``rst_n``, ``rst_reg_n``
     - one ``clk`` period, no hold
     - one ``clk`` period, no hold
     - one ``clk`` period, no hold

The scan ports carry the north budget in ``func`` and the register port carries it in ``shift`` because the scan
flops' SI setup check has no condition and 4.5 ns does not fit the 2.5 ns shift period. The reasons are in
Hondarribia-LSU specification, section Timing budget.


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Clock
     - ``func``
     - ``capture``
     - ``shift``
   * - ``clk``
     - 1.176 ns
     - 10 ns
     - 2.5 ns (test clock)
   * - ``clk_reg``
     - 10 ns, asynchronous to ``clk``
     - not used
     - not used

Uncertainty is 35 ps for setup and 10 ps for hold on both clocks in every mode. ``clk`` enters at the west edge and
reaches every register through the four shift-group gates, whose enables are all high outside shift. The timing
models carry the clock-tree path of ``clk`` in their arcs. The project's skew script read insertion delays of 472.2
to 538.2 ps at SS and 277.3 to 307.6 ps at FF over every ``clk`` sink, without derates (run ``release-1.4-scan``).

Each reset enters through a two-flop synchronizer on its own clock, and is asserted and released with that clock
running. The two resets are independent, and their order is free.

* ``rst_n`` alone resets the whole ``clk`` domain, CONTROL included. Stores that have not drained, loads that have
  not responded and dirty lines are lost, and the bus interface must be reset with it. After release the unit
  clears its tags before ``req_ready`` rises.
* ``rst_reg_n`` alone abandons a register transfer in progress and leaves core traffic and CONTROL alone.

While either domain is in reset, no register transfer completes. The minimum reset lengths, the cycle count after
``rst_n`` and the first access after each reset are specified in Hondarribia-LSU interface, section Resets.


Bus interface
-------------

The bus interface unit must keep these rules, which Hondarribia-LSU interface, section Fills and evictions, states
in full:

* Its credit count is zero after ``rst_n`` and rises by one for each cycle with ``fill_credit`` high. It sends one
  fill beat for each credit it holds, and the unit never refuses a beat.
* It serves fills in request order, each as eight beats carrying words 0 to 7.
* It must serve a fill after any eviction of the same line that it has accepted earlier. The unit holds a fill
  request for a line still in its eviction buffer until the ``evict_last`` beat is accepted, but it cannot see
  the bus interface's own write buffer.
* An eviction is eight beats, words 0 to 7, and its address, data and ``evict_last`` hold while ``evict_ready`` is
  low.

The request link, commits and responses on the north edge are in the sections Request link, Commits and Load
response of the same document.


Register port
-------------

The register port is a four-phase handshake on ``clk_reg`` (Hondarribia-LSU interface, section Register port).
``lsu_regport`` registers ``reg_write``, ``reg_addr`` and ``reg_wdata`` on ``clk_reg`` at the edge that starts a
transfer, so they must be stable while ``reg_req`` is high, within the port's 4.5 ns budget against ``clk_reg``.
Only the pending request, ``reg_ack`` and the acknowledge level cross between the clocks through two-flop
synchronizers. The
registered fields are captured in ``clk`` while the synchronized request is high, and the read data returns the
same way under the acknowledge level. The synchronized core reset clears the acknowledge synchronizer
asynchronously, so that no transfer completes on an acknowledge that a core reset cancelled. These crossing paths
are bounded by one ``clk`` period and have no hold check (Hondarribia-LSU specification, section Register port and
crossing). At the top level ``clk_reg`` must be treated as asynchronous to ``clk``.

CROSSING at address 0x08 makes a load that crosses a line and overlaps an older store wait for that store's drain,
as CONTROL bit 2 does for every overlapping load, so bring-up can stop forwarding into line-crossing loads and keep
it for loads inside one line. CONTROL and CROSSING reset to 0 with ``rst_n`` and keep their values through
``rst_reg_n`` (Hondarribia-LSU interface, section Register port). The ID reads 0x4C53_5502, as in release 1.2,
whose registers and their function release 1.3 keeps. Release 1.1 has no register at 0x08 and reads 0x4C53_5501.
Software cannot tell 1.2, 1.3 or 1.4 apart by the ID. Release 1.4 differs from 1.3 only in its test logic.

Earlier releases have two errata that release 1.3 fixes:

* Releases 1.0 to 1.2: a register transfer that spans a core reset can go wrong. An acknowledge already in the
  ``clk_reg`` synchronizer when ``rst_n`` acts still raises ``reg_ack`` during the reset, so a write is
  acknowledged and then lost and a read returns the value from before the reset. A write acknowledged just before a
  short core reset is performed again after it. Software on those releases must not reset the core domain while a
  register transfer is in flight.
* Releases 1.0 and 1.1: with a way disabled in CONTROL and forwarding disabled by CONTROL bit 2, a line-crossing
  store at the head of the store queue and a younger load that needs other lines of the same two sets can evict
  each other's lines without end, while the oldest load waits for that store to drain. Software on 1.1 must not set
  CONTROL bit 2 with a way disabled. Release 1.2 and later hold every load's allocation during such a wait
  (Hondarribia-LSU specification, section Victims).

Release 1.3 leaves the acknowledge synchronizer's two stages out of the chains, so its capture patterns must mask
``reg_ack``, the pending request, the request level, the request fields and ``reg_rdata``. Release 1.4 chains them.


Test
----

In both test modes ``scan_mode`` is 1 and ``clk`` carries the test clock. The register-port flops then run on
``clk`` through ``lsu_clock_mux`` and sit in group 0's chains. The macros are neither read nor written while
``scan_enable`` is high.

Shift protocol, as ``lsu_scan.txt`` states it for a test tool:

* hold ``scan_mode`` at 1 and give at least one test edge with ``scan_enable`` at 0, which clears the phase counter
  (it has no reset)
* raise ``scan_enable`` while ``clk`` is low, and keep ``clk_reg``, ``rst_n`` and ``rst_reg_n`` at 0, as the shift
  simulation does
* run the test clock at 400 MHz (2.5 ns). Group *g* pulses on test edges 4\ *n* + *g*, counted from the first edge
  after ``scan_enable`` rises, so each group shifts at 100 MHz and the groups are one test period apart
* change a group's ``scan_in`` bits while ``clk`` is low before that group's edge, and read its ``scan_out`` bits
  after it
* one pattern loads in 2,149 test edges (538 pulses of group 0), 5.37 µs

Every stage inverts through QN. Position 0 of a chain takes ``scan_in``, a flop at an odd position holds the
inverse of the bit applied, and a chain of odd length inverts from ``scan_in`` to ``scan_out``. The chains of run
``release-1.4-scan`` below come from its chain file (``scan_chains.json``) through ``scripts/scan_definition.py``.
``scripts/check_chains.py`` traced each of them through the final database of that run, from its scan input
through every link to its scan output. It found all 8,586 functional flops in the chains, lengths that differ by at
most 0.37% and each chain inside its group. The two phase-counter flops and the 57 spare flops are in no chain.

The two stages of the register port's acknowledge synchronizer have an asynchronous clear, and no ASAP7 scan flop
has one. Each is a DFFASRHQNx1 behind an AO22 that takes the chain's data while ``scan_enable`` is high, at
positions 1 and 2 of chain 1 (``lsu_scan.txt`` names the pins). ``scan_mode`` holds the clear off, so in capture
they take their functional D like every other flop, and no pattern has to mask a register-port flop. CROSSING is
scanned, and its two uses are gated by ``scan_mode``.

=====  ================  =================  =====  ======  =========
Chain  Scan input        Scan output        Group  Length  Inverting
=====  ================  =================  =====  ======  =========
0      ``scan_in[0]``    ``scan_out[0]``    0      536     no
1      ``scan_in[1]``    ``scan_out[1]``    0      538     no
2      ``scan_in[2]``    ``scan_out[2]``    0      536     no
3      ``scan_in[3]``    ``scan_out[3]``    0      537     yes
4      ``scan_in[4]``    ``scan_out[4]``    1      536     no
5      ``scan_in[5]``    ``scan_out[5]``    1      537     yes
6      ``scan_in[6]``    ``scan_out[6]``    1      536     no
7      ``scan_in[7]``    ``scan_out[7]``    1      537     yes
8      ``scan_in[8]``    ``scan_out[8]``    2      536     no
9      ``scan_in[9]``    ``scan_out[9]``    2      537     yes
10     ``scan_in[10]``   ``scan_out[10]``   2      537     yes
11     ``scan_in[11]``   ``scan_out[11]``   2      537     yes
12     ``scan_in[12]``   ``scan_out[12]``   3      536     no
13     ``scan_in[13]``   ``scan_out[13]``   3      537     yes
14     ``scan_in[14]``   ``scan_out[14]``   3      536     no
15     ``scan_in[15]``   ``scan_out[15]``   3      537     yes
=====  ================  =================  =====  ======  =========

The group cuts fall at *x* = 85.4, 122.2 and 189.2 µm. Each scan input reaches its chain through a buffer beside its
pin. The west cluster's banks take group 0's clock, the east
cluster's group 3's, and both tag macros group 2's. The flop order of each chain is in ``lsu_scan.txt``, which
``make views`` writes from the final database. The chain rules are in Hondarribia-LSU specification, section Scan
chains.

The staggered shift simulation passed through every chain of the third pass's final netlist (4,244 shift edges,
each group 1,061 pulses, run ``third-pass``). On the final netlists of the fourth, fifth and sixth passes and of
both releases it passes too (runs ``fourth-pass``, ``fifth-pass``, ``sixth-pass``, ``release-pass`` and
``release-1.1``, the last two over 4,292 staggered shift edges), and on release 1.4's over 4,300 (run
``release-1.4-scan``).


Spare cells
-----------

The block carries 57 clusters of spare cells for metal-only changes, 570 spares in all
(1.06% of the standard cells, run ``release-1.4-scan``). Every cluster has two ``NAND2x1``, two ``NOR2x1``, two ``INVx2``,
one ``AOI22x1``, one ``OAI22x1``, one ``BUFx2`` and one ``DFFHQNx1``, all LVT, and one ``TIELOx1``. The plan, the
count and the grid are in Hondarribia-LSU floorplan, section Spare cells.

* An instance is named ``spare_N_KIND_M``, with *KIND* one of ``nand2``, ``nor2``, ``inv``, ``aoi22``, ``oai22``,
  ``buf`` and ``flop``, and the cluster's tie cell ``spare_N_tie``. ``make views`` writes ``lsu_spares.csv`` with
  each spare's instance, kind, master, lower-left corner and orientation.
* Every input is on the cluster's tie net ``spare_N_tie_low`` and every output is open. The gates, ties and tie nets
  are dont_touch. A change disconnects the input it uses from the tie net.
* The flop's clock pin is on the nearest leaf net of its shift group's tree, so a change can use it without a new
  clock connection. Its data input is tied low.
* Every point of the core outside the macros, their halos and their channels lies within 15.2 µm of a spare of
  each kind (run ``release-1.4-scan``). A point deep in a bank channel lies up to 47.6 µm away, and a change there
  takes a spare from the strip above.
* The spare flops are outside the scan chains. They hold no state of the design, so no fault on them reaches an
  output. A spare flop that a change puts to use is not scanned.

Sign-off's ``structure``, ``equiv``, ``rtl``, ``placement``, ``power`` and ``clocks`` checks passed with the spares in
and no entry for them (runs ``release-1.1``, ``release-1.3-hold`` and ``release-1.4-scan``).

A metal-only change is a scripted stage on a copy of the final database (``make metal-eco``), which reads the
change from a file in ``eco/`` and holds the result to the release's database with ``signoff/lsu_eco.toml``. Its one
trial is recorded in Hondarribia-LSU run record, Release 1.1, section Metal-only trial.

Release 1.3 is laid out again and release 1.4's scan ECO adds new cells, so all 570 spares are unused. Release 1.2 used 22 spares (``eco/cross_forward.tsv``, run ``release-1.2``). For CROSSING: the flop, OAI22,
AOI22, buffer, a NAND2, a NOR2 and an inverter of cluster 1, a NAND2, a NOR2 and an inverter of clusters 0 and 4,
a NAND2, a NOR2 and an inverter of cluster 5, a NAND2 and a NOR2 of cluster 2, a NOR2 of cluster 6, and the AOI22
of cluster 36. For the drain hold: a NAND2 of cluster 36 and a NAND2 and an inverter of cluster 27. ``lsu_spares.csv``
marks them used. The 548 spares left are 1.00% of the standard cells, and every free point still lies within
19.1 µm of an unused spare of each kind. The flop ``spare_1_flop_0`` is not scanned.

Timing models
-------------

Each model is written by OpenSTA's ``write_timing_model`` in a tool run with one corner, the database and its SPEF,
and the mode's constraints with two changes:

* the mode's driving cells are left out, because on ``clk`` one adds its own delay to every arc
* ``scan_enable`` is left free and cut from every path instead of held by case analysis. Held at 0 it fixes the
  group gates' enables at 1 in ``func``, and held at 1 it fixes the functional gates' test enables at 1 in
  ``shift``. OpenSTA passes no clock edge through such a gate. The models that ``make views`` wrote in run ``third-pass``
  had no arc against ``clk`` in ``func``, and in ``shift`` 9 of the 16 scan inputs and 9 of the 16 scan outputs
  had none.

The models therefore contain the paths of both settings of ``scan_enable``, which is pessimistic, and the shift
models also hold every path of ``capture``. The model
writer also sets port delays, loads and derates aside, so the arcs carry no OCV. The top applies its own derate to
them as to any cell. Setup and hold are single values against the clock pin. Clock-to-output arcs are tables over
the output load and hold only the late path.

``scripts/compare_models.py`` checks a few port arcs of each model against the same paths timed on the database
with its SPEF at that corner, under the same conditions, and fails on a difference over 2 ps. On release 1.4
(run ``release-1.4-scan``) all 132 compared arcs of the four models agreed within that bound, the largest
difference 1.0 ps, as on release 1.3 (run ``release-1.3-hold``), release 1.1 (run ``release-1.1``), the fifth pass and release 1.0. On the third pass (run
``views-third``) they agreed within 0.7 ps. A copy of the shift model with one setup
arc raised by 5 ps failed, and so did the third pass's original ``func`` model, on 30 missing arcs.

.. list-table:: Model and database, ps (run ``release-1.4-scan``)
   :header-rows: 1
   :widths: 22 26 13 13 13 13

   * - Port
     - Arc
     - SS model
     - SS database
     - FF model
     - FF database
   * - ``req_valid``
     - setup to ``clk``, rise
     - 95.1
     - 95.1
     - 19.3
     - 19.4
   * - ``req_valid``
     - hold to ``clk``, rise
     - 348.2
     - 348.2
     - 216.5
     - 216.5
   * - ``fill_valid``
     - setup to ``clk``, rise
     - -208.6
     - -208.6
     - -146.2
     - -146.2
   * - ``resp_valid``
     - ``clk`` to output, rise
     - 631.5
     - 631.5
     - 358.3
     - 358.3
   * - ``fill_credit``
     - ``clk`` to output, rise
     - 620.9
     - 620.9
     - 356.8
     - 356.8
   * - ``reg_req``
     - setup to ``clk_reg``, rise
     - 84.5
     - 84.2
     - 35.1
     - 34.6
   * - ``scan_in[0]``
     - setup to ``clk`` (shift), rise
     - -249.8
     - -249.8
     - -171.5
     - -172.1
   * - ``scan_out[15]``
     - ``clk`` to output (shift), rise
     - 802.4
     - 802.4
     - 471.5
     - 471.5

On the compared outputs the early clock-to-output on the database lies 13 to 44 ps below the model's late figure
(``resp_valid`` 601.0 ps at SS and 344.1 ps at FF in ``release-1.4-scan``). The models do not carry it, so hold at
the top must leave that margin or be checked on the netlist and SPEF. The compared inputs' hold values reach
352 ps (``req_addr[5]`` at SS), because the clock reaches the registers that long after the pin.


Timing margin
-------------

``make timing-record`` records, for a final database and the parasitics that sign-off extracted from it, the worst
setup and hold path of every mode and corner with the clock arrivals at both ends and the largest cell and wire
delay on the path, and the twenty worst setup endpoints of ``func`` at SS grouped by unit. Each mode and corner is
timed in an OpenROAD run of its own, as sign-off times it, and the record fails when a worst slack differs from
sign-off's by more than 1 ps. ``runs/timing-release-1.1.txt`` and ``runs/timing-release-1.0.txt`` hold the records
of both releases. This is the margin that any later change or speed grade starts from.

``runs/timing-release-1.2.txt`` is the record of release 1.2 (run ``release-1.2``). Its worst setup and hold slacks
are release 1.1's within 1.1 ps, but for the capture mode's port setup at SS (+1.6 ps), and it also lists the worst
setup and hold path through each of the 46 nets that the change made or rewired, in every mode and corner. Through
the change's new nets the worst setup slack is +108.4 ps (the drain hold into the S2 allocation enable at SS) and
the worst hold slack +12.5 ps (the CROSSING bit's D input at FF). ``scan_mode`` has no timed path in any mode, since each holds it by case analysis.

``runs/timing-release-1.4-scan.txt`` is the record of release 1.4 (run ``release-1.4-scan``); every worst slack
in it equals sign-off's. Setup is +7.3 ps at SS in ``func`` (``u_tag_lookup.written_hit[1]`` into
``u_miss.claim_way[1]``, with 59.8 ps of skew against it), and hold +11.6 ps at SS. Hold at FF is the thin side:
+1.1 ps in ``func`` and +1.4 ps in ``capture`` and ``shift``, on ``req_addr[6]`` through its input buffer into
``u_load_queue.addr[13][6]``, a load of that input that read 2 ps or more in the hold ECO's first two rounds and
was left with no buffer. Release 1.3's record (``runs/timing-release-1.3-hold.txt``) read the same path at +0.9
and +1.6 ps.
Of the twenty worst ``func`` endpoints at SS, 13 are in the load queue (7 limited by the port budget of
``req_store``, 6 by clock skew), 2 in ``u_miss``, 2 at data-bank write clock gates, 2 at top-level clock-gate
enables limited by ``req_store``'s port budget, and 1 in ``u_tag_lookup``.

.. list-table:: Worst paths of release 1.1 (run ``release-1.1``), ps, with release 1.0's slack (run ``release-pass``)
   :header-rows: 1
   :widths: 12 10 40 10 28

   * - Mode, corner
     - Setup
     - Worst setup path
     - Hold
     - Worst hold path
   * - ``func`` SS
     - +2.4 (+9.1)
     - ``u_store_queue.drain_head[8]`` to bank 7's ``wdata_in[58]``, clocks at 529.3 and 458.2, largest cell 92.4
       (a ``BUFx2`` fanout buffer), largest net 50.0
     - +10.2 (+11.0)
     - ``u_odd_store_lanes.data[10][5]`` to the scan input of ``data[0][3]``, clocks at 480.0 and 556.0
   * - ``func`` FF
     - +290.5 (+285.8)
     - ``req_tag[1]`` to a clock gate's enable
     - +1.9 (+2.0)
     - ``u_even_store_lanes.data[13][10]`` to the scan input of ``data[3][15]``, clocks at 268.5 and 319.3
   * - ``capture`` SS / FF
     - +5,151.2 / +5,295.1
     - ``reg_req`` to the register-port gate's enable
     - +10.2 / +1.9
     - as ``func``
   * - ``shift`` SS / FF
     - +1,115.9 / +1,267.5
     - ``u_store_queue.enable[4][0]`` to ``scan_out[14]``
     - +10.2 / +1.9
     - as ``func``


In release 1.1, 19 of the twenty worst ``func`` endpoints at SS are limited by clock skew. The launching registers'
clocks arrive 50 to 92 ps after the capturing ones once the common path is credited, against the 30 ps that the
timing budget allows for skew and clock derate (Hondarribia-LSU specification, section Timing budget), and their
paths are met by 2.4 to 11.2 ps. Nine end at the data banks, eight of them writes from the store queue's drain
head and one a read address into bank 5, nine at ``u_miss.old_tag`` and ``u_miss.line`` from the tag lookup's hit
register, and two in ``u_pipeline``, one of them the port budget from ``req_size[0]`` to ``req_ready`` (+8.4 ps).
In release 1.0 all twenty were limited by skew of 61 to 71 ps, 17 of them bank writes and 3 in ``u_miss``, at 9.1
to 14.8 ps. Neither release has an S3-merge path among the twenty. Hold at FF is thinnest on scan links inside ``u_miss``, and hold at SS on the input ``req_addr[31]``, whose
minimum input delay is 0.


Power and bumps
---------------

The grid assumes bumps on a 50 µm grid centred on the die, VDD and VSS alternating along both axes, with each bump
feeding the M9 straps of its net under a 16 µm pad. On the 279.45 × 62.10 µm die, which the fourth and fifth passes keep,
that is two rows of six at *y* = 6.05 and 56.05 µm, six sites a rail. The sites and the straps that each feeds are
listed in Hondarribia-LSU floorplan, section Bump sites, which also gives the drop that the grid's other phase
read. The pad size and the grid's phase are assumptions that the chip's bump plan must confirm. The LEF's supply
pins are the strap pieces under these pads, and ``abstract.txt`` lists the sites of each build.

.. list-table:: Power and static drop at the peak loads (sign-off of run ``release-1.4-scan``, TT)
   :header-rows: 1
   :widths: 26 37 37

   * - Figure
     - Functional peak
     - Shift peak
   * - workload
     - ``test=workload``: a line-crossing 16-byte load with forwarding, a store drain and a fill beat in every cycle
       of the window, which the bench checks cycle by cycle
     - ``+test=shift +shift_period_ns=2.5``, every group shifting an alternating pattern
   * - window
     - 12,940.12 to 12,956.58 ns, 14 ``clk`` cycles
     - 417.5 to 1,417.5 ns
   * - power
     - 58.32 mW, 43.35 mW of it in the macros (estimate)
     - 10.79 mW, 2.29 mW in the macros (estimate)
   * - drop on VDD
     - 1.559% (10.9 mV) at data bank 7, (273.1, 18.05) µm
     - 0.267% (1.87 mV) at a clock-tree buffer at the die's centre, (140.6, 35.4) µm
   * - drop on VSS
     - 1.255% (8.78 mV) at tag macro 1, (142.77, 8.88) µm
     - 0.270% (1.89 mV) at the register tree's root buffer beside it, (139.6, 35.6) µm
   * - against 2.4% at the peak
     - met
     - met
   * - third pass (run ``third-pass``)
     - 52.93 mW; 3.26% (22.8 mV) on VDD and 3.22% (22.6 mV) on VSS at tag macro 0, missed
     - 11.00 mW; 0.411% (2.88 mV) on VDD and 0.326% (2.28 mV) on VSS at the clock buffers by the ``clk`` pin, met
   * - fourth pass (run ``fourth-pass``)
     - 50.95 mW; 1.41% (9.9 mV) on VDD at tag macro 1 and 1.23% (8.6 mV) on VSS at tag macro 0, met
     - 11.02 mW; 0.268% (1.88 mV) on VDD and 0.242% (1.69 mV) on VSS, met
   * - fifth pass (run ``fifth-pass``)
     - 50.94 mW; 1.417% (9.92 mV) on VDD at tag macro 1 and 1.233% (8.63 mV) on VSS at tag macro 0, met
     - 10.98 mW; 0.290% (2.03 mV) on VDD and 0.256% (1.79 mV) on VSS at the clock root, met
   * - release 1.0 (run ``release-pass``)
     - 51.00 mW; 1.418% (9.93 mV) on VDD at tag macro 1 and 1.233% (8.63 mV) on VSS at tag macro 0, met
     - 11.02 mW; 0.305% (2.13 mV) on VDD and 0.270% (1.89 mV) on VSS at the clock root, met
   * - release 1.1 (run ``release-1.1``)
     - 51.30 mW; 1.422% (9.95 mV) on VDD at tag macro 1 and 1.237% (8.66 mV) on VSS at tag macro 0, met
     - 11.10 mW; 0.266% (1.87 mV) on VDD and 0.257% (1.80 mV) on VSS at clock buffers, met

The functional windows of the earlier rows were lighter than the peak that the requirements define: in release
1.1's window, a store drain and a fill beat fell in the same cycle in 4 of its 26 cycles. Their functional figures
are therefore not figures at the functional peak. The first row is the peak as defined.

The limit is 3% per rail at 1.25 times each peak, which is 2.4% at the peak itself. The block uses all of it,
because it is fed from the bumps directly. Any drop in the bumps, the package or a chip-level grid adds to it and
must be budgeted at the chip. ``make views`` collects the IR results of both sign-off runs into ``build/views/ir``,
with one map a load (VDD above VSS, north up, red at 16.8 mV and magenta above it), and fails when a run is
missing or was made on another database. The capture mode's power has not been measured.


Estimates
---------

The SRAM macros have a typical Liberty view only, and sign-off adds a fixed power a macro on top of it. These
figures rest on that view and are estimates:

* the macro power and therefore both power totals and both IR drops above
* every setup or hold figure of a path that starts or ends at a macro, which the constraints derate by 10%

The other estimates of the design are listed in Hondarribia-LSU specification, section Estimates.


Open items
----------

Every miss stands in ``signoff/pending`` with its figure and cause. In short (run ``release-1.4-scan``):

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Release
   * - hold margin
     - met in sign-off, but thin: +1.1 ps at FF in ``func`` and +1.4 ps in ``capture`` and ``shift``. The hold
       ECO's last round left three endpoints between 0 and 2 ps on the flow's extraction. Flat timing at the top,
       with the block's neighbours' parasitics, can read hold inside a block a few ps worse than the block alone;
       that check is the chip's
   * - crossings
     - the floorplan check's count of nets across the clusters' inner edges stays over its plan
       (``signoff/pending``)
   * - setup margin
     - +7.3 ps at SS (1.2: +2.4 ps)
   * - flow SDC
     - closed: the merged SDC takes the test controls' earliest change from the mean clock arrival, and ``make
       measure`` reads hold +11.6 ps at SS and +1.4 ps at FF
   * - errata of 1.0 to 1.3
     - the register port across a core reset, fixed in 1.3, the livelock of 1.0 and 1.1, fixed in 1.2, and
       release 1.3's two unscanned flops, fixed in 1.4

For integration this means:

* The GDS of ``release-1.4-scan`` is clean in the sign-off routing, DRC and LVS checks.
* The abstract's outline, pins and supply pins follow this floorplan, which did not change since the fourth pass.
* The timing models are true to the release's database. Their port arcs are the ones to budget against.
* A logic fix after the base layers can use the spare cells (`Spare cells`_) by a metal-only change.
* The bump plan's pad size and grid phase are unconfirmed.
