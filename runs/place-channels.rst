Channel blockages and routability
=================================

After the first placements met the stage's timing target on register paths, we routed the placed block globally in a
scratch run to judge the floorplan, and changed the channel blockages from what that showed. Global routing is
FastRoute with the platform's layer adjustments. A full run on the second placement of the first RTL took 63 minutes
and ended with congestion::

    M2   346640  224568  64.78%  22 /  2 / 11489
    M4   372889  235436  63.14%  28 /  1 / 23374
    M6   270451  152191  56.27%  35 /  1 / 35477
    M7   269891   54483  20.19%   2 /  8 /  1368
    Total 2120265 1178531 55.58% 90 / 47 / 80730
    [WARNING GRT-0115] Global routing finished with congestion.

The overflow is horizontal (M2, M4, M6), over the centre and east of the macro row, where M1 to M4 are blocked and
M6 alone crosses the macros. Vertical layers have room. To compare variants quickly we stopped FastRoute after five
congestion iterations.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Overflow (5 iterations)
     - Cell area (µm²)
   * - second (``place-first.rst``)
     - soft blockages over the channels
     - detailed placement
     - 45,724
     - -231.3
     - -32,071
     - 23,783
     - 6,522
   * - grid trial
     - M6 straps 0.16 µm, M7 straps every 5.4 µm
     - detailed placement
     - 45,809
     - -162.3
     - -22,921
     - stopped (GRT-0229)
     - 6,537
   * - partial channels
     - partial blockages, 40% density
     - global placement
     - 44,895
     - -234.2
     - -8,320
     - 15,893
     - 6,419
   * - final
     - partial blockages, current RTL and outline
     - global placement
     - 38,657
     - -71.6
     - -83.1
     - not run
     - 5,896
   * - final
     -
     - detailed placement
     - 38,687
     - 0.0 (worst +34.8)
     - 0.0
     - 14,895
     - 5,903

Grid trial
----------

Narrowing the M6 straps and doubling the M7 straps freed only 4% of M6 (270,451 to 281,686 tracks) and raised the
static drop from 13.0 to 13.8 mV. FastRoute stopped on it::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (296, 94) usage=65535 limit=3400

The grid went back to wide M6 straps.

Partial channel blockages
-------------------------

With soft blockages the channels held no cell, so the logic elsewhere ran at 0.67 density (``GPL-1004 Minimum
Feasible Density 0.6700``) and every cell that serves a macro pin stood outside the channel. With partial blockages
(``create_blockage -max_density 40``) global placement put cells into the channels up to 40%, the minimum density
fell to 0.61 and the overflow fell by a third. The detailed placer then failed::

    [ERROR DPL-0036] Detailed placement failed.

with 558 cells listed (``DPL-0035``) in the channels. It takes the partial blockages as full ones.
``flow/release_channels.tcl`` now removes them before detailed placement, as their job ends with global placement. After
that the fullest channel holds 25% cells, and the floorplan check holds the channels to at most 45%.

Final run
---------

The final run is ``make place`` on the current RTL (38,734 cells at synthesis, 7,425 flops, 101 inferred clock gates,
SLVT 7.9%) and the outline derived from it (264.87 × 58.86 µm, 52.0% at the start). Its worst paths after detailed
placement::

     slack_ps stages  startpoint                                  endpoint
         34.8      7  scan_enable                                 _67494__group3/SE
         67.2     13  u_tag_lookup.pending_valid[0]$_SDFF_PN0_/QN u_data_banks.g_bank[2].u_bank.u_macro/wdata_in[42]

Every endpoint meets setup at the slow corner. ``signoff run --early`` passed on the global and the detailed
placement, and ``make check-floorplan`` passed (strip 63.6%, groups of 1,856 and 1,855 flops). The static drop with
the bump sources is 14.8 mV on VDD and 14.7 mV on VSS at 80 mW, worst at the even-set tag macro.

Stage times of ``make place`` from synthesis, 8 threads: synthesis 3 min 10 s, floorplan 1 min 54 s, global
placement with the group cut 7 min 3 s, resizing and detailed placement 2 min 15 s, 15 min in all. After ``touch`` of
every input, ``make place`` did nothing (0.6 s). After a change to ``flow/release_channels.tcl`` it reran
only resizing and detailed placement (138 s).

Not run at this stage: hold, the clock tree, a full global route of the final placement, detailed routing, the drop
with the workload's activity.
