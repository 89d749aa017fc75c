Placement regions for the eviction words and the merge
======================================================

The second full pass left its global-route overflow and most of its detailed-route violations at the height of
the macro row over bank 3 and the tag column (Hondarribia-LSU run record, Second full pass). We tried to clear the
spot at placement by holding the units that cross it in the strip, and judged each try by the five-pass global
route probe on its detailed placement. None of the tries helped, and the main line keeps its placement.

Baseline
--------

The run ``baseline`` is the main line's own detailed placement, with the same inputs and figures as
``pins-centre`` (43,749 cells). Our probe loads it with the flow's layer adjustments and routing layers, runs
``global_route -congestion_iterations 5 -allow_congestion`` on six threads without ``pin_access``, and counts the
nets with pins under the top of the row (*y* < 35.78 µm, halo included) on both sides of *x* = 165 µm. It read
the same overflow as the earlier probe::

    M2              362672        161056           44.41%             2 /  0 / 45
    M4              446128        191164           42.85%             2 /  0 / 81
    M6              368978        170125           46.11%             3 /  0 / 205
    Total          2516911        816174           32.43%             7 /  2 / 333

Nearly all of it is horizontal, and 279 of the 333 lie at row height, 171 at *x* = 160 to 170 µm and 79 at 130 to
140 µm. The nets named at *x* = 160 to 170 µm are the odd words' scan links and clock gate, bank 1's read data and
the odd chain's head. The crossing count is 338, led by these sources and loads:

.. list-table::
   :header-rows: 1

   * - Nets
     - Driver
     - Loads
   * - 64
     - bank 1 read data
     - odd eviction words and merge
   * - 49
     - fill data pins
     - fill buffers
   * - 55
     - odd eviction words
     - eviction port register
   * - 40
     - store queue drain data
     - banks 1, 3, 5 and 7
   * - 28
     - eviction port register
     - eviction pins

The odd words stood in the east block under the row top (median *x* = 220 µm, all of them below 35.78 µm), the
port register in the channel east of bank 1 (*x* = 154 µm, *y* = 7 µm), the fill buffers around *x* = 153 µm with
64% of them under the row top, and the merge at *x* = 190 µm with 29% under it.

Regions in gpl
--------------

A placement step written for these runs, run before global placement and kept out of the main line's flow
afterwards, finds a group's registers by hierarchy and adds every cell of logic whose loads all lie
among them, so the muxes go with their registers. It puts the group in a ``dbRegion`` with a ``dbGroup``, which gpl
treats as a fence in both directions. The first try, with the channel blockages in place, stopped::

    [INFO GPL-0015] Region area:                  1162.872 um^2
    [INFO GPL-0017] Fixed instances area:         1839.267 um^2
    [INFO GPL-0019] Utilization:                  -116.808 %
    [WARNING GPL-0302] Target density 0.6820 is too low for the available free area.
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, ...

gpl counts every placement blockage against the free area of every region, wherever the blockage lies. The nine
channel blockages came to 1,839 µm² of blocked sites, more than any region that fits in the strip. We worked
around it in two ways:

* ``merge-region`` places the region in a pass of its own without the blockages and holds the group fixed
  through the flow's global placement. With larger groups this failed twice. Holding every cell of the groups,
  the flow's placement diverged after its first timing-driven step, which raised the target density to 0.82
  (``strip-buffers``). Holding their registers alone, it stalled at an overflow of 0.103 with the penalty at 3e20
  (``strip-registers``). Both were stopped before detailed placement.
* ``strip-fences`` and ``odd-fence`` replace the channel blockages, for global placement only, with fixed
  ``DECAPx2`` cells over 60% of each channel row (16,120 cells), which gpl counts for the top level alone. The
  flow's own placement then honours the fences. Spacers and fences are removed as soon as it ends.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Fenced
     - Probe overflow (M2 / M4 / M6)
     - Crossing nets
     - WNS / TNS at detailed placement (ps)
     - Cells, utilization
     - Strip density after global placement
   * - ``baseline``
     - none
     - 333 (45 / 81 / 205)
     - 338
     - 0.0 / 0.0
     - 43,749, 56.3%
     - 63.8%
   * - ``merge-region``
     - merge and odd words, *x* 126.6 to 206.4 µm, *y* 35.9 to 51.6 µm, held fixed
     - 14,606 (5,099 / 7,233 / 1,803)
     - 367
     - 0.0 / 0.0
     - 44,690, 56.9%
     - 56.1%
   * - ``strip-fences``
     - eviction words, port register and fill buffers over the whole row (*y* 35.9 to 43.5 µm), merge above
     - 30,962 (12,403 / 13,811 / 4,139)
     - 695
     - -41.7 / -1,778.5
     - 45,781, 57.8%
     - 60.6%
   * - ``odd-fence``
     - odd words alone, *x* 142.8 to 206.4 µm, *y* 35.9 to 39.4 µm
     - 2,351 (279 / 1,299 / 759)
     - 344
     - -16.6 / -77.3
     - 44,596, 56.9%
     - 54.6%

Each fence held its group where we put it, and each moved another unit of the bank row under the row top:

.. list-table::
   :header-rows: 1

   * - Run
     - Unit that moved
     - From
     - To
   * - ``merge-region``
     - fill buffers
     - *x* = 153 µm, 64% under the row top
     - *x* = 191 µm, 90% under it
   * - ``strip-fences``
     - tag compare
     - *x* = 141 µm, 37% under the row top
     - *x* = 222 µm, 67% under it
   * - ``odd-fence``
     - fill buffers, merge
     - *x* = 153 and 190 µm
     - *x* = 208 µm (80% under the row top) and 227 µm

The overflow then sat mostly between *x* = 180 and 210 µm, where these units took their data across banks 5
and 7. In
``odd-fence`` the 48 nets from the odd chain to the port register no longer cross low, but the fill data (65
nets), the fill buffers' writes to bank 1 (64) and bank 1's read data to the merge (55) do.

The strip did not fill up. It was emptier after every fence (54.6 to 60.6% against 63.8%), while gpl's
routability inflation rose from 1.6% of the cell area to 8.2% (``odd-fence``), 13.7% (``merge-region``) and 15.6%
(``strip-fences``). The placer pushed cells out of the strip into the channels and the east block's lower rows,
where its own congestion estimate saw room. We have not checked that estimate against FastRoute, so this is the
likeliest cause and not a proven one. The fill buffers' place is weakly held in any case: a fence of 13 rows over
the odd banks moved them 55 µm.

The floorplan check and the chain check pass on the global placement of every finished run (channels at most 25%
full, 16 chains of 530 or 531 flops in their groups).

Next
----

- Keep the main line's placement. None of the fences is worth a full pass.
- The fill buffers move most. Each of their eight words writes one bank only, so a fence per word over its
  bank's channel would hold them without crowding the centre. Tried below, without a gain.
- Let the routability mode of global placement judge congestion with FastRoute (``-routability_use_grt``), which
  sees that the macros take M1 to M4, and compare its inflation with RUDY's on ``baseline``. Tried below, without
  a gain.

Not run
-------

- clock tree, the ten-pass global route and detailed routing of any of these placements
- timing beyond the placement estimate, and hold
- a probe of ``strip-buffers`` and ``strip-registers``, which never reached detailed placement
- ``pin_access`` before the probe's global route, which the flow runs and the probe does not

FastRoute in the placer, and regions for the fill words
-------------------------------------------------------

The fences above left two leads. The placer's own congestion estimate might be wrong where the macros take M1 to
M4, and the fill buffers, which moved in every run, might be held one word at a time. We tried both and judged
them by the same probe as before. Every run used six threads. The control run ``baseline-6`` placed the main
line's flow on six threads and wrote a database identical to ``baseline``, which the main build placed on eight,
so the thread count does not enter the comparisons.

Estimates compared
~~~~~~~~~~~~~~~~~~

On the global placement of ``baseline`` we dumped the placer's RUDY map (``gui::dump_heatmap RUDY``, which stays
empty unless the GUI runs, so it ran on an offscreen display) and routed with FastRoute without congestion passes,
as the placer routes in its FastRoute mode. For FastRoute the figure of a gcell is its fullest layer's usage over
capacity, leaving out the layers that a macro blocks, as the placer does. Both use the 0.57 µm gcell grid (52,920
gcells). The placer inflates cells in gcells at 1.01 or more.

.. list-table::
   :header-rows: 1

   * - Area
     - RUDY, mean
     - RUDY, gcells at 1.01 or more
     - FastRoute, mean
     - FastRoute, gcells at 1.01 or more
   * - over bank 3 below the row top (*x* 160 to 170 µm, *y* 30 to 35.8 µm)
     - 0.77
     - 1
     - 1.03
     - 39
   * - foot of the strip over bank 3 (*x* 160 to 170 µm, *y* 35.8 to 40 µm)
     - 0.55
     - 0
     - 1.02
     - 26
   * - strip over bank 1 and its channel and bank 3 (*x* 150 to 170 µm, *y* above 40 µm)
     - 0.78
     - 15
     - 1.05
     - 543
   * - whole block
     -
     - 398
     -
     - 1,582

RUDY counts the macros' blockage as a share of all layers together and reads about 0.8 over a bank. It cannot see that
east to west only M6 is left over the row, and it misses the full east-west layers of the strip above banks 1
and 3. The two estimates disagree where the hotspot is.

FastRoute routability mode (run ``grt-routability``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``GLOBAL_PLACEMENT_ARGS`` adds ``-routability_use_grt`` and no region is set. The first try (``grt-first``)
stopped in the second timing-driven pass, after the routability passes::

    [INFO GPL-0100] Timing-driven iteration 2/2, virtual: false.
    Signal 8 received
     2# dpl::Opendp::pointOffMacro(dpl::Node const&) in /usr/local/bin/openroad.bin
     3# dpl::Opendp::legalCellPos(odb::dbInst*) in /usr/local/bin/openroad.bin
     4# rsz::Resizer::insertBufferPostProcess(odb::dbInst*) in /usr/local/bin/openroad.bin

Once FastRoute's routes exist, the resizer legalizes each buffer that it inserts through the detailed placer,
which has no grid before detailed placement. A step before global placement, taken out again with the mode, ran
``check_placement`` before global placement to build that grid (it fails on the unplaced netlist with DPL-0033,
as it must), and the second try finished. In its first routability pass the placer found twice as many overflowing tiles as with RUDY and
inflated eight times as much:

.. list-table::
   :header-rows: 1

   * - First routability pass
     - ``baseline`` (RUDY)
     - ``grt-routability`` (FastRoute)
   * - overflow
     - 52.5 in 682 tiles
     - 183.7 (horizontal) in 1,352 tiles
   * - weighted congestion
     - 1.130
     - 1.109
   * - inflated area
     - 23.2 µm² (+0.31%)
     - 191.3 µm² (+2.57%)

The overflow over bank 3 stayed where it was (165 gcells at row height against 171), and the odd words stayed in
the east block under the row top (*x* = 220 µm). Inflation can only spread the cells that stand in congested
gcells. None stand over the macros, and the units whose nets cross there were not among them. The second
timing-driven pass, which now ran after FastRoute, inserted 574 buffers and removed none (+141.5 µm²), where that
of ``baseline`` inserted 320 and its rebuffering took 26 µm² back. Setup at detailed placement fell from 0.0 to
-80.8 ps. Since the mode did not move the units that cross, we did not repeat it with the
odd-word region.

Fill-word regions (runs ``fill-words`` and ``fill-odd-words``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``baseline`` each fill word already stood by its own bank's channel, but two thirds of it under the row top
(words 3, 5 and 7 at *x* = 175, 191 and 211 µm). The fill data from the pins under the tag column therefore ran
east at row height, 49 of the crossing nets. The placement step now follows each fill-buffer register to
the one bank that it writes and gives every word (both buffers, 128 registers, 46.7 µm²) a region over the
channel that its bank's pins face, at the foot of the strip (10.05 × 7.56 µm at 62%). Run ``fill-odd-words`` also
gives the odd eviction word that captures bank *k* a region over bank *k*, between the fill words' regions, found
by following each register back from its D input to the bank that it reads.

The channel spacers of the earlier runs stayed in place. With the fill-word regions, RUDY's first routability
pass read 2.83 (2.94 with the odd words), and the placer gave up on inflation at once::

    [INFO GPL-0047] Routability iteration weighted routing congestion: 2.8289
    [INFO GPL-0051] Inflated area:                6256.888 um^2 (+90.65%)
    [INFO GPL-0053] Target density 1.1587 exceeds the maximum allowed 0.9900.
    [INFO GPL-1012] Total routability artificial inflation: 0.00 (+0.00%)

The regions held. The fill data no longer crossed low, nor in ``fill-odd-words`` the odd chain, and the overflow
over bank 3 fell from 171 gcells to 56 and 29. But the strip took no more cells than before (62.1% and 63.9% after global placement,
against 63.8%), so other units left it. The merge moved from *x* = 190 to 221 and 222 µm, the tag compare went further
under the row top (56% against 37%), and in ``fill-odd-words`` more of the store queue went under it (37% against
31%). The overflow moved east to banks 5 and 7 at row height: 321 gcells at *x* = 180 to 190 µm in
``fill-words``, and 430 at *x* = 180 to 210 µm in ``fill-odd-words``, where the nets named most were the store
queue's own (clock gates, drain data to the odd banks) and the read data of banks 3 and 7 to the merge.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Probe overflow (M2 / M4 / M6)
     - Crossing nets
     - WNS / TNS at detailed placement (ps)
     - Cells, utilization
     - Strip density after global placement
   * - ``baseline``
     - 333 (45 / 81 / 205)
     - 338
     - 0.0 / 0.0
     - 43,749, 56.3%
     - 63.8%
   * - ``baseline-6``
     - 333, same database
     - 338
     - 0.0 / 0.0
     - 43,749, 56.3%
     - 63.8%
   * - ``grt-routability``
     - 322 (53 / 116 / 148)
     - 301
     - -80.8 / -1,584.4
     - 43,993, 57.3%
     - 64.9%
   * - ``fill-words``
     - 566 (72 / 270 / 221)
     - 352
     - 0.0 / 0.0
     - 43,723, 56.3%
     - 62.1%
   * - ``fill-odd-words``
     - 559 (46 / 239 / 269)
     - 292
     - -90.8 / -4,337.5
     - 43,683, 56.4%
     - 63.9%

The floorplan check and the chain check pass on the global placement of every run in the table (channels at most
22% full, 16 chains of 530 or 531 flops in their groups).

The regions only choose which units fill the strip. The placer spreads to its target density everywhere, so the
strip holds about 64% whatever is fenced into it, and the units pushed out go to the east block, whose nets then
cross the row where M6 is the only east-west layer.

Next
~~~~

- Keep the main line's placement. None of these runs is worth a full pass.
- Give the bank row more east-west room instead of moving units. The overflow is horizontal at row height in every
  run, on M6 over the macros and on M2 and M4 at the row top. The M6 straps take 11% of that layer, and a wider
  M6 strap pitch over the row would free tracks where they are short. It needs an IR check, because M6 collects
  the M5 straps that feed the macros.
- If units are fenced again, the strip must take more cells with them, for instance at a higher target density,
  so that the merge and the store queue are not pushed into the east block. That trades the strip's own
  congestion against the row crossings and needs its own probe.

Not run
~~~~~~~

- clock tree, the ten-pass global route and detailed routing of any of these placements
- timing beyond the placement estimate
- the estimate comparison at the placer's own routability snapshot, which differs from the final global placement
  that we compared
- the FastRoute mode together with the fill-word or odd-word regions
- ``pin_access`` before the probe's global route, as above
- a search for the gcells where RUDY read 2.83 and 2.94 in the fill-word runs
- how far the probe's figure moves under small changes of the inputs, so a difference as small as that of
  ``grt-routability`` (11 gcells) cannot be told from scatter
