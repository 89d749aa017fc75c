Hold at SS in the flow's merged constraints
===========================================

``make measure`` times the final database at each corner on the SDC that the flow writes beside it
(``6_final.sdc``, from ``constraints/lsu_flow.sdc`` and ``constraints/lsu_interface.tcl``). On the final database of
run ``release-1.1-repeat`` it read hold -7.8 ps at SS on 9 endpoints, as on ``release-1.1`` (Hondarribia-LSU run
record, Release 1.1, section Release run (release-1.1)), while sign-off timed ``func``, ``capture`` and
``shift`` one mode and corner at a time and passed every one (hold +10.2 ps at SS and +1.9 ps at FF). We timed the
same database, SPEF and Liberty both ways in OpenROAD runs of our own, one corner or mode at a time on four
threads, and reproduced both figures. All figures below are from ``release-1.1-repeat``'s final database.

The nine endpoints
------------------

Every one of the 9 paths starts at the input port ``scan_enable``, launched by ``clk`` through its input delay, and
ends at a scan-enable pin (or, through the wrapper's gating, a macro's write enable) captured by ``clk``. The worst
one, as the flow SDC times it at SS::

    Startpoint: scan_enable (input port clocked by clk)
    Endpoint: u_load_queue.older[1][8]$_SDFFCE_PP0P_
                          295.5  295.5 v input external delay
         1    0.8   15.1   47.4  540.8 v eco_hold4118343/Y (BUFx2_ASAP7_75t_R)
                               540.8   data arrival time
                    23.8    3.6  530.1 ^ u_load_queue.older[1][8]$_SDFFCE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                          10.0  540.1   clock uncertainty
                           8.6  548.7   library hold time
                                -7.8   slack (VIOLATED)

The path runs through the input buffer and four hold buffers (three from the repair on the tree, one from the
ECO). Sign-off has no such path, because every mode SDC holds ``scan_enable`` by case analysis (0 in ``func`` and
``capture``, 1 in ``shift``), which leaves each of these pins at a constant. The macro's ``wen_in`` keeps other
paths, whose worst is +159.1 ps at SS.

Cause
-----

The flow SDC keeps ``scan_mode`` and ``scan_enable`` free so that one repair sees every mode, and gives them an
earliest change "with the mean register arrival at the fast corner", as a number
(``[mean_clock_arrival clk fast]``). The flow writes that number into every later SDC: 0 ps before the tree, 326.0 ps
in ``4_cts.sdc`` on the placement estimate, and 295.5 ps from the ECO onwards, in ``5_4_eco.sdc`` and
``6_final.sdc``::

    set_input_delay 295.5005 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_enable}]
    set_input_delay 470.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_enable}]

An input delay is one number for every corner. At FF it stands where the constraint's comment puts it (the mean
arrival there is 291.3 ps), but at SS the registers' clock arrives at 496.8 ps on average, so the SS check has the
tester change ``scan_enable`` 201 ps before the registers' clock. That is earlier than the constraint means to
allow, and it is the whole difference:

- In the same OpenROAD run on the flow SDC, setting the two ports' earliest change to the SS mean arrival took the
  worst of the 9 endpoints from -7.8 to +193.5 ps and the worst hold to +9.4 ps.
- The mode SDCs give the test controls an earliest change of 0 from the register nearest the mean arrival
  (``-reference_pin``), which moves with the corner. With both ports freed from case analysis, ``func`` still
  gives ``u_load_queue.older[1][8]$_SDFFCE_PP0P_/SE`` +154.9 ps at SS and +75.4 ps at FF.
- The database is the same file in both timings, and the SPEF that sign-off extracts equals ``6_final.spef`` apart
  from its date line. Sign-off reads the same 17 Liberty files per corner, with the clock-gate condition removed
  from 10 arcs of each sequential library, and it sets on-chip variation, recovery and removal checks and gated-clock
  checks and reads the SPEF before and after the SDC. ``6_final.sdc`` timed with all of these still read -7.8 ps
  on the same 9 endpoints.

The library change matters only under case analysis. With the stock libraries and the ``func`` case values on the
flow SDC, OpenSTA stopped the clock at the clock gates and timed no hold on ``clk`` at all, and with the
``capture`` values no hold anywhere.

The smaller gap at FF (+0.7 ps in ``make measure`` against +1.9 ps) has another cause. ``6_final.sdc`` carries the
port budgets' reference register that the ECO chose on its own parasitics (``u_evict.odd_words[38]``), whose
clock arrives 3.0 ps before the mean at FF. Its worst path, ``req_addr[12]`` to ``u_pipeline.s1_addr[12]``, has
+3.7 ps in sign-off, which picks its reference again at each corner. This is no miss, and the fix below does not
touch it. In the table below the changed SDC reads +1.9 ps at FF only because it was read on the final database,
where another register is nearest the mean.

What the flow saw
-----------------

Every repair of the flow saw these endpoints on estimated parasitics and padded them. The repair on the tree
(``flow/cts_repair.tcl``, with the earliest change at 326.0 ps) began with one of them as its worst hold endpoint
and ended at its own 5 ps margin::

        0 |       0 |       0 |            0 |    +0.0% | -178.092 | -59667.621 | u_core_reset_sync.q$_DFF_P_/SE
    final |     172 |    5903 |            0 |    +4.9% |   5.001 |   0.000 | u_data_banks.g_bank[0].u_bank.u_macro/wdata_in[12]

and the stage's report after legalization read ``hold: worst slack -6.4 ps``. The ECO read the SDC again on the
routed tree, where the earliest change moved to 295.5 ps. Threshold swaps cannot help a path of input buffer and
hold buffers (``flow/eco.tcl``)::

    [INFO FLW-0921] ECO routed, slow: setup -43.6 ps (TNS -0.8 ns), hold -73.5 ps (TNS -14.0 ns)
    [INFO FLW-0921] ECO routed, fast: setup 292.7 ps (TNS 0.0 ns), hold -20.7 ps (TNS -0.7 ns)
    [WARNING FLW-0926] ECO found no cell left to swap on the hold path to u_load_queue.older[1][12]$_SDFFCE_PP0P_/SE.
    [WARNING FLW-0926] ECO found no cell left to swap on the hold path to u_load_queue.older[1][8]$_SDFFCE_PP0P_/SE.
    [INFO FLW-0921] ECO hold, slow: setup 2.0 ps (TNS 0.0 ns), hold -45.5 ps (TNS -0.8 ns)

The second run (``flow/eco_route.tcl``) gave 137 of its 152 buffered endpoints to scan-enable pins (134 of its 149
hold buffers) and judged them on the placement estimate of the new nets::

    [INFO FLW-0941] ECO hold at u_load_queue.older[1][8]$_SDFFCE_PP0P_/SE: -42.3 ps, 10.8 ps after 1 buffers
    [INFO FLW-0921] ECO hold_buffers, slow: setup 2.0 ps (TNS 0.0 ns), hold -6.5 ps (TNS -0.0 ns)
    [INFO FLW-0921] ECO hold_buffers, fast: setup 290.1 ps (TNS 0.0 ns), hold 2.0 ps (TNS 0.0 ns)

Nothing in the flow times the database after the ECO's route. Its last process ends with
``ECO routed the changed nets, this process in 35.5 min, with 0 violations left.``, and the final report
(``6_report.log``) holds extraction, IR drop and cell counts only, because ``SKIP_REPORT_METRICS = 1`` also skips
its timing. ``make measure`` is the first to time the routed ECO on the flow's constraints, and -7.8 ps appears
nowhere before it. On the final database, 176 hold buffers (13.0 µm²) sit on the ``scan_enable`` tree, 42 from the
repair on the tree and 134 from the ECO.

What is handed off
------------------

``make views`` copies the three mode SDCs and ``constraints/lsu_interface.tcl`` (``views-files``), and writes the
timing models from ``func`` and ``shift`` (``flow/view_constraints.tcl``, with ``scan_enable`` free and cut from
every path). Neither ``constraints/lsu_flow.sdc`` nor ``6_final.sdc`` leaves the block, so the integration sees
none of this constraint.

Fix
---

The earliest change of the test controls counts from the reference register, as for every other port, so that it
follows the mean arrival at each corner. OpenSTA keeps one reference pin for a port's delays on one clock edge, so
the latest change, which stays 470 ps after the rising edge at the pin, is given against the falling edge
(-118 ps). Both delays use ``-add_delay``, because a plain delay removes the other one and the flow reads the file
again on the built tree. The 1.1 database stays frozen, so the change is held for the next change of the base
layers and is not in ``constraints/lsu_flow.sdc`` yet::

    -set_input_delay -clock clk -max $scan_port_delay $test_controls
    -set_input_delay -clock clk -min [mean_clock_arrival clk fast] $test_controls
    +set_input_delay -clock clk -clock_fall -max [expr {$scan_port_delay - $clk_period / 2}] -add_delay $test_controls
    +set_input_delay {*}$core_clock -min 0 -add_delay $test_controls

with the comment above them saying why. We read the file before and after the change as the ECO reads it, both
corners in one OpenROAD run on the final database and its SPEF, with the SDC read twice. Written out and timed as
``make measure`` times it, the changed SDC gave the same figures, and the same worst endpoints, as sign-off.

.. list-table::
   :header-rows: 1

   * - Final database of ``release-1.1-repeat``
     - Hold SS (ps)
     - Hold FF (ps)
     - Setup SS (ps)
     - The 9 endpoints, SS / FF (ps)
   * - ``6_final.sdc``, as ``make measure`` times it
     - -7.8 (9 failing)
     - +0.7
     - +2.4
     - -7.8 to -5.8 / +52.9 to +105.4
   * - ``lsu_flow.sdc`` as it stands
     - -12.0 (11 failing)
     - +1.9
     - +2.4
     - -12.0 to -10.0 / +52.9 to +101.2
   * - ``lsu_flow.sdc`` with the fix
     - +10.2
     - +1.9
     - +2.4
     - +154.7 to +156.7 / +52.9 to +79.9
   * - its written SDC, timed as ``make measure`` does
     - +10.2
     - +1.9
     - +2.4
     - +154.7 / +74.7 (``older[1][8]``)
   * - sign-off, worst of the three modes
     - +10.2
     - +1.9
     - +2.4
     - constant, no check

Read on the final database, the flow SDC as it stands puts the earliest change at 291.3 ps, 4.2 ps before the
ECO's 295.5 ps, hence -12.0 ps. The latest change is timed as before. The worst setup path from ``scan_enable``
(a clock-gate enable) has +35.4 ps at SS and +353.0 ps at FF in both versions, and ``scan_mode`` has no timed data
path. Before the tree the fix gives an earliest change of 0 from the clock, as the flow had.

Not run or not checked
----------------------

- A flow run with the fix. How many of the 176 hold buffers on the ``scan_enable`` tree it would leave out, and
  how the repair on the tree and the ECO converge without them, is not known.
- Why the ECO's estimate of +10.8 ps at ``u_load_queue.older[1][8]$_SDFFCE_PP0P_/SE`` after its buffer became
  -7.8 ps on the routed wires, and why ``u_miss.buffer[0][339]$_DFFE_PP_/SE``, above the ECO's 2 ps threshold
  there, ended at -6.4 ps. The flow times nothing after the ECO's route, which is a gap of its own.
- Why ``release-pass`` measured +4.3 ps at SS with the same constraint.
- The integration notes (section Test) state that ``scan_enable`` rises while ``clk`` is low, but not when it falls
  or when ``scan_mode`` changes. The fix keeps the constraint's own assumption and does not rest on the protocol.
- ``capture`` and ``shift`` were not timed again here. Sign-off reports the same hold figures for them as for
  ``func``. The typical corner was not timed.
- ``make measure`` itself was not run. Our runs load the same database, SDC, SPEF and Liberty as its scripts.
