Wire estimates raised to the routed figure, slew repair and balancing on the tree
================================================================================

The third full pass lost 407 ps of setup at SS between the clock tree's estimate and the extracted SPEF
(``route-third.rst``). Over the 15,491 signal nets whose estimated wire capacitance exceeds 0.5 fF, the extracted
wire capacitance was 1.35 times the estimate, and 1.4 to 1.5 times on nets over 10 fF. The scan-enable nets to the
cloned clock gates had 574 ps of slew on the tree's estimate and 1.16 ns extracted, because the flow repairs slew
only at placement.

Two flow changes follow from it, and the third comes from the clock-tree record (``cts-skew.rst``):

* ``flow/layer_parasitics.tcl``, given to the flow as ``LAYER_PARASITICS_FILE``, sources the platform's figures
  and raises the signal wire capacitance of the placement estimate 1.35 times. Global placement, the repair at
  placement, the clock tree and its repair all see it.
* ``flow/cts_repair.tcl`` repairs slew and capacitance on the built tree before setup and hold.
* ``flow/cts_balance.tcl`` balances the gated subtrees after the tree, and ``flow/cts_setup.tcl`` buffers each
  macro clock pin. The balancing step times the tree on the platform's own estimate, as the skew script does, and
  now restores the flow's estimate afterwards. Without that restore the repair after it saw the platform's signal
  wire capacitance, and the first try of ``rcskew-probe`` was stopped at global route for it.

Both runs start from the third pass's floorplan (eight threads) and go to a ten-pass global route. ``rc-probe`` has
the first two changes, ``rcskew-probe`` all three.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``third-pass``
     - ``rc-probe``
     - ``rcskew-probe``
   * - detailed placement: cells, area, utilization
     - 43,749, 6,807 µm², 56.3%
     - 44,951, 6,953 µm², 57.2%
     - the same placement
   * - detailed placement: setup WNS, worst slack
     - 0.0, +35.5 ps
     - 0.0, +6.9 ps
     -
   * - clock tree and repair: cells, area, utilization
     - 50,919, 7,855 µm², 62.6%
     - 52,032, 8,019 µm², 63.6%
     - 53,690, 8,087 µm², 64.0%
   * - setup WNS, worst hold slack
     - 0.0, +3.8 ps
     - 0.0, +4.1 ps
     - 0.0, -1.1 ps
   * - hold buffers
     - 4.79%
     - 4.51%
     - 5.18%
   * - max-slew violators on the platform's estimate
     - 257
     - 22
     - not counted
   * - skew SS / FF, estimated
     - 105.0 / 117.2 ps
     - 78.8 / 94.5 ps
     - 55.5 / 30.9 ps
   * - global route, ten passes
     - 348 (M6 253, M4 66, M2 23)
     - 369 (M6 240, M4 91, M2 33)
     - 370 (M6 243, M4 100, M2 25)

In ``rc-probe`` the 22 slew violators left on the platform's estimate are the macro clock gates' outputs, which the
balancing run buffers, and the ``SE`` pin of the group 3 gate. The raised estimate cost 146 µm² at placement and
164 µm² after the tree, and the global-route overflow stayed where it was, over bank 3 and the tag column. The
balancing step adds 999 delay buffers in 570 chains in ``rcskew-probe`` and leaves hold at -1.1 ps after the
repair, which the next routed pass repairs again on its own parasitics.

Three passes of detailed routing
--------------------------------

To see the routed effect before a full pass, ``rcskew-dr3`` routed ``rcskew-probe`` with three search-and-repair
passes (``DETAILED_ROUTE_END_ITERATION = 2``), then ran fill, the final report and extraction, and the project's
final-timing and skew scripts, one corner a run. The router left 36,259 / 12,534 / 11,524 violations after passes
0 to 2, against 36,049 / 13,084 / 11,948 in the third pass. The timing below therefore rests on a layout with
about 11,500 violations and is a rough guide only.

.. list-table::
   :header-rows: 1

   * - Extracted, flow SDC
     - ``third-pass`` (seven passes)
     - ``rcskew-dr3`` (three passes)
   * - setup at SS
     - -385.6 ps, TNS -137.7 ns, 1,939 endpoints
     - -151.3 ps, TNS -25.5 ns, 723 endpoints
   * - hold at SS
     - -52.3 ps, 148 endpoints
     - -70.2 ps, 169 endpoints
   * - setup at FF
     - +53.3 ps
     - +288.5 ps
   * - hold at FF
     - -65.4 ps, 205 endpoints
     - -28.9 ps, 349 endpoints
   * - skew SS / FF
     - 125.5 / 139.2 ps
     - 86.5 / 56.0 ps

The three changes together removed about four fifths of the setup TNS, and the balanced tree brought the skew
at FF within 80 ps. At SS the routed skew (86.5 ps) is still over the target, 31 ps above the estimate of the same tree.

Not run
-------

- Detailed routing of either probe to the flow's seven passes, and the sign-off run. Whether 1.35 is enough on the
  long nets of the strip, where the extracted ratio reached 1.5 and detours add to it, is for the next full pass to
  show.
- The port-register skew and the clock-pin slew of the balanced tree, which only the sign-off measures.
