First full pass: clock tree and global route
============================================

The run ``first-pass`` is ``make final`` on the 16-entry RTL with the scan chains, the constant clock gates
removed (``cts-first.rst``) and the layer adjustments of ``place-sq16.rst``. It reached global routing. Detailed
routing, fill, GDS and the whole sign-off run were not reached in it.

Detailed placement and clock tree
---------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Cell area (µm²)
     - Utilization
     - Setup WNS (ps)
     - Hold worst (ps)
   * - detailed placement
     - 43,874
     - 6,816
     - 56.3%
     - -5.7 (one endpoint)
     - -10.4 (ideal clocks)
   * - clock tree and repair
     - 51,341
     - 7,848
     - 62.5%
     - 0.0 (worst +7.7)
     - +4.4

Setup repair on the tree found 257 failing endpoints and met them all, the worst left at a bank's write mask. Hold
repair found 8,043 failing endpoints, most of them scan links (SI) between neighbouring flops on different leaf
clocks, and inserted 4,045 buffers (+4.1% area)::

    [INFO RSZ-0046] Found 8043 endpoints with hold violations.
        final |       1 |    4045 |            0 |    +4.1% |   5.002 |   0.000 | u_store_queue.data[1][939]$_DFFE_PP_/SI

The project's scripts on this database (estimated parasitics): skew 89.3 ps at the slow corner (insertion 591 to
681 ps) and 93.1 ps at the fast corner (339 to 432 ps), against 80 ps; SLVT 7.7% of cells; hold buffers 5.18% of
cell area (5,581 buffers, 406.9 µm²); four-state reset simulation passes. The latest sinks are the load-queue
masks behind their clock gates and the register-port request synchronizer, the earliest the eviction words and
the macro write clocks.

Global route
------------

The first global route, with the platform's 30 congestion passes, had not cleared the overflow after 30 passes. It
then removed the tree builder's double-spacing rule from one clock root net and ran 30 more passes, and again for
the next net::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0__41454_

It was stopped after 50 minutes. With ten passes and ``-allow_congestion`` the same happened in rounds of ten. The
root rules of all 443 clock nets are now removed before the route (``flow/route_setup.tcl``), and ten passes then
end with::

    M2              362322        184919           51.04%             2 /  0 / 91
    M4              446128        218817           49.05%             6 /  0 / 1160
    M6              368978        170033           46.08%             5 /  0 / 640
    Total          2516561        912991           36.28%            14 /  1 / 1894

Every overflowed gcell lies between x = 180 and 210 µm, over banks 5 and 7 and the channel east of bank 7, at the
full height of the macro row, where only M6 runs east to west. That is the mouth of the east block, which holds
the store queue's data (``place-sq16.rst``). The vertical layers have room: M5 is 18.7% used and M7 2.9%.

After the ten passes the flow's incremental repair buffered 71 nets for slew (138 buffers), and its incremental
route of the changed nets (``global_route -end_incremental``) was still running after 45 minutes, when the pass was
stopped. No timing at global route was read.

Next
----

- Keep the store queue's data and search above the tag macros, where the floorplan places them, so that its
  search and drains stop crossing the row at x = 200 µm. A placement region or a move of the fill and eviction
  pins are the candidates, judged at global route.
- Detailed routing is bounded at 15 passes for the first pass (``flow/config.mk``, section DETAILED ROUTING).
- The incremental route after the repair at global route meets the same congestion; with the overflow gone it
  should end as quickly as the first route. Otherwise the repair at global route is skipped
  (``SKIP_INCREMENTAL_REPAIR``) and left to the tree's repair and an ECO on the routed database.
- Skew: the tree builder balances the gated branches coarsely. The latest sinks sit behind clock gates.

Not run in this pass: detailed routing, fill, GDS, extraction, the whole ``signoff run`` in every mode, the shift-
peak power and IR, and the staggered shift simulation on the final netlist.
