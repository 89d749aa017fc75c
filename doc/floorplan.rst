Hondarribia-LSU floorplan
=========================

The block is built as one flat level in ASAP7, a 279.45 × 62.10 µm rectangle (4.5:1) with its long axis east to
west. Ten SRAM macros stand in one row along the south edge of the core, and every pin edge faces a routing channel
of its own. Logic fills the block west of the row, the strip north of it and the block east of it. Signals route on
M1 to M7, and M8 and M9 carry only the supply mesh under the bump grid. The flow scripts in ``flow/`` build all of
it and find every object by query.

Figures are those of the first full pass at ``SQ_ENTRIES`` = 16 (synthesis, placement and clock tree of the current
RTL, on estimated parasitics) unless a run record is named. Every figure that rests on the macros' typical-only
Liberty view is an estimate. The routed layout of the third full pass and its sign-off run are recorded in the
Hondarribia-LSU run record, Third full pass, and what is still open is listed under `Still open`_.


Outline
-------

The core is sized at 52% utilization, counting cells and macros over the core. The macros count by their LEF
outlines, since their Liberty areas are smaller. ``flow/outline.py`` turns a synthesis report into ``DIE_AREA`` and
``CORE_AREA``. The outline in use comes from the first synthesis at 16 entries (44,228 cells with the macros),
which it started at 51.8% (Hondarribia-LSU run record, Sixteen store-queue entries, eviction chains and layer
adjustments).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - synthesis of the current RTL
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

The current synthesis (43,954 cells with the macros) is 274 cells smaller than the one that set the outline, and
derived from it alone the core would be one row lower. Its start of 51.6% lies inside the floorplan check's band of
52% ± 2, so we keep the outline. The die is held to 4.5:1 rather than the core, because the die is what the
neighbours see. The margin keeps the pins outside the core, so no pin lands on a supply strap, and the core's lower
left corner sits on the row and site grids.

Scan insertion adds 8,484 × 0.0729 µm² = 618 µm² (3.7 points). After detailed placement 43,874 cells (8,486 flops,
206 clock gates) take 6,816 µm², and the core is 56.3% used, taps and macros included. The clock tree and its repair
bring it to 51,341 cells, 7,848 µm² and 62.5%.


Macro row
---------

The row is ordered by the data flow. Even banks stand west of the tag column and odd banks east, so each bank
cluster feeds only its own eight byte lanes. Bank 0 and bank 1, which every aligned access reads, stand next to the
tag column, and a line-crossing access that reads banks 7 and 0 spans 80 µm between bank centres rather than the
whole row. The two tag macros are stacked in the centre column (2 × 16.8 µm is one bank's height), with the even
sets below.

All signal pins of a macro are on its west edge in M4, 210 on a bank and 152 on a tag macro. A macro is only
mirrored about *y* (MY), never turned, so the M4 pins stay horizontal. West of the tag column the banks face west
(R0), east of it they face east (MY), and the tag column faces west. Bank 1 abuts the tag column on its pinless
side. The banks and the lower tag macro stand at *y* = 1.104 µm, the first multiple of the 0.048 µm M4 pitch above
the core edge, so every pin lies on an M4 track and no short rows are left below the row. The *x* positions are on
the 0.054 µm site grid, which makes the channels between macros 10.054 µm wide and the two end channels 10.044 µm.

.. list-table::
   :header-rows: 1
   :widths: 34 22 12 32

   * - Macro
     - *x* (µm)
     - Orientation
     - Channel faced (*x*, µm)
   * - bank 6
     - 63.018 to 71.378
     - R0
     - 52.974 to 63.018 (west block beyond)
   * - bank 4
     - 81.432 to 89.792
     - R0
     - 71.378 to 81.432
   * - bank 2
     - 99.846 to 108.206
     - R0
     - 89.792 to 99.846
   * - bank 0
     - 118.260 to 126.620
     - R0
     - 108.206 to 118.260
   * - tag 0 (*y* 1.104 to 17.904), tag 1 (*y* 17.904 to 34.704)
     - 136.674 to 142.754
     - R0
     - 126.620 to 136.674
   * - bank 1
     - 142.776 to 151.136
     - MY
     - 151.136 to 161.190
   * - bank 3
     - 161.190 to 169.550
     - MY
     - 169.550 to 179.604
   * - bank 5
     - 179.604 to 187.964
     - MY
     - 187.964 to 198.018
   * - bank 7
     - 198.018 to 206.378
     - MY
     - 206.378 to 216.422 (east block beyond)

With its end channels the row runs from 52.97 to 216.42 µm: 8 × 8.36 + 6.08 + 7 × 10.054 + 2 × 10.044 = 163.4 µm,
with the tag column's centre at 139.71 µm on the core's centre. ``flow/macros.tcl`` finds the macros by master and
hierarchy (a bank's number is the one index in its instance name), places them with ``place_macro`` and fixes them.

A channel per pin edge replaces the first plan (Hondarribia-LSU specification, section Macro row), which faced pin
edges in pairs across shared channels. A bank's 210 pins leave their M4 stubs inside the channel and must turn
vertical there. A 10 µm channel offers about 200 M5 and 150 M7 tracks besides M3, less the supply straps. One pin
edge takes about a third of that, and two would take two thirds before any buffer is placed. The cost is area. The
nine channels take 90.5 × 33.6 = 3,042 µm², against about 2,040 µm² for the paired plan, and we win part of it back
by letting cells into the channels at a low density.

Keep-outs:

* a 1.08 µm halo around every macro (``MACRO_ROWS_HALO_X`` and ``_Y``), in which the tap step cuts the rows
* a partial placement blockage over each channel, from the core edge to the top of the row, that holds global
  placement to 40% density there

Without any blockage global placement filled the channels with logic. A soft blockage kept them empty, but the
cells that serve the macro pins then stood outside, and global routing overflowed half as much again. The detailed
placer takes a partial blockage as a full one and fails on the cells inside, so ``flow/release_channels.tcl``
removes the blockages once global placement is done (Hondarribia-LSU run record, Channel blockages and routability).
On the 12-entry placement of that record the fullest channel held 25% cells after detailed placement. Rows inside
the channels keep their end caps, which are tap cells, so no row is left beyond the tap distance.


Regions
-------

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Region
     - Extent (µm)
     - Planned contents
   * - west block
     - *x* 1.08 to 52.97, full height
     - request register and pipeline control, load queue, register port, reset synchronizers, test clocking
   * - strip
     - *x* 63.02 to 206.38, *y* 35.78 to 61.02 (25.24 tall, 3,618 µm²)
     - lane selects above each bank cluster, tag compare, store queue's lane data and search, merge and align
   * - east block
     - *x* 216.42 to 278.37, full height
     - fill buffers and eviction buffer in the first plan; with the bus pins under the centre, the store queue

The strip starts one halo above the row (34.704 + 1.08 µm). The regions are not fences, and at 16 entries the
placer did not follow the plan for the store queue. Its 2,048 data flops went to the east block (median *x* =
222 µm), and its forwarding search crosses back to the merge over the tag column, 128 nets across *x* = 190 µm
(Hondarribia-LSU run record, Sixteen store-queue entries, eviction chains and layer adjustments). The eviction
buffer's two word chains follow the bank row as intended. With the bus pins under the centre (run pins-centre), the
fill buffers' lines and the eviction port register sit above the tag column (median *x* 126 and 153 µm), and the
store queue keeps the east block (median *x* = 218 µm).

The strip was 63.6% full after global placement and 63.8% after detailed placement on the 12-entry RTL, against the
check's 70%, and 63.8% after global placement at 16 entries with the bus pins under the centre (run pins-centre). Global placement runs at a target density of 0.69,
from the placer's lower bound of 0.60 and ``PLACE_DENSITY_LB_ADDON`` = 0.20.


Pins
----

``flow/pins.tcl`` places every signal port by name, in bus order, evenly along its segment and on the layer's tracks.
A port that no pattern names stops the floorplan.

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
     - ``commit_*`` (5), ``req_valid``, ``req_ready``, ``req_store``, ``req_tag``, ``req_size``, ``req_signed``,
       ``req_addr``, ``req_next_frame``, ``req_data`` (193)
     - 198
     - M5
     - *x* 3.08 to 99.73
     - 0.49
   * - north
     - ``resp_valid``, ``resp_tag``, ``resp_status0``, ``resp_status1``, ``resp_data``
     - 137
     - M5
     - *x* 103.73 to 175.73
     - 0.53
   * - south
     - ``fill_req_*``, ``fill_valid``, ``fill_credit``, ``fill_data`` (94), ``evict_valid``, ``evict_ready``,
       ``evict_last``, ``evict_addr``, ``evict_data`` (93)
     - 187
     - M5
     - *x* 99.73 to 179.73
     - 0.43
   * - west
     - ``reg_rdata``, ``reg_ack``, ``reg_wdata``, ``reg_addr``, ``reg_write``, ``reg_req`` (75), ``clk_reg``,
       ``rst_reg_n``, ``clk``, ``rst_n``, ``scan_mode``, ``scan_enable``, ``scan_in``, ``scan_out`` (34)
     - 113
     - M4
     - *y* 2.08 to 60.02
     - 0.51

That is 335 pins on the north edge, 187 on the south and 113 on the west, 635 in all. Requests and commits sit over
the west block and the west end of the strip, results over the centre. The fill and eviction pins sit under the
centre of the macro row, where the even and odd eviction chains meet and the fill buffers sit, and run north over the
macros on M5 (the macros block M1 to M4 only). The tightest span, the requests', still leaves 10 M5 tracks a pin.
``clk`` enters at
*y* = 41.8 µm, level with the strip. Pins are 0.024 × 0.5 µm and lie in the 1.08 µm margin, clear of the core's
straps.

The first full pass had the fill and eviction pins under the east block, from *x* = 226 to 276 µm. The bus data then
crossed the macro row at the height of banks 5 and 7, where M6 is the only east-west layer over the macros, and
global routing left 1,894 gcells over capacity there (Hondarribia-LSU run record, First full pass). A five-pass
global route of the same netlist placed with the pins under the centre left 333 (run pins-centre).


Power grid
----------

Straps
~~~~~~

``flow/pdn.tcl`` builds one grid for the core and one for the macros. M4 carries no supply, so the macros' pin layer
stays free for their pins.

.. list-table::
   :header-rows: 1
   :widths: 10 12 12 12 16 38

   * - Layer
     - Direction
     - Width (µm)
     - Spacing (µm)
     - Pitch of a rail (µm)
     - Role
   * - M1, M2
     - horizontal
     - 0.018
     - rows
     - 0.54
     - cell rails, followpins
   * - M5
     - vertical
     - 0.12
     - 0.072
     - 5.4
     - cell access, and the macros' M4 rails below
   * - M6
     - horizontal
     - 0.288
     - 0.096
     - 5.4
     - collects M5
   * - M7
     - vertical
     - 0.544
     - 0.32
     - 10.8
     - collects M6
   * - M8
     - horizontal
     - 1.6
     - 1.0
     - 5.2
     - spreads along *x* between bump columns
   * - M9
     - vertical
     - 1.6
     - 1.0
     - 5.2
     - takes the bumps, block pins

VDD and VSS straps alternate on every layer. The metal of both rails covers 4% of M5, 11% of M6, 10% of M7 and 62% of
M8 and M9, which carry no signal. The widths are values that the deck's width rules accept (odd multiples of the
minimum width on M5 to M7, and 1.6 µm under the 2.0 µm maximum on M8 and M9, whose 1.0 µm spacing rule then applies).

Connections are M1 to M2, M2 to M5 (stacked V2 to V4), M5 to M6, M6 to M7, M7 to M8 and M8 to M9. pdngen spaces V6
cuts 34 nm apart where the deck wants 45 nm, and its default M8 to M9 arrays fail sign-off's stream check, so those
two connections get cut pitches of 0.078 µm and 0.114 µm. The macro grid drops the core's M5 straps onto every M4
rail of a macro that they cross. We checked the grid alone against the kit deck's rules for M5 to M9 and V4 to V9 on
the first floorplan. It showed only the V4 to V7 ``AUX.2`` markers of via arrays under wide straps, a class that
stock blocks show too.

The platform gives M8 and M9 no resistance, which stops the flow's final drop report (PSM-0021).
``flow/layer_rc.tcl``, run before the final report, sets them from the extraction rules.

Bump sites
~~~~~~~~~~

Bumps are at 50 µm pitch over the block, on a grid centred on the die, in two rows of six at *y* = 6.05 and 56.05 µm.
They alternate between VDD and VSS along both axes, so each rail has six. ``flow/bumps.py`` reads the floorplan
database and finds the M9 straps of the site's net under a 16 µm pad. ``make power-sources`` writes them to
``signoff/bumps.toml`` as ``power.sources`` for sign-off, 76 points a rail, 4 µm apart along each strap. The pad size
is an assumption that the chip's bump plan must confirm.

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

The tag column lies midway between the bump columns at 114.72 and 164.72 µm, as it did on the 12-entry outline. The
grid's other phase puts five columns on the die, one of them over the tag column. On the 12-entry outline it read
16.9 mV on VSS against 14.7 mV (Hondarribia-LSU run record, Static drop of the placed grid), so we keep six columns
until the chip's bump plan fixes the phase. The static drop is derived layer by layer in Hondarribia-LSU
specification, section Drop by layer.


Clock tree
----------

``clk`` enters at the west edge. The run from the pin to the four group gates is one ungated net, which the tree
builder balances. Each group gate stands at its group's centroid, and the functional gates and the macros' clock
gates hang under the gate of their group. Before the floorplan, ``flow/prepare_netlist.tcl`` removes every clock gate
whose enable synthesis tied high and moves its registers to its clock (34 gates and 536 registers). OpenSTA passes no
edge through such a gate, so the tree builder had balanced those registers blind and put 266 delay buffers ahead
of them (Hondarribia-LSU run record, Clock tree: gates with an enable held at 1). Each macro clock gate drives its
macro pin through a BUFx4 (``flow/cts_setup.tcl``), since the builder leaves a net with one sink unbuffered and the
gate alone took 178 ps at SS. The tree is built against M5 wire estimates.

The builder balances each gated net on its own, and its delay chains, sized once from one timing snapshot, left the
subtrees up to 99 ps apart (Hondarribia-LSU run record, Clock tree: skew of the gated subtrees). After the tree,
``flow/cts_balance.tcl`` removes those chains and matches the subtrees top down at both corners on the skew
script's own timing, with BUFx2 chains ahead of the early clock cells, and legalizes and times the tree again after
each pass. The tree is then repaired for slew and capacitance, and for setup and hold at both corners, after the SDC
is read again on the built tree.

.. list-table::
   :header-rows: 1
   :widths: 36 40 24

   * - After the tree and repair (run ``rcskew-probe``)
     - Measured
     - Target
   * - cells, cell area, utilization
     - 53,690, 8,087 µm², 64.0%
     -
   * - setup at SS, flow SDC with 5% OCV
     - WNS 0
     - at least 0
   * - hold
     - worst -1.1 ps
     - at least 0, missed
   * - hold buffers
     - 5,747, 419.2 µm² (5.18% of cell area)
     - under 8%
   * - SLVT share
     - 7.4% of cells
     - at most 35%
   * - skew over every ``clk`` sink, SS
     - 55.5 ps (insertion 495 to 551 ps)
     - within 80 ps
   * - skew over every ``clk`` sink, FF
     - 30.9 ps (insertion 302 to 333 ps)
     - within 80 ps

These figures rest on estimated parasitics. The routed tree of the third full pass, built without the balancing
step, read 125.5 ps at SS and 139.2 ps at FF on its extracted parasitics, against 105.0 and 117.2 ps estimated. The balanced tree, routed for three passes only and extracted, read
86.5 ps at SS and 56.0 ps at FF (Hondarribia-LSU run record, Wire estimates raised to the routed figure), so the
target is still missed at SS. The skew is measured by ``scripts/clock_skew.tcl``
over 8,484 sinks, the 20 macro clock pins included. It leaves out the 22 register clock pins that ``clk`` does not
reach with ``scan_mode`` at 0.


Shift groups and scan chains
----------------------------

After global placement ``flow/shift_groups.tcl`` cuts the 8,484 scan flops into four equal counts by *x*. It moves
each flop (through its functional clock gate) and each macro's two clock gates onto the group gate of its group. The
register-port flops behind the clock mux stay in group 0. A functional gate whose flops straddle a cut is cloned, one
copy a group, and 101 gates were cloned in this build. A copy stands among its own flops as near the original as
their box allows, because the enable setup of an ICG is about 67 ps at the slow corner and the enable logic sits by
the original. ``flow/scan_chains.tcl`` then stitches four chains a group by placement order. The phase counter's two
flops and the group gates are in no group and no chain.

.. list-table::
   :header-rows: 1
   :widths: 10 20 12 28 30

   * - Group
     - *x* range (µm)
     - Flops
     - Chains (flops)
     - Macros
   * - 0
     - 1.1 to 47.9
     - 2,121
     - 0 to 3 (530, 530, 530, 531)
     -
   * - 1
     - 47.9 to 113.3
     - 2,121
     - 4 to 7 (530, 530, 530, 531)
     - banks 6, 4, 2
   * - 2
     - 113.3 to 221.9
     - 2,121
     - 8 to 11 (530, 530, 530, 531)
     - bank 0, tag macros, banks 1, 3, 5, 7
   * - 3
     - 221.9 to 278.4
     - 2,121
     - 12 to 15 (530, 530, 530, 531)
     -

The west and east blocks are dense with queue and buffer flops, so groups 0 and 3 are narrow and group 2 spans most
of the row. After detailed placement the one failing setup endpoint was ``scan_enable`` to the enable of group 3's
gate (-5.7 ps), and the repair after the tree closed it.


Routability
-----------

The block is short of horizontal tracks. Over the macro row M1 to M4 are blocked, so everything that crosses the row
from east to west shares M6 over the macros with M2, M4 and M6 in the strip above. Two changes came from five-pass
global routes in scratch runs (Hondarribia-LSU run record, Sixteen store-queue entries, eviction chains and layer
adjustments):

* The eviction buffer used to shift its eight words down one place a beat. Words 0 to 7 alternate between the west
  and east halves of the row, so each 64-bit link crossed the centre. ``lsu_evict`` now keeps the even and the odd
  words in two chains that follow the bank row and shift toward the centre on alternate beats.
* ``flow/fastroute.tcl`` keeps the platform's 0.25 adjustment on M2 for pin access, 0.20 on M3 and 0.10 on M4 to M7.

.. list-table::
   :header-rows: 1

   * - Placement
     - Adjustment
     - Overflow after five passes
     - M2 / M4 / M6
   * - 12 entries, shifting eviction buffer
     - 0.25
     - 14,950
     - 5,715 / 6,890 / 2,277
   * - 16 entries, eviction chains
     - 0.25
     - 7,597
     - 1,511 / 4,947 / 1,120
   * - 16 entries, eviction chains
     - 0.25 M2, 0.20 M3, 0.10 M4 to M7
     - 1,641
     - 221 / 996 / 424

In the build, global routing stops after ten congestion passes and leaves what overflow remains to the detailed
router (``GLOBAL_ROUTE_ARGS`` in ``flow/config.mk``). FastRoute had not cleared the last overflow after 30 passes and
then started 30 more with the clock rules relaxed. Not tried yet, in order of cost: moving the store queue's data
back over the tag column, placement padding on the worst columns, fewer M6 straps where the drop allows, and the
paired channels of the first plan (about 1,000 µm² more for logic).


Checks
------

``scripts/check_floorplan.py`` (``make check-floorplan``) holds a placed database and the flow settings to the
floorplan and scan targets:

* the outline's aspect, the starting utilization (52% ± 2 from the synthesis report) and the placed utilization (at
  most 65%)
* ten macros, fixed, in R0 or MY, on M4 tracks, banks on the south edge, even banks west of the stacked tag column
  and odd banks east
* a channel of at least 9.5 µm at every pin edge, no row inside a halo, nine channels at most 45% full
* every port on its edge and on M4 to M7, the fill and eviction pins east of the row
* signal layers M2 to M7, no signal on M8 or M9, both supplies on M8 and M9, at least eight V4 vias a net on every
  macro
* the strip at most 70% full
* every scan flop an SDFH with its scan enable on ``scan_enable``, the same for every functional clock gate
* four shift groups of equal counts, contiguous in *x*, with each macro clocked from the group around it

``scripts/check_chains.py`` (``make check-chains``) holds the 16 chains. CI runs both on the database after global
placement.


Still open
-----------

* a routed layout without violations: the third full pass left 1,745 router violations, 50 DRC markers and 163
  LVS shorts in the strip above bank 3 and the tag column
* a grid that holds the functional peak: the third full pass read 3.26% on VDD at tag macro 0 on 52.93 mW, against
  2.4% (the shift peak read 0.411%)
* the floorplan check's strip and channel densities for the 16-entry placement
