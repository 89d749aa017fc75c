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
   * - cells at synthesis
     - 38,734 instances, 7,425 flops, 125 clock gates, 5,295.2 µm² (macros excluded)
   * - macros
     - 8 × 8.36 × 33.6 + 2 × 6.08 × 16.8 = 2,451.5 µm²
   * - core at 52%
     - (5,295.2 + 2,451.5) / 0.52 = 14,898 µm²
   * - margin
     - 1.08 µm on every side (four rows, and ten steps of the 0.108 µm site and M1 grid)
   * - die
     - 264.87 × 58.86 µm, exactly 4.5:1
   * - core
     - 262.71 × 56.70 µm = 14,896 µm² (210 rows of 0.27 µm, 4,865 sites), 52.0% at synthesis

The first synthesis of the RTL gave 44,841 cells and a 272.16 × 60.48 µm outline. The RTL then shrank, the start
fell to 49%, outside the check's band, and the outline was derived again from the synthesis. The table shows the
current RTL, which still fits this outline at 52.0%. The die is held to 4.5:1 rather than the core, because the
outline is what the neighbours see. The margin keeps
the pins outside the core, so no pin lands on a supply strap. The core's lower left corner sits on the row grid
(0.27 µm from the die origin, on which the M2 tracks are laid) and on the site grid.

Scan insertion raises the cell area by 7,423 × 0.073 µm² = 542 µm² (3.6 points), and placement buffering adds more.
After detailed placement the core is 56.7% used, taps and macros included. The figures below come from that
placement of the current RTL unless they say otherwise.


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
     - 55.728 to 64.088
     - R0
     - channel at 45.684 to 55.728 (the west block beyond it)
   * - bank 4
     - 74.142 to 82.502
     - R0
     - channel at 64.088 to 74.142
   * - bank 2
     - 92.556 to 100.916
     - R0
     - channel at 82.502 to 92.556
   * - bank 0
     - 110.970 to 119.330
     - R0
     - channel at 100.916 to 110.970
   * - tag 0 (*y* 1.104 to 17.904), tag 1 (*y* 17.904 to 34.704)
     - 129.384 to 135.464
     - R0
     - channel at 119.330 to 129.384
   * - bank 1
     - 135.486 to 143.846
     - MY
     - channel at 143.846 to 153.900
   * - bank 3
     - 153.900 to 162.260
     - MY
     - channel at 162.260 to 172.314
   * - bank 5
     - 172.314 to 180.674
     - MY
     - channel at 180.674 to 190.728
   * - bank 7
     - 190.728 to 199.088
     - MY
     - channel at 199.088 to 209.132 (the east block beyond it)

The row runs from 45.68 to 209.13 µm: 8 × 8.36 + 6.08 + 9 × 10.044 = 163.4 µm, with the tag column at the core's
centre (132.44 µm). ``flow/macros.tcl`` finds the macros by master and hierarchy (a bank's number is the one
index in its instance name), places them with ``place_macro`` on the site grid and fixes them.

A channel per pin edge is a change from the specification's first plan, section Floorplan, which faced pin edges in
pairs across shared channels. A bank's 206 pins leave their M4 stubs inside the channel and must turn vertical there.
A 10 µm channel offers about 200 M5 and 150 M7 tracks besides M3, less the supply straps. One edge takes about a
third of that, a shared channel two thirds, before any buffer is placed there. The cost is area. The nine channels
take 9 × 10.044 × 34.7 = 3,140 µm², against about 2,040 µm² for the paired plan. We win part of it back by
letting cells into the channels at a low density (below).

Keep-outs:

* a 1.08 µm halo around every macro (``MACRO_ROWS_HALO_X`` and ``_Y``), in which the tap step cuts the rows
* a partial placement blockage over each channel, from the core edge to the top of the row, that holds global
  placement to 40% density there

Without a blockage global placement filled the channels with logic. A soft blockage kept them empty, but then the
cells that serve the macro pins stood outside the channels, the logic elsewhere ran at 0.67 density, and global
routing overflowed half as much again. At 40% the channels hold those cells beside the pins and leave most of the
tracks to routing, and repair can still put hold buffers there. The detailed placer takes a partial blockage as a full
one and fails on the cells inside, so ``flow/release_channels.tcl`` removes the blockages once global placement is
done. After detailed placement the fullest channel is 25% occupied. Rows inside the channels keep their end caps,
which are tap cells, so no row is left beyond the tap distance.


Regions
-------

* The strip north of the row is 34.704 + 1.08 = 35.78 µm to 57.78 µm, 22.0 µm tall. Over the row's macros (143.4 µm)
  it holds the lane selects above each bank cluster, the tag compare, the store queue's lane data and search, the
  merge and the align. It was 63.6% full after global placement and 63.8% after detailed placement (the check's
  limit is 70%).
* West of the row, at full height (*x* 1.08 to 45.68 µm): the request register and pipeline control, the load
  queue, the register port, the reset synchronizers and the test clocking.
* East of the row (*x* 209.13 to 263.79 µm): the fill buffers and the eviction buffer.

Global placement runs at a target density of 0.70, a fifth of the way from its minimum of 0.61 to full
(``PLACE_DENSITY_LB_ADDON``).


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
     - *x* 3.08 to 92.44
     - 0.45
   * - north
     - ``resp_valid``, ``resp_tag``, ``resp_status0``, ``resp_status1``, ``resp_data``
     - 137
     - M5
     - *x* 96.44 to 168.44
     - 0.53
   * - south
     - ``fill_req_*``, ``fill_valid``, ``fill_credit``, ``fill_data`` (94), ``evict_valid``, ``evict_ready``,
       ``evict_last``, ``evict_addr``, ``evict_data`` (93)
     - 187
     - M5
     - *x* 211.79 to 261.79
     - 0.27
   * - west
     - ``reg_rdata``, ``reg_ack``, ``reg_wdata``, ``reg_addr``, ``reg_write``, ``reg_req`` (75), ``clk_reg``,
       ``rst_reg_n``, ``clk``, ``rst_n``, ``scan_mode``, ``scan_enable``, ``scan_in``, ``scan_out`` (34)
     - 113
     - M4
     - *y* 2.08 to 56.78
     - 0.48

That is 335 pins on the north edge, 187 on the south and 113 on the west, 635 in all. Requests and commits sit over
the west block and the west half of the strip, where the request register and the store queue take them, and results
over the centre. The fill and eviction pins sit under the east block, beside the fill and eviction buffers. The
tightest span still leaves 5.6 M5 tracks a pin. ``clk`` enters at *y* = 39.6 µm, level with the strip, where most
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

Connections are M1 to M2, M2 to M5 (stacked V2 to V4), M5 to M6, M6 to M7, M7 to M8 and M8 to M9. pdngen spaces V6
cuts 34 nm apart where the deck wants 45 nm, and its default M8 to M9 arrays fail sign-off's stream check, so those
two connections get cut pitches of 0.078 µm and 0.114 µm. The macro grid drops the core's M5 straps onto every M4 rail
they cross: 44 to 88 V4 vias a net on a bank, 11 on a tag macro. One M5 strap that only grazes the first rail of bank
4 gets no via there (pdngen warning PDN-0110, 44 times); the other straps over that bank feed it.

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
     - (7.44, 4.43), (107.44, 4.43), (207.44, 4.43), (57.44, 54.43), (157.44, 54.43), (257.44, 54.43)
     - 4.88, 10.08, 15.28; 103.68, 108.88, 114.08; 202.48, 207.68, 212.88; 51.68, 56.88, 62.08; 150.48, 155.68,
       160.88; 254.48, 259.68
   * - VSS
     - (57.44, 4.43), (157.44, 4.43), (257.44, 4.43), (7.44, 54.43), (107.44, 54.43), (207.44, 54.43)
     - 54.28, 59.48, 64.68; 153.08, 158.28, 163.48; 251.88, 257.08, 262.28; 2.28, 7.48, 12.68; 101.08, 106.28,
       111.48; 199.88, 205.08, 210.28

The grid's phase is our assumption until the chip's bump plan fixes it. We tried the other phase, with a site over
the centre column (five columns, ten sites): VSS then read 16.9 mV against 14.7 mV, so the plan keeps six columns.
``make power-sources`` writes the sites and sources for the placed database to ``build/flow/power_sources.toml``.

Drop estimate
~~~~~~~~~~~~~

The grid is sized for the functional peak of the specification, section Power estimate: 80 mW, of which 47 mW is logic
and 33 mW the SRAMs with their clock energy. At 0.7 V that is 114 mA a rail, and the limit is 2.4% (16.8 mV) a rail at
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

Over the macros the current is about twice as dense (3.7 mW in a bank's 281 µm², 1.8 mW in a tag macro's 102 µm²) and
arrives through the M5 straps alone, so the worst point lies there. The flow's own solver (``analyze_power_grid`` on
the placed grid, with the same resistances, the powers spread as above and the bumps as sources) gives:

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Rail
     - Worst drop at 80 mW
     - Where
   * - VDD
     - 14.8 mV (2.11%)
     - tag macro 0, at (132.4, 9.6) µm
   * - VSS
     - 14.7 mV (2.10%)
     - the same macro

The centre column lies midway between two bump columns, which is why the tag macros are the worst point. At 1.25
times the load the worst rail reads 18.5 mV (2.64%, against 3%). Static drop is linear in current, so the limit is
reached at a peak of 91 mW. On the first outline, with the same grid, we set one group of layers at a time to zero
resistance to see what each is worth at the worst point (then 13.0 mV): M8, M9 and V8 6.9 mV, M7 and V7 6.0 mV, M6
and V6 7.6 mV, M5 and V5 5.3 mV, and everything below M5 3.8 mV. These overlap, since a perfect layer also spreads
current sideways. Narrowing M6 to 0.16 µm and doubling M7, tried to free horizontal tracks, raised the drop by 0.8
mV and freed 4% of M6, so the grid keeps wide M6 straps. If margin is needed, M6 over the macro row is the layer to
widen. The shift peak (about 20 mW, SRAMs idle) gives about a quarter of these figures. Sign-off's IR runs on the
workload's own activity replace all of them.

The platform gives M8 and M9 no resistance, which stops the flow's final drop report (PSM-0021).
``flow/layer_rc.tcl``, run before the final report, sets them from the extraction rules.


Shift groups as placed
----------------------

After global placement ``flow/shift_groups.tcl`` cuts the 7,423 scan flops into four equal counts by *x* and moves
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
     - 1.1 to 43.3
     - 1,856
   * - 1
     - 43.3 to 109.9
     - 1,856
   * - 2
     - 109.9 to 216.2
     - 1,856
   * - 3
     - 216.2 to 263.8
     - 1,855

79 functional gates were cloned. The west block and the east block are dense with queue and buffer flops, so groups 0
and 3 are narrow and group 2 spans the whole centre of the row.


Routability
-----------

Global routing belongs to a later stage, but we routed the placed block globally in a scratch session to judge the
floorplan (FastRoute with the platform's layer adjustments, five congestion iterations):

.. list-table::
   :header-rows: 1

   * - Layer
     - Usage
     - Overflow
   * - M2 (horizontal)
     - 52.8%
     - 6,009
   * - M3 (vertical)
     - 45.3%
     - 37
   * - M4 (horizontal)
     - 50.7%
     - 6,540
   * - M5 (vertical)
     - 21.2%
     - 12
   * - M6 (horizontal)
     - 55.7%
     - 2,281
   * - M7 (vertical)
     - 3.6%
     - 16

The block is short of horizontal tracks, not vertical ones. Over the macro row M1 to M4 are blocked, so everything
that crosses the row from east to west shares M6 over the macros with M2, M4 and M6 in the 22 µm strip, and the hot
spots lie over the centre and east of the row. The fill and eviction buffers in the east block exchange 512 bits
each way with the banks along the whole row. The routing stage must therefore expect congestion. In order of cost,
the remedies are: cells kept off the worst columns by placement padding, fewer M6 straps where the drop allows, the
specification's paired channels (1,100 µm² more for logic), and a lower starting utilization, which the
requirements fix at 52%.


Checks
------

``scripts/check_floorplan.py`` (``make check-floorplan``) holds a placed database and the flow settings to the
floorplan and scan targets: the outline's aspect, the starting utilization (52% ± 2 from the synthesis report) and the
placed utilization (at most 65%), the macros' order, orientation, track alignment and channels, the halos and the
channels' cell density (at most 45%), every port's edge and layer, the routing layers, the supply straps on M8 and M9
and the vias onto the macros' rails, the strip's density (at most 70%), scan flops and test enables, and the shift
groups (equal counts, contiguous in *x*, each macro on the group around it). Scan chains are stitched in a later stage
and are not checked yet. CI runs it on the database after global placement.
