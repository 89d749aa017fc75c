Equivalence miss on the macro clock gates
=========================================

Sign-off's ``equiv`` check on the fourth pass (``fourth-pass``, run with ``--only`` on the final database) failed on
twelve registers and twelve macro inputs, while ``rtl`` proved the same final netlist equal to the RTL:

.. code-block:: text

   registers  fail  12 of 8607 registers' next states differ from the synthesised netlist:
                    u_data_banks.g_bank[1].u_bank.u_read_clock_gate.u_icg, ... and 7 more
   clocks     pass  8584 of 8584 registers' clocks and edges proved equal to the synthesised netlist
   macros     fail  12 of 1380 macro inputs differ from the synthesised netlist:
                    u_tag_lookup.g_macro[1].u_tag.u_macro/rclk, ... and 7 more

Cause
-----

``points.txt`` lists the read and write clock gates of banks 1, 3, 5 and 7 and of both tag macros, and the ``rclk``
and ``wclk`` pins that they drive. These are exactly the gates that ``flow/shift_groups.tcl`` moved after placement
from the clock of shift group 0 onto those of groups 3 and 2 (log line FLW-0905 of that run). The even banks' gates,
which stayed on group 0, pass. So do the flops that the same script moved to groups 1 to 3, whose clocks the check
traces through every gate to ``clk``.

In the synthesized netlist such a gate is clocked through group 0's gate, in the final netlist through group 3's.
With ``scan_enable`` held at 0 every group gate is enabled, so the two clocks agree once the group gates' latches
have loaded. The latches are separate state elements, though, and a macro gate's latch and the macro's clock pin are
compared as functions of them. From a start state in which group 0's latch is open and group 3's is closed, the two
netlists clock the macro differently for one cycle. We take this as the reason for the twelve points. The tool's
report names the points only, and this reading rests on which points fail and which pass.

Fix
---

The macro gates' groups follow the floorplan, not the cut: the even banks sit in the west cluster, the odd banks in
the east cluster and the tag macros at the centre. The RTL now clocks each macro's gates from its group (even banks
group 0, tag macros group 2, odd banks group 3), so that synthesis and layout have the same clocking. The flow script
no longer moves the gates. It computes the group of each macro's pin edge as before and stops the flow if the gate
is on another group's clock. The bench passes on the changed RTL (run ``rtl5-bench``: lock, design and bench).

The stop was seen to fire on a bad input: see Check below.

Check
-----

In run ``fifth-pass`` the placement stage passed the rule with the RTL's connections::

    [INFO FLW-0905] Macro gates by pin edge (orientation, edge x in um, group): u_data_banks.g_bank\[0\].u_bank.u_macro
    MY 65.8 g0, u_data_banks.g_bank\[1\].u_bank.u_macro R0 213.7 g3, ... u_tag_lookup.g_macro\[0\].u_tag.u_macro R0
    133.7 g2, u_tag_lookup.g_macro\[1\].u_tag.u_macro MY 145.8 g2
    [INFO FLW-0902] Shift groups of 2146 2145 2146 2145 flops, cut at x = 85.4 122.2 189.2 um, ...

For the bad input, the script ran again on that run's placed database after its 1,755 group 1 to 3 sinks had been
put back on group 0's clock, as synthesis leaves them. With bank 0's read gate also moved onto group 3's clock, it
stopped::

    u_data_banks.g_bank\[0\].u_bank.u_read_clock_gate.u_icg is on the clock of shift group 3, but its macro's pin
    edge at x = 65.8 um lies in group 0 (cuts at 85.4 122.2 189.2 um)

Without that move, the same input passed the rule and printed the same FLW-0905 line. That control run stopped
later, in the tie-cell step, on the ties that the first pass through the script had already replaced. That step
does not belong to this check.

Not checked
-----------

TBD
