Clock tree: skew of the gated subtrees
======================================

The tree of the second full pass missed the 80 ps skew target at both corners (105.0 ps at SS, 117.2 ps at FF on
estimated parasitics). We rebuilt its clock-tree database from commit c1f7765 (same figures as ``second-pass``) and
took it apart with a dump of every clock net and sink. All runs below are scratch runs of the ORFS clock-tree stage
and the repair after it, started from the same ``3_place.odb`` with two threads, and every skew figure is
``scripts/clock_skew.tcl`` on that run's ``4_cts.odb``.

Cause
-----

The tree builder makes one tree per gated net: the root to the four group gates, and under each group gate a tree
of its functional and macro clock gates, a register tree of its own flops, and a tree under each functional gate
(about 190). The 20 macro gate nets have one sink each and are left unbuffered::

    [WARNING CTS-0041] Net "u_data_banks.g_bank\[5\].u_bank.read_clock" has 1 sinks. Skipping...
    [INFO CTS-0033] Balancing latency for clock clk
    [INFO CTS-0036]  inserted 124 delay buffers

Only the latency balancer relates these trees. It takes the mean arrival of every subtree from one timing snapshot,
aims all of them at the latest one, sizes chains of BUFx24 from its characterization and never times them again.
Its debug output put the latest subtree at 639.6 ps (with the 5% derate): the register-port flops, reached through
the clock mux from group 0's tree, which the skew script does not count because they run on ``clk_reg`` with
``scan_mode`` at 0. Most subtrees needed 75 to 200 ps. Timed again on the built tree in the builder's own view (M5
wires, SS, 5% derate), the chains of group 3's gated subtrees delivered about 45 ps of the 106 to 113 ps they were
sized for, while group 0's gated subtrees got 149 ps of 122 ps. The means of the 217 subtrees spread over 99.4 ps
at SS, so a few outliers do not explain the miss. With the builder's own M5 wire estimate the tree still shows
96.6 ps at SS.

Two smaller effects add to it:

- Each macro pin (25 fF) is driven by an ICGx1 alone, 178 ps at SS and 74 ps at FF. The macros scale 1.77 from
  FF to SS against 1.6 for the flops, which is why banks 5 and 7 are the earliest sinks at FF.
- Group 1's register tree spreads 65 to 69 ps by itself. One of its upper nets carries 17 leaf buffers over
  127 µm of wire, and its last cluster takes 10 flops across 58 µm, among them ``u_miss.fill_credit``.

Fix
---

``flow/cts_balance.tcl`` runs before the repair. It removes the builder's delay chains and matches the subtrees top
down on the skew script's own timing: a clock cell whose whole subtree ends more than 20 ps before the latest sink
gets a chain of BUFx2 in front of it, and its cells below are judged with that delay counted. Every pass legalizes
the chains and times the tree again, and each chain grows or shrinks by whole buffers. In ``skew-balance`` the
fifth pass ended at 32.1 ps at SS, and the repair and legalization after it left 43.6 ps.

``flow/cts_setup.tcl`` puts a BUFx4 between each macro clock gate and its macro pin before the tree is built, which
brings gate and buffer to about 85 ps at SS and 43 ps at FF. It also clears the 20 max-slew violations that the
macro gates' outputs had at SS (389 ps against 320 ps).

A BUFx2 chain scales 1.8 from FF to SS, against 1.6 for the tree, whose latency is partly wire. A chain sized at SS
alone is early at FF in proportion to its length. The longest one, about 500 ps in front of the two phase-counter
flops on ungated ``clk`` near the pin, left them 36 ps early at FF in ``skew-macro``. In ``skew-corners`` each
chain takes the length with the smaller worst error of the two corners. The counter then stands 20 ps after the
rest at SS and 14 ps before it at FF, and sets both figures::

    PASS: clock skew 53.2 ps at the slow corner (target at most 80 ps), insertion delay 563.2 to 616.4 ps
    PASS: clock skew 38.8 ps at the fast corner (target at most 80 ps), insertion delay 328.4 to 367.3 ps

Without the two counter flops, the other 8,482 sinks span 33.6 ps at SS and 24.4 ps at FF.

.. list-table::
   :header-rows: 1

   * - Run
     - Skew SS (ps)
     - Skew FF (ps)
     - Insertion SS (ps)
     - Setup WNS (ps)
     - Hold worst (ps)
     - Hold buffers
     - Clock buffers (µm²)
   * - ``second-pass`` tree
     - 105.0
     - 117.2
     - 576.3 to 681.3
     - 0.0 (265 failing before repair)
     - +3.8
     - 5,155, 4.79%
     - 1,375 BUFx24, 601.4
   * - ``skew-balance``
     - 43.6
     - 57.9
     - 610.6 to 654.2
     - 0.0 (59)
     - -1.8
     - 6,610, 6.03%
     - 1,251 BUFx24 and 1,281 BUFx2, 640.6
   * - ``skew-macro``
     - 39.5
     - 64.2
     - 565.8 to 605.3
     - 0.0 (14)
     - +1.7
     - 6,346, 5.79%
     - 1,251 BUFx24, 1,346 BUFx2 and 20 BUFx4, 647.4
   * - ``skew-corners``
     - 53.2
     - 38.8
     - 563.2 to 616.4
     - 0.0 (15)
     - +2.5
     - 6,279, 5.75%
     - 1,251 BUFx24, 1,050 BUFx2 and 20 BUFx4, 625.8

Not checked
-----------

- Every figure rests on estimated parasitics. The balancing uses the platform's clock wire estimate (51 ohm/µm),
  as the skew script does, while the tree builder and the repair use M5 (19 ohm/µm). Timed with M5 wires, the
  other 8,482 sinks span 49.0 ps at SS and 25.7 ps at FF in ``skew-corners``, but the counter, whose chain has no
  wire in it, stands 75 ps after them at SS (123.6 ps in all). The routed tree must be measured on its SPEF before
  the target is taken as met. A variant that matched both wire estimates at once stalled at 87 ps (M5, SS) and
  69 ps (platform, FF) in a scratch tree without repair, and was not taken further.
- Hold buffers rose from 4.79% to between 5.75% and 6.03% of cell area, and ``skew-balance`` ended at -1.8 ps. We
  have not separated the causes. The chains lengthen the clock paths below the common point, which the 5% derate
  charges to hold, and the repair times the clock wires with M5, where the tree is less well matched.
- A max-slew, capacitance and fanout check with the flow SDC on estimated parasitics found no violation on a
  clock net in ``skew-corners`` (20 on the macro gates' outputs before). The 237 slew violations left are on
  ``scan_enable`` and repair buffers, as before (257).
- No run went past the clock tree: no global or detailed route, extraction, sign-off, shift simulation or
  equivalence check. The clock-pin slew target at the typical corner was not checked.
