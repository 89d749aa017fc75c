Release 1.4: the acknowledge synchronizer on a scan chain
=========================================================

Release 1.3 cleared the two stages of the register port's acknowledge synchronizer asynchronously from the
synchronized core reset (Hondarribia-LSU design review, row G1). The stages are DFFASRHQNx1, and ASAP7 has no scan
flop with an asynchronous clear, so the scan swap left them plain and the stitch left them out of every chain. Full
scan was not met. Capture patterns had to mask ``reg_ack``, the pending request, the request level, the request
fields and ``reg_rdata``, and the chain check had been changed to leave both stages out (row G10). The chain check
now requires every flop outside the phase counter and the spares on a chain again. On the final database of
``release-1.3-hold`` it fails::

    FAIL  8584 of 8586 flops in a chain (0 through a scan mux), 2 test-control and 57 spare flops in none:
          missing u_regport.u_acknowledge_sync.q$_DFF_PN0_, u_regport.u_acknowledge_sync.stage1$_DFF_PN0_

Scan ECO
--------

A flow stage after the hold ECO (``flow/scan_eco.tcl``, 97f27b6) puts an ``AO22x1_ASAP7_75t_R`` in front of each
stage's D. A1 and A2 take the chain's data and ``scan_enable``, B1 and B2 the functional D and ``scan_enable``
through one ``INVx1_ASAP7_75t_R``. The first stage and then the second join the chain of their shift group at the
link that adds the least wire, legalization moves only the three new cells, and the changed nets are routed as in
the hold ECO. The stage extracts its result in a run of its own and fails on any setup or hold miss at either corner
(``flow/scan_eco_check.tcl``). The hold ECO now writes ``5_5_hold_final.odb`` and the scan ECO ``5_route.odb``. In
capture and functional mode ``scan_enable`` is 0, so both stages take their functional D, and ``scan_mode`` holds
their clear off in the test modes as before. The RTL does not change.

How it was run: in the clone of ``release-1.3`` (the stage hashes include the clone's path), moved to 97f27b6, on a
copy of the flow folder of ``release-1.3-hold``. That run's ``5_route.odb`` was copied to ``5_5_hold_final.odb``. The
hashes of every stage up to the hold ECO were unchanged, so ``make final`` ran the scan ECO and finish only. Eight
threads throughout.

The first start (run ``r14-scan-check``), at 97f27b6, routed the six changed nets in 36.7 min to 0 violations, and its check read no miss
(setup +7.3 ps at SS, hold +1.4 ps at FF), but the check's report of the new links then stopped on a misplaced
bracket::

    [INFO FLW-0922] ECO scan ECO, routed: 0 setup and 0 hold endpoints failing, 0 slew violations, after 3.0 min
    Error: scan_eco_check.tcl, 30 wrong # args: should be "report_pins net_name"

The stage wrote no ``5_route.odb``. 57c7901 corrects the call, which changes the stage's hash, so ``make final``
ran the whole stage again (run ``release-1.4-scan``)::

    [INFO FLW-0961] Scan ECO chains u_regport.u_acknowledge_sync.stage1$_DFF_PN0_, u_regport.u_acknowledge_sync.q$_DFF_PN0_
                    in chain 1 between u_load_queue.older\[5\]\[10\]$_SDFFCE_PP0P_ and u_regport.request_address\[0\]$_DFFE_PP_,
                    0.9 um of added wire.
    [INFO FLW-0963] Scan ECO removed the wires of 6 changed nets.
    [INFO FLW-0964] Scan ECO routed the changed nets, this process in 36.0 min, with 0 violations left.
    [INFO FLW-0921] ECO scan ECO, routed, fast: setup 324.2 ps (TNS 0.0 ns), hold 1.4 ps (TNS 0.0 ns)
    [INFO FLW-0965] Scan ECO link into u_regport.u_acknowledge_sync.stage1$_DFF_PN0_/D: setup 749.6 ps, hold 20.3 ps
    [INFO FLW-0965] Scan ECO link into u_regport.request_address[0]$_DFFE_PP_/SI: setup 987.4 ps, hold 23.0 ps

Legalization moved the three new cells by 1.6 µm at most. The flop ahead of the pair is a ``clk``-domain flop of
group 0, so in ``func`` its path to the first mux is a crossing that ``scan_enable`` blocks by case analysis.

Three checks of the stage and the chain check were seen to fail on bad inputs:

- the stage's end check, given the ECO's database of ``release-1.3`` with its hold misses as its result (probe
  ``scan-eco-check-limit``, at 57c7901, four threads): ``Error: scan_eco_check.tcl, 44 Scan ECO leaves hold -3.1 ps
  at fast.``
- the chain check on the final database of ``release-1.3-hold``, above
- the chain check on a copy of the splice whose first mux took its select from ``scan_mode``: chain 1 ended after
  the flop ahead of the mux (``0 scan loads``), and three items failed

Sign-off
--------

``make signoff`` at 5d5be0c, which changes no flow input of 57c7901, gave ``SIGNOFF PASS lsu-func: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record``, and all eight steps passed. The chain check on the
final database::

    pass  8586 of 8586 flops in a chain (2 through a scan mux), 2 test-control and 57 spare flops in none
    pass  chain lengths 536 to 538, spread 0.37% (at most 2%)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``release-1.3-hold``
     - ``release-1.4-scan``
   * - flops in a chain
     - 8,584 of 8,586
     - 8,586 of 8,586, chain 1 of 538
   * - setup SS; hold FF (func, capture and shift) and SS (sign-off)
     - +7.3; +0.9, +1.6, +1.6; +11.6 ps
     - +7.3; +1.1, +1.4, +1.4; +11.6 ps
   * - cells placed, cell area
     - 53,564, 7,988.2 µm²
     - 53,567, 7,988.5 µm²
   * - hold buffers, share of cell area
     - 6,399, 5.89%
     - 6,399, 5.89%
   * - staggered shift simulation
     - 4,292 edges
     - 4,300 edges
   * - equivalence; crossings
     - 8,611 registers, 291 outputs, 1,380 macro inputs; 10 of 10
     - the same
   * - functional peak, IR VDD and VSS
     - 58.3 mW, 1.559%, 1.255%
     - 58.3 mW, 1.559% (bank 7), 1.255% (tag macro 1)
   * - shift peak
     - 10.79 mW
     - 10.79 mW
   * - skew SS and FF (skew script), SLVT
     - 66.0, 30.4 ps, 7.9%
     - 66.0, 30.4 ps, 7.9%
   * - spares, worst reach
     - 570, 1.06%, 15.2 µm
     - 570, 1.06%, 15.2 µm
   * - wire length (sign-off)
     - 453,865 µm
     - 453,900 µm

The worst hold at FF is ``req_addr[6]`` into ``u_load_queue.addr[13][6]`` in every mode, as in
``release-1.3-hold``. With the six nets routed again it reads +1.055 ps in ``func`` (from +0.931) and +1.363 ps in
capture and shift (from +1.638). The new links themselves hold 20 ps or more.

``signoff run signoff/lsu.toml --release --out build/signoff/lsu-release`` on the same database ended::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS lsu-func: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off's ``exceptions`` figure counts 72 excepted endpoints where ``release-1.3-hold`` counted 74, with the same
13 exceptions; the breakdown by endpoint was not read. ``make views`` passed all seven steps, with the 132 compared
model arcs within 1.0 ps of the database and every tabled arc of the integration notes unchanged. ``make
timing-record TIMING_RUN=release-1.4-scan`` (``runs/timing-release-1.4-scan.txt``) equals sign-off's worst slack in
every mode and corner. ``make picture`` drew doc/layout.png from this database. CI in a clean clone at 5d5be0c
passed 8 of 8 steps, its chain check on the placed database with the splice applied.

Not run on ``release-1.4-scan``: a clean clone building every stage, the protocol models, the metal trial on the
new database, and the seed sweeps of the random runs. No ATPG was run, so the stuck-at coverage that the chained
stages give back is not measured. The congestion picture (doc/congestion.png) is the global route of
``release-1.3``, which this run shares.
