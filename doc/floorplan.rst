Hondarribia-LSU floorplan
=========================

The block is built as one flat level in ASAP7, a 264.87 × 58.86 µm rectangle (4.5:1) with its long axis east to
west. Ten SRAM macros stand in one row along the south edge of the core, each with its pin edge facing a 10 µm
routing channel. Logic fills the block west of the row, the strip north of it and the block east of it. Signals
route on M1 to M7, and M8 and M9 carry only the supply mesh under the bump grid. This note gives the floorplan, the
pin plan and the power grid as built by the flow scripts in ``flow/``, and derives their sizes. Every figure that
rests on the macros' typical-only Liberty view is an estimate.


Outline
-------

The core is sized from the first synthesis at 52% utilization, counting cells and macros over the core. The macros
count by their LEF outlines, since their Liberty areas are smaller. ``flow/outline.py`` turns the synthesis report
into ``DIE_AREA`` and ``CORE_AREA``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Value
   * - cells at the first synthesis
     - 37,960 instances, 5,262.7 µm² (macros excluded), after the RTL timing changes
   * - macros
     - 8 × 8.36 × 33.6 + 2 × 6.08 × 16.8 = 2,451.5 µm²
   * - core at 52%
     - (5,262.7 + 2,451.5) / 0.52 = 14,835 µm²
   * - margin
     - 1.08 µm on every side (four rows, and ten steps of the 0.108 µm site and M1 grid)
   * - die
     - 264.87 × 58.86 µm, exactly 4.5:1
   * - core
     - 262.71 × 56.70 µm = 14,896 µm² (210 rows of 0.27 µm), 51.8% at synthesis

The die is held to 4.5:1 rather than the core, because the outline is what the neighbours see. The margin keeps
the pins outside the core, so no pin lands on a supply strap. The core's lower left corner sits on the row grid
(0.27 µm from the die origin, on which the M2 tracks are laid) and on the site grid.

Scan insertion raises the cell area by 7,399 × 0.073 µm² = 540 µm² (3.6 points), and placement buffering adds more.
After detailed placement the core is 56.8% used, taps and macros included (run place-outline). The first RTL gave
44,841 cells and a 272.16 × 60.48 µm die; the figures in the sections below that come from placements were read on
that first outline unless they say otherwise.


Macro row
---------

The row is ordered by the data flow. Even banks stand west of centre and odd banks east, so each bank cluster feeds
only its own eight byte lanes. Bank 0 and bank 1, which every aligned access reads, stand next to the tag column,
and a line-crossing access that reads banks 7 and 0 spans about 80 µm rather than the whole row. The two tag macros
are stacked in the centre column (2 × 16.8 µm is one bank's height), with the even sets below.

All macro pins are on the west edge in M4, 206 of them on a bank and 152 on a tag macro. A macro is only mirrored
about *y* (MY), never turned, so the M4 pins stay horizontal and reachable. West of the tag column the banks face
west (R0), east of it they face east (MY), and the tag column faces west. Bank 1 abuts the tag column on its
pinless side. Every pin edge faces a channel of its own, 10.044 µm wide (186 sites). Every macro stands on the
south edge of the core at *y* = 1.104 µm, the first multiple of the 0.048 µm M4 pitch above the core edge, so every
macro pin lies on an M4 track. Standing on the edge, the row leaves no short rows below the macros.

.. list-table::
   :header-rows: 1
   :widths: 30 22 12 36

   * - Macro
     - *x* (µm)
     - Orientation
     - Pin edge faces
   * - bank 6
     - 59.400 to 67.760
     - R0
     - channel at 49.356 to 59.400 (the west block beyond it)
   * - bank 4
     - 77.814 to 86.174
     - R0
     - channel at 67.760 to 77.814
   * - bank 2
     - 96.228 to 104.588
     - R0
     - channel at 86.174 to 96.228
   * - bank 0
     - 114.642 to 123.002
     - R0
     - channel at 104.588 to 114.642
   * - tag 0 (*y* 1.104 to 17.904), tag 1 (*y* 17.904 to 34.704)
     - 133.056 to 139.136
     - R0
     - channel at 123.002 to 133.056
   * - bank 1
     - 139.158 to 147.518
     - MY
     - channel at 147.518 to 157.572
   * - bank 3
     - 157.572 to 165.932
     - MY
     - channel at 165.932 to 175.986
   * - bank 5
     - 175.986 to 184.346
     - MY
     - channel at 184.346 to 194.400
   * - bank 7
     - 194.400 to 202.760
     - MY
     - channel at 202.760 to 212.804 (the east block beyond it)

The row runs from 49.36 to 212.80 µm: 8 × 8.36 + 6.08 + 9 × 10.044 = 163.4 µm, centred on the tag column at the
core's centre (136.08 µm). ``flow/macros.tcl`` finds the macros by master and hierarchy (a bank's number is the one
index in its instance name), places them with ``place_macro`` on the site grid and fixes them.

A channel per pin edge is a change from the specification's first plan, section Floorplan, which faced pin edges in
pairs across shared channels. A bank's 206 pins leave their M4 stubs inside the channel and must turn vertical there.
A 10 µm channel offers about 200 M5 and 150 M7 tracks besides M3, less the supply straps. One edge takes about a
third of that, a shared channel two thirds, before any buffer is placed there. The cost is area. The nine channels
take 9 × 10.044 × 34.7 = 3,140 µm², against about 2,040 µm² for the paired plan.

Keep-outs:

* a 1.08 µm halo around every macro (``MACRO_ROWS_HALO_X`` and ``_Y``), in which the tap step cuts the rows
* a soft placement blockage over each channel, from the core edge to the top of the row

Without the blockages global placement filled the channels with logic. With them it leaves the channels to routing,
and repair may still put buffers there, next to the macro inputs whose 50 ps hold needs them. Rows inside the
channels keep their end caps, which are tap cells, so no row is left beyond the tap distance.


Regions
-------

* The strip north of the row is 34.704 + 1.08 = 35.78 µm to 59.40 µm, 23.6 µm tall. Over the row's macros (143.4 µm)
  it holds the lane selects above each bank cluster, the tag compare, the store queue's lane data and search, the
  merge and the align. It was 64.6% full after global placement and 64.7% after detailed placement (the check's
  limit is 70%).
* West of the row, at full height (*x* 1.08 to 49.36 µm): the request register and pipeline control, the load
  queue, the register port, the reset synchronizers and the test clocking.
* East of the row (*x* 212.80 to 271.08 µm): the fill buffers and the eviction buffer.

The logic area left for global placement is 10,100 µm² after macros, halos and channels, so placement runs at a
target density of 0.75 (``PLACE_DENSITY_LB_ADDON`` 0.2 over the minimum of 0.67).


Pins
----

``flow/pins.tcl`` places every signal port by name, in bus order, evenly along its segment and on the layer's tracks.
A port that no pattern names stops the floorplan.

.. list-table::
   :header-rows: 1
   :widths: 10 42 8 10 18 12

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
     - *x* 3.08 to 96.08
     - 0.47
   * - north
     - ``resp_valid``, ``resp_tag``, ``resp_status0``, ``resp_status1``, ``resp_data``
     - 137
     - M5
     - *x* 100.08 to 172.08
     - 0.53
   * - south
     - ``fill_req_*``, ``fill_valid``, ``fill_credit``, ``fill_data`` (94), ``evict_valid``, ``evict_ready``,
       ``evict_last``, ``evict_addr``, ``evict_data`` (93)
     - 187
     - M5
     - *x* 219.08 to 269.08
     - 0.27
   * - west
     - ``reg_rdata``, ``reg_ack``, ``reg_wdata``, ``reg_addr``, ``reg_write``, ``reg_req`` (75), ``clk_reg``,
       ``rst_reg_n``, ``clk``, ``rst_n``, ``scan_mode``, ``scan_enable``, ``scan_in``, ``scan_out`` (34)
     - 113
     - M4
     - *y* 2.08 to 58.40
     - 0.50

That is 335 pins on the north edge, 187 on the south and 113 on the west, 635 in all. Requests and commits sit over
the west block and the west half of the strip, where the request register and the store queue take them, and results
over the centre. The fill and eviction pins sit under the east block, beside the fill and eviction buffers. The
tightest span still leaves 5.6 M5 tracks a pin. ``clk`` enters at *y* = 40.7 µm, level with the strip, where most
of its registers are. Pins are 0.024 × 0.5 µm and lie in the 1.08 µm margin, clear of the core's straps.


Power grid
----------

Straps
~~~~~~

``flow/pdn.tcl`` builds one grid for the core and one for the macros. M4 carries no supply, so the macros' pin
layer stays free for their pins.

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 14 16 34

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
     - spreads across the height, takes the bumps; block pins

VDD and VSS straps alternate on every layer. The straps take about 6% of the M5 tracks, 13% of M6 and 12% of M7,
and 62% of M8 and M9, which carry no signal. Strap widths are values that the deck's width rules accept (odd
multiples of the minimum width on M5 to M7, and 1.6 µm under the 2.0 µm maximum on M8 and M9, whose 1.0 µm spacing
rule then applies).

Connections are M1 to M2, M2 to M5 (stacked V2 to V4), M5 to M6, M6 to M7, M7 to M8 and M8 to M9. pdngen spaces
V6 cuts 34 nm apart where the deck wants 45 nm, and its default M8 to M9 arrays fail sign-off's stream check, so
those two connections get cut pitches of 0.078 µm and 0.114 µm. The macro grid drops the core's M5 straps onto every M4 rail
they cross: 44 to 88 V4 vias a net on a bank, 11 on a tag macro. One M5 strap that only grazes the first rail of
bank 4 gets no via there (pdngen warning PDN-0110, 44 times); the other straps over that bank feed it.

We checked the grid alone against the kit deck's rules for M5 to M9 and V4 to V9 on the first floorplan. It showed
only the V4 to V7 ``AUX.2`` markers of via arrays under wide straps, a class that stock blocks show too, and no
spacing, width or enclosure error.

Bump sites
~~~~~~~~~~

Bumps are at 50 µm pitch over the block, on a grid centred on the die, in two rows of six. They alternate between VDD
and VSS along both axes, so each rail has six bumps. ``flow/bumps.py`` reads the placed database and writes the
sites and the M9 straps that each feeds, with ``power.sources`` for sign-off as points 4 µm apart along each strap of
the site's net under a 16 µm pad. The pad size is an assumption that the chip's bump plan must confirm.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Rail
     - Bump sites (*x*, *y* in µm, die origin)
     - M9 straps fed (strap centres, *x* in µm)
   * - VDD
     - (11.08, 5.24), (111.08, 5.24), (211.08, 5.24), (61.08, 55.24), (161.08, 55.24), (261.08, 55.24)
     - 4.88, 10.08, 15.28; 103.68, 108.88, 114.08; 207.68, 212.88, 218.08; 56.88, 62.08, 67.28; 155.68, 160.88,
       166.08; 254.48, 259.68, 264.88
   * - VSS
     - (61.08, 5.24), (161.08, 5.24), (261.08, 5.24), (11.08, 55.24), (111.08, 55.24), (211.08, 55.24)
     - 54.28, 59.48, 64.68; 158.28, 163.48, 168.68; 257.08, 262.28, 267.48; 7.48, 12.68, 17.88; 106.28, 111.48,
       116.68; 205.08, 210.28, 215.48

Drop estimate
~~~~~~~~~~~~~

The grid is sized for the functional peak of the specification, section Power estimate: 80 mW, of which 47 mW is logic and
33 mW the SRAMs with their clock energy. At 0.7 V that is 114 mA a rail, and the limit is 2.4% (16.8 mV) a rail at
the peak, which is 3% at 1.25 times it. Resistances are the kit's as sign-off takes them: M1 1.27, M2 0.83, M5 0.46,
M6 0.38 and M7 to M9 0.40 Ω/sq, and 17.2 (V1 to V3), 11.8 (V4, V5), 8.2 (V6, V7) and 6.3 Ω (V8) a cut.

A strap fed at both ends from the layer above and loaded evenly drops *i* × *r* × *L*\ :sup:`2` / 8, where *i* is
the current it collects per micrometre, *r* its resistance per micrometre and *L* the pitch of the feeding straps.
Over dense logic (10 µA/µm², 1.5 times the average):

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Layer
     - Basis
     - mV
   * - M1 and M2 rails
     - 2.7 µA/µm, 27.9 Ω/µm in parallel, fed every 5.4 µm
     - 0.3
   * - V2 to V4 stack
     - 15 µA through one cut on each level, 46 Ω
     - 0.7
   * - M5
     - 54 µA/µm, 3.86 Ω/µm, fed every 5.4 µm
     - 0.8
   * - M6
     - 54 µA/µm, 1.32 Ω/µm, fed every 10.8 µm
     - 1.0
   * - M7
     - 108 µA/µm, 0.74 Ω/µm, fed every 5.2 µm
     - 0.3
   * - M8 and M9
     - 19 mA a bump into a 1.3 Ω/sq sheet (each rail's share of a layer), from a 16 µm pad over a 29 µm radius
     - 3.1
   * - total
     -
     - 6.2 (0.9%)

Over a data bank the current is about twice as dense (3.7 mW in 281 µm²) and arrives through the M5 straps alone,
so the worst point lies there. The flow's own solver (``analyze_power_grid`` on the placed grid, with the same
resistances, the powers spread as above and the bumps as sources) gives:

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Rail
     - Worst drop at 80 mW
     - Where
   * - VDD
     - 13.0 mV (1.86%)
     - bank 3, at (161.8, 18.0) µm
   * - VSS
     - 12.0 mV (1.71%)
     - the same region

At 1.25 times the load the worst rail reads 16.3 mV (2.3%, against 3%). Static drop is linear in current, so the limit
is reached at a peak of 103 mW. Setting one group of layers to zero resistance shows what each is worth at the worst
point: M8, M9 and V8 6.9 mV, M7 and V7 6.0 mV, M6 and V6 7.6 mV, M5 and V5 5.3 mV, and everything below M5 3.8 mV.
These overlap, since a perfect layer also spreads current sideways. If margin is needed, M6 over the macro row is
the cheapest layer to strengthen. The shift peak (about 20 mW, SRAMs idle) gives about a quarter of these figures.
Sign-off's IR runs on the workload's own activity replace all of them.

The platform gives M8 and M9 no resistance, which stops the flow's final drop report (PSM-0021).
``flow/layer_rc.tcl``, run before the final report, sets them from the extraction rules.


Shift groups as placed
----------------------

After global placement ``flow/shift_groups.tcl`` cuts the 7,150 scan flops into four equal counts by *x* and moves
each flop, through its functional clock gate, and each macro's two clock gates onto the group gate of its group.
The register-port flops behind the clock mux stay in group 0. A functional gate whose flops straddle a cut is cloned,
one copy a group. A copy stands among its own flops as near the original as their box allows, because the enable
setup of an ICG is about 67 ps at the slow corner and the enable logic sits by the original. Each group gate stands at
its group's centroid. The phase counter and the group gates are left out of the cut.

.. list-table::
   :header-rows: 1

   * - Group
     - *x* range (µm)
     - Flops
   * - 0
     - 1.1 to 35.6
     - 1,788
   * - 1
     - 35.6 to 113.1
     - 1,787
   * - 2
     - 113.1 to 227.4
     - 1,788
   * - 3
     - 227.4 to 271.1
     - 1,787

74 functional gates were cloned. The west block and the east block are dense with queue and buffer flops, so groups 0
and 3 are narrow and group 2 spans the whole centre of the row.


Checks
------

``scripts/check_floorplan.py`` (``make check-floorplan``) holds a placed database and the flow settings to the
floorplan and scan targets: the outline's aspect, the starting utilization (52% ± 2 from the synthesis report) and
the placed utilization (at most 65%), the macros' order, orientation, track alignment and channels, the halos and
channel blockages, every port's edge and layer, the routing layers, the supply straps on M8 and M9 and the vias onto
the macros' rails, the strip's density (at most 70%), scan flops and test enables, and the shift groups (equal counts,
contiguous in *x*, each macro on the group around it). Scan chains are stitched in a later stage and are not checked
yet. CI runs it on the database after global placement.
