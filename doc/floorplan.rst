Hondarribia-LSU floorplan
=========================

The block is one flat level in ASAP7, a 279.45 × 62.10 µm rectangle (4.5:1) with its long axis east to west. The
eight data banks stand in two clusters on the south edge, the even banks at the west end and the odd banks at the
east end. The two tag macros stand side by side at the centre of the same edge, tag 0 (even sets) with its channel
to the west and tag 1 (odd sets) with its channel to the east. Every macro pin edge faces a routing channel of its
own. Between the clusters the centre runs the full core height, and a strip over each cluster holds the logic that
serves its banks. Signals route on M1 to M7, and M8 and M9 carry only the supply mesh under the bump grid. The
scripts in ``flow/`` build all of it and find every object by query.

Each figure names its run. ``fp-clusters`` (Hondarribia-LSU run record, Bank clusters judged at global route) built
the clusters with the tag macros stacked in one column, and ``tag-pair``, recorded in the same place, built the
adopted floorplan. Both ran on the RTL from before the lane select moved to the clusters, on estimated parasitics.
The full pass ``fourth-pass`` (Hondarribia-LSU run record, Fourth full pass) built the adopted floorplan with the
cluster RTL through global route and most of detailed routing. Each figure that needs its final database says so. Figures that rest on the macros' typical-only Liberty view are estimates.

Outline
-------

Utilization counts cells and macros over the core, the macros by their LEF outlines, since their Liberty areas are
smaller. ``flow/outline.py`` turns a synthesis report into ``DIE_AREA`` and ``CORE_AREA``. The outline in use comes
from the first synthesis at 16 entries (44,228 cells with the macros, 51.8% at the start), Hondarribia-LSU run
record, Sixteen store-queue entries, eviction chains and layer adjustments.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - synthesis of ``fp-clusters`` and ``tag-pair``
     - 43,944 cells (8,486 flops, 139 clock gates), 6,120.1 µm², macros excluded
   * - macros
     - 8 × 8.36 × 33.6 + 2 × 6.08 × 16.8 = 2,451.5 µm²
   * - margin
     - 1.08 µm on every side (four rows, and ten 0.108 µm steps of the site and M1 grid)
   * - die
     - 279.45 × 62.10 µm, exactly 4.5:1
   * - core
     - 277.29 × 59.94 µm = 16,620.8 µm² (222 rows of 0.27 µm, 5,135 sites)
   * - start
     - (6,120.1 + 2,451.5) / 16,620.8 = 51.6%

That start lies inside the floorplan check's band of 52% ± 2, so we keep the outline. The die, not the core, is held
to 4.5:1, because the die is what the neighbours see. The margin keeps the pins outside the core, so no pin lands on
a supply strap, and the core's lower left corner sits on the row and site grids. The cluster RTL synthesizes to 8,585
flops (Hondarribia-LSU specification, section Scan chains), and the floorplan check reads its start at 51.6% in
``fourth-pass``.

In ``fp-clusters`` scan insertion added 618 µm² (3.7 points). After detailed placement 43,999 cells took 6,817 µm²
(56.3% of the core, taps and macros included), and the clock tree and its repair brought it to 52,316 cells,
7,851 µm² and 62.5%. ``tag-pair`` read 44,161 cells and 56.3%, then 52,201 cells, 7,871 µm² and 62.6%.


Bank clusters
-------------

Each cluster feeds only its own eight byte lanes (even banks lanes 0 to 7, odd banks lanes 8 to 15), so the lane
select and the forward merge sit beside the banks and only 64 merged bits a cluster travel to the rotate in the
centre. Bank 0 and bank 1, which every aligned access reads, stand nearest the centre.

All signal pins of a macro are on its west edge in M4, 210 on a bank and 152 on a tag macro. A macro is only
mirrored about *y* (MY), never turned, so the M4 pins stay horizontal. The west cluster and tag 1 are mirrored, so
their pins face east. The east cluster and tag 0 are not. Bank 6 stands one halo (1.08 µm) from the west core edge
and bank 7 one halo from the east edge. Each further bank follows one channel on, rounded to the 0.054 µm site grid,
which makes each bank channel 10.054 µm wide. The tag channels keep the unrounded 10.044 µm. The tag macros abut on
their pinless sides, and the pair is centred on the core (its middle at 139.73 µm against 139.725 µm), so the south
pins get equal spans on either side. Every macro stands at *y* = 1.104 µm, the first multiple of the 0.048 µm M4
pitch above the core edge, so every pin lies on an M4 track.

.. list-table::
   :header-rows: 1
   :widths: 34 22 12 32

   * - Macro
     - *x* (µm)
     - Orientation
     - Channel faced (*x*, µm)
   * - bank 6
     - 2.160 to 10.520
     - MY
     - 10.520 to 20.574
   * - bank 4
     - 20.574 to 28.934
     - MY
     - 28.934 to 38.988
   * - bank 2
     - 38.988 to 47.348
     - MY
     - 47.348 to 57.402
   * - bank 0
     - 57.402 to 65.762
     - MY
     - 65.762 to 75.816 (centre beyond)
   * - tag 0, even sets
     - 133.650 to 139.730
     - R0
     - 123.606 to 133.650
   * - tag 1, odd sets
     - 139.730 to 145.810
     - MY
     - 145.810 to 155.854
   * - bank 1
     - 213.678 to 222.038
     - R0
     - 203.624 to 213.678 (centre beyond)
   * - bank 3
     - 232.092 to 240.452
     - R0
     - 222.038 to 232.092
   * - bank 5
     - 250.506 to 258.866
     - R0
     - 240.452 to 250.506
   * - bank 7
     - 268.920 to 277.280
     - R0
     - 258.866 to 268.920

A cluster with its inner channel is 1.08 + 4 × 8.36 + 4 × 10.054 = 74.74 µm long, and the centre between the two
inner edges (*x* = 75.82 and 203.62 µm) is 127.8 µm wide. The pair with its channels takes *x* 123.61 to 155.85 µm
and 16.8 µm of the centre's height. ``flow/macros.tcl`` finds the macros by master and hierarchy (a bank's number is
the one index in its instance name, and the tag macros sort by name, even sets first), places them with
``place_macro`` and fixes them.

A bank's 210 pins leave their M4 stubs inside the channel and must turn vertical there. A 10 µm channel offers about
200 M5 and 150 M7 tracks besides M3, less the supply straps, and one pin edge takes about a third of that. Keep-outs:

* a 1.08 µm halo around every macro (``MACRO_ROWS_HALO_X`` and ``_Y``), in which the tap step cuts the rows
* a partial placement blockage over each of the ten channels, from the core edge to the top of its own macro
  (33.6 µm beside a bank, 16.8 µm beside a tag macro), which holds global placement to 40% density there

The detailed placer takes a partial blockage as a full one and fails on the cells inside, so
``flow/release_channels.tcl`` removes the blockages once global placement is done. In ``fp-clusters`` the fullest
channel held 25% cells after global placement.

The stacked column
~~~~~~~~~~~~~~~~~~

The clusters were first built with the tag macros stacked in one column at the centre, both facing west (run
``fp-clusters``). The column was 33.6 µm tall, and with the centre full height on both sides of it, global routing
left 1,616 gcells over capacity, 659 of the 675 overflowing gcells over the column. The probe ``tag-pair`` put the
macros side by side and routed with none (`Routability`_), so the pair was adopted in ``flow/macros.tcl``,
``flow/pins.tcl`` and the floorplan check.


Regions
-------

The regions are not fences. They are where the RTL's units are planned, and the floorplan check measures their
density after global placement.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Region
     - Extent (µm)
     - Planned contents
   * - west strip
     - *x* 1.08 to 75.82, *y* 35.78 to 61.02
     - lane selects and forward merge of lanes 0 to 7, store queue's lane data and per-lane youngest-match select
       for those lanes, write-data and mask muxes of the even banks, fill-buffer and eviction words of the even
       banks, register port, reset synchronizers, test clock mux
   * - centre
     - *x* 75.82 to 203.62, full height
     - pipeline, load queue, store queue's control and address searches, tag compare and LRU, rotate and extend,
       miss and eviction control, port registers
   * - east strip
     - *x* 203.62 to 278.37, *y* 35.78 to 61.02
     - the same as the west strip for lanes 8 to 15 and the odd banks, without the register port

The strips start one halo above the banks (34.704 + 1.08 µm). To size the regions we took the cells of the
synthesis after scan insertion (6,732 µm²), put each register where its unit is planned, and gave each gate to the
registers and macro pins that it drives, shared equally where it drives more than one region. Free area is the
region less the macros and their halos, and the tag channels count with the centre.

The pair takes 14.32 × 17.90 µm of the centre with its halos, against 8.24 × 34.70 µm for the column. The floorplan
check subtracts each macro's halo box on its own, so the 2.16 µm where the two tag halos overlap counts twice and it
reads 7,366 µm² free. The true figure is 7,404 µm².

.. list-table::
   :header-rows: 1
   :widths: 16 16 20 16 32

   * - Region
     - Free area (µm²)
     - Planned cells (µm²)
     - Planned density
     - ``fp-clusters``, after global placement
   * - west strip
     - 1,886
     - 1,717 (2,221 flops)
     - 91%
     - 39.8%
   * - centre
     - 7,366 (7,357 with the column)
     - 3,294 (4,130 flops)
     - 45%
     - 64.5%
   * - east strip
     - 1,886
     - 1,722 (2,240 flops)
     - 91%
     - 40.1%
   * - bank channel
     - 338, 135 at 40%
     -
     -
     - at most 25%
   * - tag channel
     - 169, 68 at 40%
     -
     -
     -

The split puts too much in the strips. A strip and its four channels hold 0.69 × 1,886 + 0.40 × 4 × 338 = 1,842 µm²
at the placement target, against about 1,720 µm² before the clock tree and repair, which added 15% in the third full
pass. About 140 µm² of each cluster's logic will therefore stand in the centre by the inner edge, and about 340 µm²
if the channels fill to 25% rather than 40%. The fill-buffer words are the natural part to keep in the centre, beside
the fill beat register: without them a strip plans 1,530 µm², 83% of what it holds, and the 64 fill data bits that
cross the inner edge stay 64 as long as a cluster takes at most one fill word a cycle. The centre has room at 45%.

In ``fp-clusters`` the lane select still sat in the merge, every bank sent its 64 read bits to the centre, and the
placer kept the logic there (64.5%) and left the strips at 40%. On the cluster RTL (``fourth-pass``) the densities
after global placement are 64.4% in the centre and 41.1% and 40.4% in the strips, about the same.

The check takes each channel's density from the core edge to the bank top. For a tag channel that box includes
16.8 µm of the centre above the blockage, so it reads the channel together with the logic over it.


Tracks and crossings
--------------------

The macros block M1 to M4. East-west routing uses M2, M4 and M6 (M2 has six signal tracks a 0.27 µm row besides the
followpin, M4 a track each 0.048 µm and M6 each 0.064 µm, less 14% under the M6 straps). The adjustments of
``flow/fastroute.tcl`` take 25% of M2 and 10% of M4 and M6.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Cut
     - M2
     - M4
     - M6
     - Tracks
     - After the adjustments
   * - a cluster's inner edge, full height (59.94 µm)
     - 1,332
     - 1,248
     - 810
     - 3,390
     - 2,851
   * - over any bank (M2 and M4 only above the macros, 26.32 µm)
     - 582
     - 548
     - 810
     - 1,940
     - 1,659
   * - the tag pair (M2 and M4 only above its top, 43.12 µm)
     - 954
     - 898
     - 810
     - 2,662
     - 2,253

Below the pair's top (16.82 µm from the core edge) only M6 crosses, about 230 tracks, or 205 after the adjustment.
The stacked column left 1,659 tracks across it, 410 of them below its top.

The nets across each inner edge once the lane select, the forward merge and the store queue's lane data are in the
clusters:

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - Nets
     - West edge
     - East edge
   * - merged lane bits to the rotate
     - 64
     - 64
   * - store data of the cluster's lanes from the north pins
     - 64
     - 64
   * - fill data from the beat register
     - 64
     - 64
   * - eviction chain head to the port register
     - 64
     - 64
   * - bank 0's word straight to the port register on capture
     - 64
     -
   * - bank read and write addresses (set and way, 7 bits each)
     - 56
     - 56
   * - bank read and write enables
     - 8
     - 8
   * - store queue's match bits (16 entries, two halves) and older-store mask
     - 48
     - 48
   * - lane selects, one-hot a bank and lane, decoded in the centre
     - 32
     - 32
   * - control: store-queue pointers, word enables, clock-gate enables, reset, scan enable
     - about 40
     - about 40
   * - total
     - about 504
     - about 440

That is under a fifth of the 2,851 tracks. The floorplan check allows 10% more (560 and 490) for scan links, clock
nets and buffers that placement adds. On the RTL before the move, ``fp-clusters`` counted 930 and 881 nets and
``tag-pair`` 995 and 888, led by the bank read nets. On the cluster RTL ``fourth-pass`` counted 982 and 1,008,
still led by 232 bank read nets at the west edge: the placer keeps both lane selects and the even store lanes in the
centre beside the edge and puts the load queue over the west strip. Global route cleared them with no overflow, so
the check now holds each edge to half its 2,851 tracks and prints the plan's count beside it. The miss against the
plan stands in the list of open items.

Across the middle of the pair (*x* = 139.73 µm) ``tag-pair`` counted 1,435 nets after detailed placement, 313 of them
with every pin below its top. The 313 exceed the 205 M6 tracks below the top, so about a third must climb 17 µm over
the pair, and its global route found room for them. Under the column it was 915 of 1,626, against 410 tracks.
The check prints the count across the pair as a note.


Critical paths
--------------

S2 runs from the tag macro's read data through the tag compare and the hit-way select to the read address of a
bank. Either half can use any bank, so every bank's address can come from either tag macro. Tag 0's pins stand at
*x* = 133.65 µm and tag 1's at 145.81 µm, and each is 123.1 µm from the nearer end bank and 135.3 µm from the
farther (bank 6's pins at 10.52 µm, bank 7's at 268.92 µm), against 131.2 µm from the column to bank 6. At SS the
bank's address pin must be reached by 1,176 - 35 (uncertainty) - 50 (the macro's setup) = 1,091 ps, and the tag
macro's read takes 240 ps (218 ps, derated 10%), which leaves 851 ps for compare, select and wire.

S3 runs from the bank's read data through the lane select and the forward merge into the S4 register. With the
select and merge in the cluster, the far bank's bits travel about 30 µm to the lane's OR and 65 µm more to the
rotate in the centre, about the distance that they travelled to the merge before the move.

.. list-table::
   :header-rows: 1

   * - Path at SS, detailed placement, ideal clocks
     - ``fp-clusters``, slack (ps)
     - ``tag-pair``, slack (ps)
   * - S2, tag macro to bank 6 read address
     - +176.9
     - +246.8
   * - S2, tag macro to bank 7 read address
     - +193.6
     - +250.3
   * - S3, bank 6 read data to the S4 register
     - +581.9
     - not reported
   * - S3, bank 7 read data to the S4 register
     - +535.2
     - not reported

Both runs had the lane select in the merge. Routed slack on the cluster RTL waits for ``fourth-pass``.


Pins
----

``flow/pins.tcl`` places every signal port by name, in bus order, evenly along its segment and on the layer's
tracks. The macros are placed after the pins, so the script takes the cluster and tag pair edges from the macro
masters and the rule of ``flow/macros.tcl``. A port that no pattern names stops the floorplan.

.. list-table::
   :header-rows: 1
   :widths: 9 45 7 8 19 12

   * - Edge
     - Ports, in order
     - Pins
     - Layer
     - Span (µm)
     - Pitch (µm)
   * - north
     - ``req_data[63:0]``, ``commit_*``, ``req_valid``, ``req_ready``, ``req_store``, ``req_tag``, ``req_size``,
       ``req_signed``, ``req_addr``, ``req_next_frame``, ``resp_*``, ``req_data[127:64]``
     - 335
     - M5
     - *x* 75.78 to 203.67
     - 0.38
   * - south
     - ``fill_req_*``, ``fill_valid``, ``fill_credit``, ``fill_data``
     - 94
     - M5
     - *x* 75.78 to 123.60
     - 0.51
   * - south
     - ``evict_valid``, ``evict_ready``, ``evict_last``, ``evict_addr``, ``evict_data``
     - 93
     - M5
     - *x* 155.85 to 203.67
     - 0.51
   * - west
     - ``reg_rdata``, ``reg_ack``, ``reg_wdata``, ``reg_addr``, ``reg_write``, ``reg_req``, ``clk_reg``,
       ``rst_reg_n``, ``clk``, ``rst_n``, ``scan_mode``, ``scan_enable``, ``scan_in``, ``scan_out``
     - 113
     - M4
     - *y* 35.78 to 61.02
     - 0.22

The north edge takes all 335 request, commit and result pins over the 127.9 µm of the centre, 0.38 µm a pin or eight
M5 tracks. ``place_pin`` rounds each pin onto a track, so neighbours stand seven or eight tracks apart (0.336 µm at
the closest), which the M5 spacing rules allow. Store data splits by lane half toward the strip that holds those
lanes, and the request control and the results sit between the halves.

The south pins lie under the centre, either side of the tag pair and its two channels, and reach the logic on M5.
Each side is 47.8 µm long, 8 µm shorter than beside the column (0.59 µm a pin), which still leaves ten M5 tracks a
pin. The fills take the west side, facing tag 0's pins, and the evictions the east side. Both groups feed both
clusters alike.

The west pins stand above the west cluster, from one halo over the banks (which block M1 to M4 below) to the core
top, 4.6 M4 tracks a pin. ``clk`` enters at *y* = 53.1 µm.


Power grid
----------

Straps
~~~~~~

``flow/pdn.tcl`` builds one grid for the core and one for the macros. M4 carries no supply, so the macros' pin layer
stays free for their pins.

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 14 40

   * - Layer
     - Width (µm)
     - Spacing (µm)
     - Pitch (µm)
     - Role
   * - M1, M2
     - 0.018
     - rows
     - 0.54
     - cell rails, followpins
   * - M5
     - 0.12
     - 0.072
     - 5.4
     - cell access
   * - M6
     - 0.288
     - 0.096
     - 5.4
     - collects M5
   * - M7
     - 0.544
     - 0.32
     - 10.8
     - collects M6
   * - M8
     - 1.6
     - 1.0
     - 5.2
     - spreads along *x* between bump columns
   * - M9
     - 1.6
     - 1.0
     - 5.2
     - takes the bumps, block pins
   * - M5 over a macro
     - 0.12
     - 0.072
     - 1.08
     - reaches the macro's M4 rails
   * - M7 over a macro
     - 0.544
     - 0.32
     - 2.16
     - joins M6 and M8 above the macro

From M5 up, straps on odd layers run north-south and on even layers east-west. The pitch is that of one VDD and VSS
pair, and the two rails alternate on every layer. The widths are values that the deck's width rules accept (odd
multiples of the minimum width on M5 to M7, and 1.6 µm under the 2.0 µm maximum on M8 and M9, whose 1.0 µm spacing
rule then applies).

Connections in the core are M1 to M2, M2 to M5 (stacked V2 to V4), M5 to M6, M6 to M7, M7 to M8 and M8 to M9, and
over each macro M4 to M5, M5 to M6, M6 to M7 and M7 to M8. pdngen spaces V6 cuts 34 nm apart where the deck wants
45 nm, and its default M8 to M9 arrays fail sign-off's stream check, so those connections get cut pitches of
0.078 µm and 0.114 µm. On the first floorplan we checked the core grid alone against the kit deck's rules for M5 to
M9 and V4 to V9, which showed only the V4 to V7 ``AUX.2`` markers of via arrays under wide straps, a class that stock
blocks show too. The macro straps have not been through DRC.

The platform gives M8 and M9 no resistance, which stops the flow's final drop report (PSM-0021).
``flow/layer_rc.tcl``, run before the final report, sets them from the extraction rules.

Macro straps
~~~~~~~~~~~~

The third pass's functional peak (52.93 mW, 37.11 mW in the macros) read 3.26% of drop on VDD and 3.22% on VSS,
both at tag macro 0, against 2.4%. The solver feeds a macro's whole current in at one point of its M4 rails, and
the core grid reached them only through the 5.4 µm M5 straps. Run ``ir-third`` reran the sign-off power and IR checks
on that database, and we then ran sign-off's solver script by hand on copies of it with the grid rebuilt
(Hondarribia-LSU run record, Static drop at the tag macros: macro straps). This compares grids and is not a
sign-off figure.

.. list-table::
   :header-rows: 1

   * - Grid on the third pass's database
     - VDD
     - VSS
   * - core straps only (as signed off)
     - 22.8 mV (3.26%)
     - 22.6 mV (3.22%)
   * - M5 over each macro at 1.08 µm
     - 15.4 mV (2.20%)
     - 15.7 mV (2.25%)
   * - M5 at 1.08 µm and M7 at 2.16 µm over each macro (committed)
     - 11.4 mV (1.63%)
     - 11.1 mV (1.58%)

Most of what remained after the M5 straps lay on the way from M8 down through M7 and M6, hence the M7 straps. M5 and
M7 run north-south, where little signal crosses the macros, and M6 over the tag macros keeps its east-west tracks.
The drop of the adopted floorplan, the shift peak with these straps and their effect on pin access wait for
``fourth-pass``.

Bump sites
~~~~~~~~~~

Bumps are at 50 µm pitch over the block, on a grid centred on the die, in two rows of six at *y* = 6.05 and 56.05 µm.
They alternate between VDD and VSS along both axes, so each rail has six. ``flow/bumps.py`` reads the floorplan
database and finds the M9 straps of the site's net under a 16 µm pad. ``make power-sources`` writes them to
``signoff/bumps.toml`` as ``power.sources`` for sign-off, 76 points a rail, 4 µm apart along each strap. The pad size
is an assumption that the chip's bump plan must confirm. The sites and the M9 straps do not depend on where the
macros stand.

.. list-table::
   :header-rows: 1
   :widths: 10 42 48

   * - Rail
     - Bump sites (*x*, *y* in µm)
     - M9 straps fed (strap centres, *x* in µm)
   * - VDD
     - (14.72, 6.05), (114.72, 6.05), (214.72, 6.05), (64.72, 56.05), (164.72, 56.05), (264.73, 56.05)
     - 10.08, 15.28, 20.48; 108.88, 114.08, 119.28; 207.68, 212.88, 218.08; 56.88, 62.08, 67.28, 72.48; 160.88,
       166.08, 171.28; 259.68, 264.88, 270.08
   * - VSS
     - (64.72, 6.05), (164.72, 6.05), (264.73, 6.05), (14.72, 56.05), (114.72, 56.05), (214.72, 56.05)
     - 59.48, 64.68, 69.88; 158.28, 163.48, 168.68; 257.08, 262.28, 267.48, 272.68; 7.48, 12.68, 17.88; 111.48,
       116.68, 121.88; 210.28, 215.48, 220.68

The tag pair (*x* = 133.65 to 145.81 µm) lies between the bump columns at 114.72 and 164.72 µm, 19 µm from each, the
columns at 14.72 and 64.72 µm stand over the west cluster, and those at 214.72 and 264.73 µm over the east
cluster. The grid's other phase puts five columns on the die. On the 12-entry outline it read 16.9 mV on VSS
against 14.7 mV (Hondarribia-LSU run record, Static drop of the placed grid), so we keep six columns until the chip's
bump plan fixes the phase. The drop is derived layer by layer in Hondarribia-LSU specification, section Drop by
layer.


Clock tree
----------

``clk`` enters at the west edge. The run from the pin to the four group gates is one ungated net, which the tree
builder balances. Each group gate stands at its group's centroid, and the functional gates and the macros' clock
gates hang under the gate of their group. Before the floorplan, ``flow/prepare_netlist.tcl`` removes every clock gate
whose enable synthesis tied high and moves its registers to its clock, because OpenSTA passes no edge through such a
gate and the tree builder balanced those registers blind (Hondarribia-LSU run record, Clock tree: gates with an
enable held at 1). Each macro clock gate drives its macro pin through a BUFx4 (``flow/cts_setup.tcl``), since the
builder leaves a net with one sink unbuffered. The tree is built against M5 wire estimates.

The builder balances each gated net on its own. After the tree, ``flow/cts_balance.tcl`` matches the subtrees top
down at both corners on the skew script's own timing, with BUFx2 chains ahead of the early clock cells (Hondarribia-LSU
run record, Clock tree: skew of the gated subtrees). It also balances the register-port flops through the clock mux.
``flow/cts_repair.tcl`` moves each leaf buffer to the centre of its registers and clusters the register trees at 20
sinks within 25 µm (Hondarribia-LSU run record, Electrical and clock fixes at the clock tree). Before the
balancing it also moves a clock gate's lone root buffer beside the gate when the builder left it more than 4 µm
away, and each spare flop to the nearest leaf net of its group's tree (Hondarribia-LSU run record, Release 1.1).
The tree is then repaired for slew and capacitance, and for setup and hold at both corners.

In ``fp-clusters`` the tree and its repair met setup at SS with the flow SDC and 5% OCV and left hold at +0.3 ps,
with 5,784 hold buffers (5.37% of cell area) and 7.6% SLVT cells. The skew script read 49.1 ps at SS (insertion 540
to 589 ps) and 29.5 ps at FF (327 to 356 ps), against 80 ps.

These figures rest on estimated parasitics and predate the leaf-buffer and register-port steps, which ran only on
the single row (``el-cts2``, 37.4 ps at SS and 36.7 ps at FF). On the pair, ``tag-pair`` met setup and hold after the
tree (worst hold +1.1 ps). The routed tree of the third full pass, on the single row and without the balancing step,
read 125.5 ps at SS and 139.2 ps at FF extracted. No tree of the clusters has been routed, and the routed skew waits
for ``fourth-pass``. ``scripts/clock_skew.tcl`` measures over the 8,484 sinks, the 20 macro clock pins included, and
leaves out the 22 register clock pins that ``clk`` does not reach with ``scan_mode`` at 0.


Shift groups and scan chains
----------------------------

After global placement ``flow/shift_groups.tcl`` cuts the scan flops into four equal counts by *x*. It moves each
flop (through its functional clock gate) onto the gate of its group. The
register-port flops behind the clock mux stay in group 0. A functional gate whose flops straddle a cut is cloned,
one copy a group, and each copy and each original moves among its own flops with its scan enable taken from its
nearest flop's branch, because an ICG's enable setup is about 67 ps at SS. ``flow/scan_chains.tcl`` then stitches
four chains a group by placement order. The phase counter's two flops and the group gates are in no group and no
chain.

A macro's clock gates belong to the group whose *x* range holds the centre of the macro's pin edge. The edge is the
side of the master that holds its signal pins, turned by the orientation. The RTL connects the gates by that rule
(even banks to group 0, tag macros to group 2, odd banks to group 3), so that the synthesized netlist already has
the final clocking, and ``flow/shift_groups.tcl`` stops the flow if placement puts a pin edge in another group. When
the flow made the move itself, in ``fourth-pass``, sign-off's ``equiv`` failed on the twelve gates that it moved
(``runs/equiv-macro-gates.rst``). Groups 0 and 3 each take one cluster and part
of the centre. In ``fp-clusters`` the cuts fell at *x* = 84.4, 121.2 and 190.6 µm with 2,121 flops a group, so the
cut between groups 1 and 2 fell 12 µm west of the pair's west pin edge as it now stands. The pair's pin edges are
12.2 µm apart (133.65 and 145.81 µm), so a cut that falls between them puts tag 0 in group 1 and tag 1 in group 2.
With both tag macros fixed to group 2 in the RTL, such a cut now stops the flow. In ``fourth-pass`` the cuts fell at
*x* = 85.3, 121.9 and 189.4 µm, 11.8 µm west of tag 0's edge, with the even banks' edges at 10.5 to 65.8 µm and the odd
banks' at 213.7 to 268.9 µm. ``scripts/check_chains.py`` prints each macro's edge and group against the rule.


Routability
-----------

``flow/fastroute.tcl`` keeps the layer adjustments of the single row: 0.25 on M2 for pin access, 0.20 on M3 for the
cells' pin escapes and 0.10 on M4 to M7. Each bank channel carries one bank's pins, as on the row. The flow's
global route stops after ten congestion passes and leaves what overflow remains to the detailed router
(``GLOBAL_ROUTE_ARGS`` in ``flow/config.mk``).

Both detailed placements, routed by the same script with the flow's adjustments and ten congestion passes and no
clock tree, and the flow's own global route after the tree:

.. list-table::
   :header-rows: 1

   * - Run
     - M2 / M4 / M6 overflow
     - Total
     - Wire length (µm)
   * - ``third-pass``, single row, after the tree
     - 23 / 66 / 253
     - 348
     - 631,353
   * - ``fp-clusters``, detailed placement
     - 77 / 751 / 341
     - 1,170
     - 537,130
   * - ``fp-clusters``, after the tree
     - 109 / 1,047 / 459
     - 1,616
     - 577,873
   * - ``tag-pair``, detailed placement
     - 0 / 0 / 0
     - 0
     - 503,105
   * - ``tag-pair``, after the tree
     - 0 / 0 / 0
     - 0
     - 548,447

.. figure:: congestion.png

   Global-route congestion of ``fp-clusters`` after ten passes, each gcell's usage over capacity from 80% (blue) to
   110% (red), made by ``scripts/congestion_picture.tcl`` (``make congestion-picture``).

In ``fp-clusters`` 659 of the 675 overflowing gcells lay over the stacked column (below 35.8 µm), where the gcells
averaged 107% and the strip above them 88%. 942 of the 1,665 nets across the column's middle after the tree had
every pin below its top, and only about 410 M6 tracks crossed there. The banks reached 100% and overflowed nowhere,
and the cluster strips averaged 50%. The pair blocks 16.8 µm of the centre instead of 33.6 µm, and its global route
ended clean, as did the global route of ``fourth-pass`` on the cluster RTL. Its detailed route came down to 30
violations after eight passes (third pass: 1,745 after seven), most of them just above the tag pair, and the run was
stopped in the stubborn-tile passes.

The clusters replaced one central row of all ten macros, whose strip was the only way between the logic west and
east of it. Its third full pass left 1,637 of 1,745 routing violations in the strip over bank 3 and the tag column
(Hondarribia-LSU run record, Third full pass), and nine placement fences did not lower the overflow
(Hondarribia-LSU run record, Placement regions for the eviction words and the merge).


Spare cells
-----------

Spare cells let a later logic fix go in by a change of the metal layers alone. ``flow/spare_cells.tcl`` places them
right after global placement, once the chains are stitched, so that detailed placement legalizes them with the rest
and no spare joins a chain.

A cluster holds ten cells and one tie cell, all from cells that the flow's don't-use list allows:

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Kind
     - Master
     - Count in a cluster
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_L``
     - 2
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_L``
     - 2
   * - ``inv``
     - ``INVx2_ASAP7_75t_L``
     - 2, so that an inverter pair fits in one cluster
   * - ``aoi22``
     - ``AOI22x1_ASAP7_75t_L``
     - 1
   * - ``oai22``
     - ``OAI22x1_ASAP7_75t_L``
     - 1
   * - ``buf``
     - ``BUFx2_ASAP7_75t_L``
     - 1
   * - ``flop``
     - ``DFFHQNx1_ASAP7_75t_L``
     - 1
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_L``
     - 1, driving ``spare_N_tie_low``

Every register of the design is a ``DFFHQN`` from synthesis, swapped for the ``SDFH`` scan flop after
floorplanning. The don't-use list bars ``SDF*`` so that repair never adds a scan flop, so the spare flop is the
``DFFHQNx1`` that synthesis maps to. The gates take the LVT flavour of most of the logic. An instance is named
``spare_N_KIND_M`` (cluster *N*), so a later change finds the spares by name. Every input of a cluster is on its
tie net and every output is open. The spare gates, the ties and the tie nets are dont_touch. The flops are not,
because the tree builder stops on a dont_touch flop.

The flop's clock pin is on the clock of the shift group around it, so the tree reaches it and a change can use it as
it stands. We first tied it to the tie net, which puts no load on the tree. On a database of that kind, OpenSTA's
``check_setup`` listed every spare flop's clock pin as an unclocked register pin, and sign-off's ``constrained``
check asks for a clean ``check_setup``. The cost is about 60 sinks on a tree of about 8,700.

The spare flops are outside the scan chains. Their data input is tied low and their output drives nothing, so they
hold no state of the design and no fault on them can reach an output. A chain through them would also have to be
cut by a later change that uses one. ``scripts/check_chains.py`` counts them apart and fails if one is chained. A
spare flop that a change puts to use is not scanned, and its logic is then outside the scan test.

Count and grid
~~~~~~~~~~~~~~

About 1% of the placed standard cells are spares. The tree and the repairs add about 22% to the cells after global
placement (43,946 to 53,650 in ``release-pass``), so the count is 1.2% of the cells at global placement, 53
clusters of ten for the release's 44,000. The rounding to whole rows and columns gives 57.

Spares go where the logic is. The free core is the core less the macros with their 1.08 µm halos and less each
macro's 10.044 µm channel on its pin side, from the core's south edge to the macro's top. The channels hold no
spares. The free core is then the centre between the clusters' inner channels (6,941 µm²) and the two strips over
the clusters (1,900 µm² each), 10,911 µm² in all, sampled on a 1 µm grid. Each region gets clusters in proportion
to the cells placed in it after global placement. In ``fourth-pass`` the centre held 64% and each strip about 41%
of its area, so the centre gets about four fifths of the clusters.

In a region with *A* µm² free and *n* clusters, the clusters stand in round(*h* / √(*A* / *n*)) rows over the
region's height *h*, with as many columns as *n* needs, and each grid point moves along its row to where the whole
cluster clears every keep-out. A point of the free core then lies at most half a column and half a row from a
cluster. On the centre's 127.8 × 59.9 µm with about 44 clusters that is 5 rows 14 µm by 12 µm apart, at most 9.2 µm
from a cluster. On a strip's 74.7 × 25.2 µm with 5 to 8 clusters it is one or two rows, at most 14.7 µm. The target
is 20 µm from a spare of each kind. A cluster is 4.3 µm long and legalization moves its cells, so the planned grid
must reach within 16 µm, and a point further than that gets a cluster of its own.

A point deep in a bank channel lies up to about 48 µm from the nearest spare, in the strip above. A change in a
channel therefore takes a spare from the strip, over at most 35 µm of wire down the channel.

``scripts/check_spares.py`` (``make check-spares``) counts the spares by kind and holds their share of the standard
cells between 0.75% and 1.5%, their ties, open outputs and dont_touch flags, and the largest distance from a point
of the free core to the nearest spare of each kind to 20 µm. It prints the channels' figure apart. CI runs it after
global placement, and ``make views`` writes the spare-cell list with it. On release 1.0's final database, which has
no spares, it fails on every kind.

After a metal-only change the script reads the change file (``--change``). The spares that the file names are
used: each pin that the file names must be on the file's net, and their other pins keep the tie, open and clock
rules. The rest are held to the rules above, and the share and the reach are measured over them alone. The
spare-cell list marks each spare free or used. On release 1.1's database the check fails with either change
file of ``eco/``, because the pins they name are still on their tie nets.

In run ``release-1.1`` the script placed 57 clusters after global placement: 8 in the west strip in two rows 19.0 by
12.6 µm apart, 44 in the centre in five rows 14.0 by 12.0 µm apart, and 5 in the east strip in one row 15.2 µm
apart. On the final database the 570 spares are 1.04% of the 54,727 standard cells, every point of the free core
lies within 15.4 µm of a spare of each kind (the buffers are the furthest), and a point in a channel within 48.3
µm. The 57 spare flops add 0.7% to the tree's 8,585 sinks, and 17 of them moved to a nearer leaf net after the
tree was built (`Clock tree`_).

Checks
------

``scripts/check_floorplan.py`` (``make check-floorplan``) holds a placed database and the flow settings to the
floorplan and scan targets:

* the outline's aspect, the starting utilization (52% ± 2 from the synthesis report) and the placed utilization (at
  most 65%)
* ten macros, fixed, in R0 or MY, on M4 tracks and on the south edge, banks 6, 4, 2 and 0 in MY from west to east
  and banks 1, 3, 5 and 7 in R0, every bank pin edge toward the centre, the outermost banks one halo from the core
  edge, the tag macros side by side with tag 0 in R0 and tag 1 in MY, the pair with its channels centred on the core
  within 1 µm
* a channel of at least 9.5 µm at every pin edge, no row inside a halo, ten channels at most 45% full
* the west strip, the centre and the east strip each at most 70% full after global placement, the placement target
  of 0.69 rounded up
* the north pins over the centre, the south pins under it clear of the pair and its channels with fills and
  evictions on opposite sides, the west pins above the west cluster, every pin on M4 to M7
* at most 560 nets across the west cluster's inner edge and 490 across the east one (`Tracks and crossings`_), and
  the count across the middle of the pair as a note
* signal layers M2 to M7, no signal on M8 or M9, both supplies on M8 and M9, at least eight V4 vias a net on every
  macro
* every scan flop an SDFH with its scan enable on ``scan_enable``, the same for every functional clock gate
* four shift groups of equal counts, contiguous in *x*, with each macro clocked from the group around its pin edge,
  and each macro's group printed

``scripts/check_chains.py`` (``make check-chains``) holds the 16 chains and the macro groups, and
``scripts/check_spares.py`` the spare cells (`Spare cells`_). CI runs all three on the database after global
placement. The pair items pass on ``fourth-pass`` and fail on the stacked column's database of
``fp-clusters``.

Still open
----------

* crossings of the clusters' inner edges, at about twice the plan's count (``fourth-pass``)
* a routed layout without violations, and the routed timing and skew of the adopted floorplan (``fourth-pass``)
* the functional-peak drop with the macro straps on the adopted floorplan, and the shift peak (``fourth-pass``)
* the last detailed-route violations above the tag pair (``fourth-pass``)
