Hondarribia-LSU verification
============================

The design is verified at three levels. Two Murphi models check the ordering, replay and ownership rules before
the RTL (see Hondarribia-LSU protocol models). A Python reference model computes the expected result of every
load in the transaction cases under ``tests/cases/``. The self-checking testbench ``tb/lsu_tb.sv`` drives the
RTL at its ports, compares every load with a program-order golden memory, and models the bus interface with its
credit and ordering rules. It was written from the specification and the interface, not from the RTL.

Bench runs
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Contents
   * - ``test=workload``
     - store-queue depth, line fills, a committed backlog that includes line-crossing stores, bursts of
       line-crossing 16-byte loads that forward from it while two fills send a beat every cycle, the miss bound
       under crossing loads; prints ``loads_per_cycle``, ``drains_per_cycle``, ``load_hit_cycles`` and the power
       window, and fails the run when a figure misses its limit
   * - ``test=shift``
     - ``clk`` at 2.5 ns, ``scan_mode`` and ``scan_enable`` high, an alternating pattern on every ``scan_in`` bit;
       activity for the shift power peak
   * - ``test=reset``
     - core reset in mid-traffic, register-port reset in mid-transfer and with ``reg_ack`` high, the exact cycle of
       the first ``req_ready``, an access in the first cycle after each reset
   * - ``test=review``
     - register map, design-review faults R1 to R4, way and forwarding disable, replacement order over all 64 sets
   * - ``test=second_review``
     - second-review cases 1 to 6, case 5 swept over 17 issue cycles, case 6 in six variants including page
       crossings, and case 7, the pipeline model's head line request behind a waiting load
   * - ``test=thrash``
     - ten line-crossing loads over five line pairs of sets 63 and 0 with both ways enabled, which livelocked
       before the oldest-load reservation was added
   * - ``test=random``, seeds 1 to 5
     - five traffic profiles (bus stalls, credit starvation, page crossings, forwarding disabled, crossing-heavy
       with long commit holds), register writes on an asynchronous ``clk_reg``

Drains are not visible at the ports. The workload measures them through write-backs: the backlog stores all
write one dirty line, a probe load that misses in that set at a swept offset claims the line, and the write-back
shows how many stores had drained by then. The comment above the workload in the bench gives the method.

Mutants
-------

The sign-off mutation check draws 30 mutants over all modules and 20 in control logic. On the current RTL the bench
catches 28 of 30 and 18 of 20, two more being proved equivalent (the CI run of the current commit). Each survivor
was examined and has no honest test at the ports:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Survivor
     - Why no port-level test catches it
   * - ``lsu_test_clock``: phase counter bit 0 stuck at 0, and bit 1 stuck at 1
     - In RTL every register is on group 0 and ``scan_out`` is tied low, so the stagger is not visible at the
       functional ports, and on the scan-inserted netlist the same flops shift scan data. The staggered shift
       simulation on the final netlist is the check for this counter.
   * - ``lsu_regport``: a new request no longer waits for the returned acknowledge to be low
     - At 850 MHz against 100 MHz the acknowledge level falls within about 6 ns of the request level. The
       shortest legal ``rst_reg_n`` pulse and its synchronizer allow a new request only after that.
   * - ``lsu_miss``: a fill word already in its bank is written again
     - The same data goes into a line that is not yet valid, and no drain can reach that line before the fill
       buffer frees. Only the other fill buffer's writes are delayed, within the interface's 100-cycle bound.

An earlier draw on the RTL before the timing changes also left a store-queue mutant (the second entry of a
draining crossing store claiming every bank), which only delays fill-word writes within the interface's bounds.

Known weaknesses:

- The head line request's wait for a resource event (pipeline-model finding M1) passes its bench case, but the
  case did not fail when the wait was removed from a copy of the RTL, so no bench run proves that rule yet.
- Coverage is not yet part of CI, and the gate-level runs have not been made.
