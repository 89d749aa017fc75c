Placement after the RTL timing changes
======================================

The first placement (``place-first.rst``) missed the stage target by 170 ps, almost all of it on paths from the
link's ports into the store queue's allocation. The RTL was changed at the causes:

- the request is registered before the store queue allocates, so whether an access crosses a line and which entries
  it takes are computed from a flop, not from ``req_size`` after 470 ps outside
- the tag-write bypass compares the pending write with the lookup set in S1 and registers the match, so S2 only
  selects
- the load queue's park state is registered, and the queue's room for the next cycle is kept in flops
- fill and commit inputs go into flops before any macro pin

The same change added the oldest-load reservation that ends the ``test=thrash`` livelock (see Hondarribia-LSU
design review, row P1). The run used the flow as committed (``make place`` in a clean tree).

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Cell area (µm²)
     - Utilization
   * - place-first, second
     - detailed placement
     - 45,724
     - -231.3
     - -32,071
     - 6,522
     - 57.6%
   * - place-timing
     - global placement
     - 38,224
     - -281.1
     - -506.4
     - 5,881
     - 53.5%
   * - place-timing
     - detailed placement
     - 38,297
     - -18.4
     - -43.9
     - 5,898
     - 53.6%

The worst paths after detailed placement (slow corner, flow SDC, 5% OCV, 35 ps uncertainty, ideal clocks)::

     slack_ps stages  startpoint                                  endpoint
        -18.4     17  u_tag_lookup.lru_write_set[11]$_DFF_P_/QN   u_data_banks.g_bank[2].u_bank.u_macro/wdata_in[5]
        -10.6      9  scan_enable                                 u_test_clock.u_group3_gate.u_icg/ENA
         -5.5     17  u_tag_lookup.lru_write_set[11]$_DFF_P_/QN   u_data_banks.g_bank[2].u_bank.u_macro/wdata_in[3]
         -2.4      5  scan_enable                                 _65907__group2/SE
         44.9     16  req_size[0]                                 u_pipeline.req_ready$_SDFF_PN0_/D

At global placement ``scan_enable`` to the group 3 gate's enable read -281 ps, because the flow SDC holds
``scan_enable`` to the north edge's 470 ps against the 1.176 ns clock while the gate stands at its group's centroid,
about 200 µm from the west pin. The placer's buffering brought it to -10.6 ps. In the sign-off modes the path is
either constant (``func`` and ``capture``) or timed at 2.5 ns with a 1 ns budget (``shift``).

The cell count fell from 44,841 to 37,960 at synthesis. Which of the changes removed the cells has not been
analysed yet.

The synthesis area fell too, so the outline, which had been derived from the first synthesis, put the start at
49.0% and the floorplan check failed (target 52% within 2 points). The outline was derived again from this
synthesis (264.87 x 58.86 µm die, 51.8% at the start) and the flow rerun as ``place-outline``:

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Cell area (µm²)
     - Utilization
   * - place-outline
     - global placement
     - 38,374
     - -296.2
     - -510.4
     - 5,894
     - 56.6%
   * - place-outline
     - detailed placement
     - 38,446
     - -31.3
     - -31.3
     - 5,912
     - 56.8%

Its only failing endpoint is the group 3 gate's enable::

     slack_ps stages  startpoint                                  endpoint
        -31.3      8  scan_enable                                 u_test_clock.u_group3_gate.u_icg/ENA
          6.0     16  u_tag_lookup.lru_write_set[5]$_DFF_P_/QN    u_data_banks.g_bank[0].u_bank.u_macro/wdata_in[18]

The floorplan check passed on its global placement (strip 54.9%, groups of 1,850 and 1,849 flops), and
``signoff run --early`` passed exceptions, constrained and sdc in every mode and corner. SLVT cells are 8.9% of the
placed cells. The ``scan_enable`` path is the next fix: the flow SDC should hold it to the budget of the one mode in
which it changes, or the gate's enable should be taken nearer the gate.

Not run at this stage: hold, clock tree, global routing, the drop with the workload's activity.
