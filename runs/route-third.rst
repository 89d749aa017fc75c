Third full pass: routed database, GDS and the first whole sign-off run
=====================================================================

The run ``third-pass`` is ``make final`` at commit c1f7765 in an empty build folder, eight threads, followed by
the whole ``signoff run`` with ``--record``, the shift-peak run of power and IR, ``make measure``, ``make views``,
the staggered shift simulation and the four-state reset simulations. Its inputs are those of the second full pass
(``route-second.rst``) with detailed routing bounded. It is the first pass with a routed database, fill, GDS and
extracted parasitics, and it is far from signed off.

Repeatability
-------------

Every stage up to detailed routing repeated the second pass exactly. The build folder was empty, so the run
started again from synthesis.

.. list-table::
   :header-rows: 1

   * - Stage
     - Second pass
     - Third pass
     - Wall time (third pass)
   * - detailed placement
     - 43,749 cells, 6,807 µm², 56.3%, worst setup +35.5 ps, hold -11.2 ps
     - the same
     - 12 min with synthesis and floorplan
   * - clock tree and repair
     - 50,919 cells, 7,855 µm², setup WNS 0.0, hold +3.8 ps
     - the same
     - 10 min
   * - global route, ten passes
     - 348 gcells over capacity
     - the same
     - 10 min
   * - detailed route, passes 0 to 5
     - 36,049 / 13,084 / 11,948 / 3,689 / 2,430 / 1,976 violations
     - the same
     - 1 h 59 min with pass 6

Detailed route
--------------

``DETAILED_ROUTE_END_ITERATION = 6`` runs seven search-and-repair passes, 0 to 6, and not the six that the
setting's comment in ``flow/config.mk`` had assumed. The last pass ended at 1,745 violations::

    [INFO DRT-0199]   Number of violations = 1976.
    [INFO DRT-0195] Start 6th optimization iteration.
    [INFO DRT-0199]   Number of violations = 1745.

The passes took 21.7, 26.3, 22.0, 16.9, 9.8, 7.4 and 7.9 minutes. Of the 1,745 violations, 1,637 lie between
*x* = 120 and 170 µm and *y* = 30 and 60 µm, the strip above bank 3 and the tag column, as in the second pass. By
type they are end-of-line keep-out 682, short 554, metal spacing 207, end-of-line spacing 159, cut spacing 104,
cut short 25 and recheck 14, and by layer M2 657, M4 384, M3 365, M6 136. The flow's antenna check after routing
found no net and no pin violation. Fill, the final report, extraction and the GDS took five minutes.

Whole sign-off run
------------------

``signoff run signoff/lsu.toml -j 10 --record`` took 25 minutes and ended::

    SIGNOFF FAIL lsu-func (not signed off): 20 passed; failed: rtl, routing, ir, drc, lvs, slack, clocks,
    electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lock, design, bench, coverage, mutants, gate-level simulation on the synthesized and final netlists, equivalence of
the final netlist with the synthesized one, structure, crossings, exceptions, SDC, constrained endpoints, corners,
parasitics, placement, macros, grid, size, power and the goals passed. ``runs/signoff.csv`` holds its figures.

Timing, worst slack by mode and corner (5% OCV, extracted parasitics, the macros on their typical view):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - ``func``
     - -385.6 (1,911 endpoints) / -15.1 (1) / +190
     - -44.1 (50) / -59.0 (72) / -65.4 (204)
   * - ``capture``
     - +5,114 / +5,218 / +5,275
     - -44.1 (50) / -59.0 (72) / -65.4 (203)
   * - ``shift``
     - +938 / +1,145 / +1,196
     - -44.1 (50) / -59.0 (72) / -65.4 (199)

The worst setup path at SS runs from ``u_pipeline.s2_line1[1]`` to ``u_tag_lookup.lru_write_way[1]``. Every
hold miss ends on a scan input (``SI``), from the fill buffers or the odd eviction words into the odd eviction
words. The failing items of the other checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Items that fail
   * - electrical
     - slew on 1,127 pins at SS (561 at FF), worst 1.162 ns on the ``SE`` pins of cloned clock gates against
       0.32 ns; capacitance on 2 pins, worst 59.7 fF against 46.1 fF; 8 ``scan_out`` ports driven without a buffer
   * - clocks
     - port skew at ``u_miss.fill_credit`` 87.2 ps at SS against 58.8 ps; clock-pin slew at TT 181.9 ps against
       60 ps on 29 of 8,486 pins (the odd eviction words)
   * - ir
     - 3.26% on VDD and 3.22% on VSS at tag macro 0, against 2.4%, on 52.93 mW (37.11 mW of it in the macros)
   * - routing
     - the router's violations by rule and layer, and 510 shorts
   * - drc
     - 50 markers in six rules that stock blocks do not break (M4 bend, M4 and M5 spacing, V4 and V5 spacing), on
       the 40 of 196 windows that the deck ran on
   * - lvs
     - 163 shorts, among them VDD to VSS
   * - rtl
     - 10 of 291 outputs (``reg_rdata`` bits), 1,181 of 7,939 registers and 1,240 of 1,380 macro inputs not
       matched or differing; 916 registers of the RTL and 625 of the netlist without a partner

The shift peak (``signoff run signoff/lsu.toml -D load=shift --only power,ir``) first stopped because the
workload string mixed the bench's run form with plusargs. With ``+test=shift +shift_period_ns=2.5`` it passed:
10.996 mW, and a static drop of 0.411% on VDD and 0.326% on VSS against 2.4%.

Worst paths
-----------

The worst setup path at SS (sign-off report of mode ``func``, clock path cut), where three long nets of the strip
carry 48.0, 46.1 and 35.8 fF::

      0.7247 ^ u_pipeline.s2_line1[1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      17.6522    0.2233    0.1559    0.8807 ^ u_pipeline.s2_line1[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      48.0120    0.0976    0.0592    0.9399 ^ place8696/Y (BUFx6f_ASAP7_75t_L)
      36.0925    0.2083    0.2672    1.2071 v _43478_/Y (INVx4_ASAP7_75t_R)
      ...
      46.1423    0.1489    0.0434    1.5970 v place7405/Y (BUFx3_ASAP7_75t_L)
       2.8360    0.1092    0.1929    1.7899 ^ _63929_/Y (AOI21x1_ASAP7_75t_L)
      ...
      35.8308    0.1018    0.0926    2.0154 ^ place6750/Y (BUFx5_ASAP7_75t_L)
                 0.2399    0.0754    2.0908 ^ u_tag_lookup.lru_write_way[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                     1.7052   data required time
                                    -0.3856   slack (VIOLATED)

The worst hold path at FF runs from one odd eviction word's flop to the next in its chain, both in group 2. The
launch clock arrives at 343 ps. The capture flop's leaf net adds 61.6 ps of wire delay at 185.5 ps slew, so the
capture clock arrives at 470 ps::

      0.3431 ^ u_evict.odd_words[253]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.3859 v u_evict.odd_words[189]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
      13   31.9500    0.0100    0.0245    0.4080 ^ clkbuf_3_6_0__41467_/Y (BUFx24_ASAP7_75t_L)
                      0.1855    0.0616    0.4696 ^ u_evict.odd_words[189]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                         -0.0654   slack (VIOLATED)

The worst clock-pin slew at TT (181.9 ps) is on an odd eviction word too, ``u_evict.odd_words[125]``, so the
leaf nets of those words in the congested strip are the likely cause of both. The full reports are written by the sign-off
run under its timing folder, one per mode and corner, and by ``make measure`` (``final_timing_slow.txt`` and
``final_timing_fast.txt``), which are not committed.

Project scripts on the final database
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - clock skew over every ``clk`` sink, extracted
     - 125.5 ps at SS (insertion delay 624.4 to 750.0 ps) and 139.2 ps at FF (328.5 to 467.7 ps), against 80 ps
   * - SLVT share, hold-buffer area, outline
     - 7.9%, 4.79% (5,155 buffers), 4.5:1, start 51.6%: pass
   * - final timing, one corner a run with its SPEF
     - SS setup -385.6 ps, TNS -137.7 ns, 1,939 endpoints; hold -52.3 ps, 148 endpoints. FF setup +53.3 ps;
       hold -65.4 ps, 205 endpoints
   * - staggered shift simulation, final netlist
     - pass: 16 chains of 530 or 531 flops, 4,244 shift edges, each group 1,061 pulses, 158 s
   * - four-state reset simulation
     - pass on the final and on the synthesized netlist
   * - hand-off views
     - GDS, LEF abstract, Liberty for ``func`` and ``shift`` at both corners, netlist, SPEF, SDC and scan definition

The final-timing script and the sign-off agree on the worst setup path at SS. Their endpoint counts differ
because the script reads the flow SDC, where the sign-off reads each mode's own.

Why setup collapsed after routing
---------------------------------

On the clock tree the worst setup slack was +5.5 ps on estimated parasitics. We timed the final database at SS
twice in one script, once on the placement estimate and once on the extracted SPEF::

    estimated from placement: setup WNS -15.3 TNS -109.2 n 25 | hold WNS -15.5 n 19
    extracted: setup WNS -385.6 TNS -137711.8 n 1939 | hold WNS -52.3 n 148

Over the 15,491 signal nets whose estimated wire capacitance exceeds 0.5 fF, the extracted wire capacitance is
1.35 times the estimate in total, and the ratio grows with the net: 1.15 below 2 fF, 1.33 at 5 to 10 fF, 1.41 at
10 to 20 fF and 1.51 at 20 to 50 fF. The clock nets read 1.20. On the worst path the long nets doubled (the
buffer after ``s2_line1`` drives 48.0 fF extracted against 22.9 fF estimated), and the path lost 407 ps. The
growth with length points at detours around the congested strip as well as a higher capacitance per micron than
the platform's estimate. Every repair of the flow saw the estimate, so none of it sized for the routed loads.

The slew misses have a second cause. The flow repairs slew and capacitance only at placement. On the clock tree
the scan-enable net to the cloned functional clock gates (93 loads from *x* = 41 to 246 µm on one ``BUFx6f``)
already read 574 ps of slew on the estimate, and 257 pins were over the limit, and nothing repaired them before
routing.

Not run or not judged
---------------------

- The DRC deck ran on 40 of the die's 196 windows, which the tool draws. Other windows were not checked.
- No ECO was run on this database. With 1,939 failing endpoints at SS and 1,745 routing violations, the fixes
  belong to the flow before routing.
- The cause of the ``rtl`` check's misses is not established. The final netlist is proved equal to the
  synthesized one (``equiv``), and the bench passes on the final netlist (``gatesim``). The points that do not
  match sit mostly behind clock gates: every macro clock pin, and the store queue's data registers. The same
  check on the synthesized database (run ``synth-rtl``, ``--only rtl`` with ``files.odb`` at ``1_synth.odb``)
  misses in the same way, 1,170 of 7,936 registers and 1,220 of 1,380 macro inputs, so the difference lies
  between the RTL and synthesis, or in the comparison, and not in the layout.

Next
----

- Raise the estimate that placement and the tree repair see to the extracted figure, and repair slew and
  capacitance on the built tree. Judge it at the clock tree and global route first (``rc-probe``).
- The routing hotspot over bank 3 and the tag column, with the IR drop at the tag macros, which stand in the
  middle of it.
- Hold on the scan paths into the odd eviction words, repaired again on extracted parasitics.
