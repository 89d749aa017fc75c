Bank clusters judged at global route
====================================

The run ``fp-clusters`` builds the floorplan of two bank clusters and a full-height centre (Hondarribia-LSU
floorplan, sections Bank clusters and Regions) on the current RTL, where the lane select still sits in the merge,
and takes it through ``make grt`` on eight threads: synthesis, floorplan, placement, the clock tree and its repair,
and the flow's ten-pass global route. The flow settings are those of ``rcskew-probe`` (raised wire estimates, slew
repair and balancing on the tree), so that run is the fair comparison for everything after placement. Detailed
routing was not run.

Floorplan and placement
-----------------------

The macros, pins and grid came out as planned. The floorplan check on the global placement passes every macro, pin,
grid, region density and scan check and fails on the two crossing counts::

    pass  west strip 74.7 x 25.2 um, 1886 um2 free, at 39.8% density (at most 70.0%)
    pass  centre 127.8 x 59.9 um, 7357 um2 free, at 64.5% density (at most 70.0%)
    pass  east strip 74.7 x 25.2 um, 1886 um2 free, at 40.1% density (at most 70.0%)
    pass  9 macro channels (9 planned), cells at most 45.0% of each (highest 25%)
    pass  every macro's M4 supply rails reached by at least 8 M4-M5 vias a net (all)
    FAIL  930 nets across the west cluster's inner edge at x = 75.82 um (at most 560)
    FAIL  881 nets across the east cluster's inner edge at x = 203.62 um (at most 490)
    note  1628 nets across the tag column at x = 144.79 um

The limits come from the crossing count of the floorplan note, which assumes the RTL change that is still to come.
Without it every bank sends its 64 read bits to the merge in the centre, and 235 bank read nets cross the west edge
alone. The chain check passes (16 chains of 530 or 531 flops, each in its group), and ``make power-sources`` wrote
the same ``signoff/bumps.toml`` as before, since the sites and the M9 straps do not depend on the macros.

To see the check fail on a bad floorplan, a script kept outside the repository turned bank 3 to R180 and moved
bank 4 to *x* = 100 µm on a copy of the global placement. The check failed ten items, among them::

    FAIL  macros in R0 or MY only (u_data_banks.g_bank\[3\].u_bank.u_macro R180 turned)
    FAIL  east cluster banks 1, 3, 5, 7 from west to east, all R0 with the pins toward the centre (bank 3 R180 wrong)
    FAIL  every macro's M4 supply rails reached by at least 8 M4-M5 vias a net (u_data_banks.g_bank\[3\].u_bank.u_macro VDD 0, ...)
    FAIL  every macro clocked from the group around its pin edge (u_data_banks.g_bank\[4\].u_bank.u_macro ['group0'] at x = 108.4 um)

Placed timing at SS on the raised estimate is better than on the row, with fewer cells. The worst path after
detailed placement is ``scan_enable`` into a cloned clock gate (+96.3 ps), and the worst register-to-register path
runs from the store queue into bank 3's write enable (+174.2 ps). After global placement, before the repair,
``scan_enable`` missed the enable of group 3's gate, which stands at its group's centroid more than 200 µm from the
pin, by 197.8 ps. The repair at placement closed it.

Clock tree and global route
---------------------------

On the built tree 77 endpoints missed setup, the worst the enable of bank 3's write clock gate (-102.8 ps),
and the repair met them. It added 5,784 hold buffers, and the skew script read 49.1 ps at SS and 29.5 ps at FF
on the estimate. The worst register-to-register path after the tree runs from the store queue's head pointer to the
write mask of bank 6, the farthest bank from the centre (+30.6 ps). Global routing ended::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              362801        173578           47.84%             2 /  0 / 109
    M4              446012        205369           46.05%             4 /  0 / 1047
    M6              368978        121708           32.99%             4 /  0 / 459
    Total          2516185        811591           32.25%            10 /  1 / 1616
    [INFO GRT-0018] Total wirelength: 577873 um

.. list-table::
   :header-rows: 1

   * - Stage
     - ``third-pass`` (row)
     - ``rcskew-probe`` (row)
     - ``fp-clusters``
   * - detailed placement: cells, area, utilization
     - 43,749, 6,807 µm², 56.3%
     - 44,951, 6,953 µm², 57.2%
     - 43,999, 6,817 µm², 56.3%
   * - detailed placement: setup WNS, worst slack
     - 0.0, +35.5 ps
     - 0.0, +6.9 ps
     - 0.0, +96.3 ps
   * - clock tree and repair: cells, area, utilization
     - 50,919, 7,855 µm², 62.6%
     - 53,690, 8,087 µm², 64.0%
     - 52,316, 7,851 µm², 62.5%
   * - setup WNS, worst hold slack
     - 0.0, +3.8 ps
     - 0.0, -1.1 ps
     - 0.0, +0.3 ps
   * - hold buffers
     - 4.79%
     - 5.18% (5,747)
     - 5.37% (5,784)
   * - skew SS / FF, estimated
     - 105.0 / 117.2 ps
     - 55.5 / 30.9 ps
     - 49.1 / 29.5 ps
   * - global route, ten passes: M2 / M4 / M6
     - 23 / 66 / 253
     - 25 / 100 / 243
     - 109 / 1,047 / 459
   * - global route, total overflow and wire length
     - 348, 631,353 µm
     - 370
     - 1,616, 577,873 µm
   * - nets across the hotspot's cut
     - 338 under the row top across *x* = 165 µm (``baseline`` of the placement regions record)
     - not counted
     - 1,628 across the tag column, 930 and 881 across the cluster edges

Why the clusters route worse
----------------------------

The overflow has moved from the strip over bank 3 to the tag column, and grown. 659 of the 675 gcells over
capacity lie over the tag macros, below 35.8 µm, and the other 16 just above them. Nothing else in the block
overflows. The gcells over the tag macros average 107% and the strip above them 88%, while the banks reach
100% and the cluster strips average 50% (``doc/congestion.png``).

The row had little logic below its top, since the centre of the south edge was all macros and channels. The centre
now fills its full height on both sides of the tag column, and of the 1,665 nets that cross the column's middle
after the tree, 942 have every pin below the top of the macros. Over the tag macros only M6 runs east to west, about
420 tracks after the adjustment, and FastRoute takes the nets straight across rather than 35 µm up and back. The plan
counted about 350 nets across the tag column against the tracks of the strip over it, and so assumed that nothing
below the macro top needed to cross.

The clusters did what they were for in every other respect. Wire length fell 8.5%, the worst placed path gained
90 ps, the cells after the tree fell by 1,374, and the strips and banks stay clear of overflow on the RTL that still
sends 512 read bits to the centre.

Next floorplan
--------------

The tag macros should stand side by side, not stacked. To test it before a full pass, the probe ``tag-pair``
changed only ``flow/macros.tcl`` and ``flow/pins.tcl`` in a scratch copy: tag 0 in R0 with its channel west, tag 1
in MY with its channel east, abutting on their pinless sides and centred on the core, and the south pins either side
of the pair. It ran floorplan and placement on the same synthesis, eight threads. Its floorplan check fails only on
the stacked-column items and the two crossing counts (995 and 888). Both detailed placements were then routed by
the same script (``fastroute.tcl`` of the flow, ``global_route -congestion_iterations 10 -allow_congestion``, no
clock tree, no ``pin_access``)::

    fp-clusters   M2 77   M4 751   M6 341   Total 1170   wirelength 537130 um
    tag-pair      M2 0    M4 0     M6 0     Total 0      wirelength 503105 um

With the pair only 16.8 µm of the centre is blocked, and of the 1,435 nets across its middle 313 have every pin
below its top, against 915 of 1,626 under the column. The S2 path gains too, to +246.8 ps into bank 6 and
+250.3 ps into bank 7 at detailed placement (+176.9 and +193.6 ps with the column), and the worst register path
reads +201.9 ps. The pair's two channels take the area of the column's one.

The same scratch copy then ran the flow's clock tree, repair and ten-pass global route on the pair (``tag-pair``,
eight threads). Its detailed placement had 44,161 cells (6,827 µm², 56.3%) and a worst slack of +70.2 ps (``scan_enable``
into group 3's gate). The tree met setup and hold (worst hold +1.1 ps, 52,201 cells, 7,871 µm², 62.6%), the worst
register path after it reads +59.0 ps, and global routing needed its extra passes and ended clean::

    Total          2516819        772414           30.69%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 548447 um

The next floorplan therefore keeps the clusters and puts the tag macros side by side. That changes the plan's tag
column (the cut counted in the floorplan note and the group rule for the tag macros), so it goes to review with
these figures, together with the strip sizes of the note, before a full pass.

Not run or not judged
---------------------

- detailed routing, extraction and every routed figure (timing, skew, IR drop) of this floorplan
- the RTL change that moves the lane select, the forward merge and the store queue's lane data into the clusters;
  the crossing counts and region densities must be measured again on it, and the floorplan check fails on the
  current RTL until then
- the region sizes of the note, which show the strips over the 0.69 target with their planned contents
- hold and setup at FF after the tree, which the flow repairs but the run record does not list
- the static IR drop of the grid on the new macro places
- ``flow/shift_groups.tcl`` still gives a macro's clock gates to the group that holds the macro's centre rather than
  its pin edge. No macro stands within 10 µm of a cut in this run, so both rules agree here.
