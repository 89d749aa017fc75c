First synthesis and placement of the RTL
========================================

The first complete RTL went through synthesis, floorplan, global and detailed placement with the flow as committed
(``make place``). Timing is at the slow corner with the flow SDC (``scan_mode`` and ``scan_enable`` free), 5% OCV,
35 ps setup uncertainty, ideal clocks, scan flops and clock gates in. Two runs differ only in where the shift-group
cut stands the cloned clock gates.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (µm²)
   * - first, clones at their flops' centroid
     - global placement
     - -299.4
     - -35,128
     - not run
     - 5.3% of tiles (placer estimate)
     - not run
     - 6,511
   * - first
     - detailed placement
     - -252.3
     - -32,134
     - not run
     - not run
     - not run
     - 6,525
   * - second, clones beside the original
     - global placement
     - -275.5
     - -32,959
     - not run
     - 5.3% of tiles (placer estimate)
     - not run
     - 6,511
   * - second
     - detailed placement
     - -231.3
     - -32,071
     - not run
     - not run
     - not run
     - 6,522

Sizes
-----

Synthesis gave 44,841 cells: 7,152 flops, 116 clock gates (92 inferred, 20 in the macro wrappers, 4 group gates),
the clock mux and the ten macros, 5,757.7 µm² of cells. SLVT cells were 15.8% of them. The outline and core were
derived from these figures at 52%. After detailed placement the block holds 45,724 cells (taps left out), 7,150 scan
flops, 2 plain test-control flops and 190 clock gates, 6,522 µm², at 57.6% of the core with taps and macros.
SLVT cells are 9.0%. The strip north of the macro row is 64.7% full.

Cloned gates
------------

The cut placed 1,788, 1,787, 1,788 and 1,787 flops in the four groups and cloned 74 functional gates. In the first run
each clone stood at the centroid of its flops. The worst path then ended at a clone's enable::

    -252.3  18  req_size[1]  _79974__group3/ENA

The same enable reached the original gate with -104.8 ps, so about 150 ps was the wire to the clone in the east
block. An ICG's enable setup is 67 ps at the slow corner, and the enable logic sits beside the original gate. In the
second run each clone stands among its own flops, as near the original as the box around them allows. The clone's
path improved by 21 ps and the next clone's by 68 ps. The group gates themselves still stand at their groups'
centroids.

Long paths for the RTL
----------------------

The stage target is a WNS of about -60 ps. Register-to-register paths meet it, port paths do not. Of the 224
endpoints worse than -60 ps, 223 are reached from ``req_size`` (470 ps external delay) and end at the store queue's
allocation state or at the clock gates that load an entry. The other is the enable of a cloned gate behind
``u_tag_lookup.pending_valid``.

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Stages
     - Start
     - End
   * - -231.3
     - 18
     - ``req_size[1]``
     - clone of the entry-load gate ``_79974_`` in group 3 (enable)
   * - -135.7
     - 18
     - ``req_size[1]``
     - ``u_store_queue.pair[4]``
   * - -117.8
     - 17
     - ``req_size[1]``
     - ``u_store_queue.valid[4]``
   * - -117.2
     - 18
     - ``req_size[1]``
     - ``u_store_queue.looked_up[4]``
   * - -104.6
     - 17
     - ``req_size[1]``
     - ``u_store_queue.way[4]``
   * - -90.6
     - 16 to 18
     - ``req_size[1]``
     - ``u_store_queue.line[N]`` and ``committed[N]``
   * - -19.6
     - 23
     - ``u_store_queue.head[1]``
     - ``u_pipeline.req_ready``
   * - -12.5
     - 19
     - ``u_load_queue.valid_vector[5]``
     - ``u_load_queue.protect_change``
   * - -5.6
     - 18
     - ``u_miss.line[0][5]``
     - bank 1 ``wmask_in``

The store queue allocates at the end of the acceptance cycle, so whether an access crosses a line (an add of
``req_addr[5:0]`` and ``req_size``), the entry count and the entry enables are all computed from the link's ports in
one cycle, after 470 ps outside. The placer spreads the queue's entries over the strip and the east block, which
adds about 100 ps of wire to the far entries. The full paths are in the flow's report
``lsu_3_5_place_dp_paths.txt``. Timing repair after the clock tree may recover part of it, but 230 ps is more than it
usually finds.

Checks
------

``signoff run --early`` on the placed database passed lock, placement (taps), exceptions, constrained and sdc in all
three modes at both corners, once the configuration gave drivers for ``clk``, ``clk_reg``, ``rst_n`` and
``rst_reg_n``, and budgets for the register port in shift and the scan ports in func. Without those entries sdc
failed on exactly those ports (``no [[timing.port]] gives its driver``). ``make check-floorplan`` passed on both the
global and the detailed placement. Hold, the clock tree, global routing and the final drop were not run at this stage.
