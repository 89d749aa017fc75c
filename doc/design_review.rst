Hondarribia-LSU design review
=============================

Before any design work the plan was reviewed with only the requirements and the plan in hand, independently of its
writing. Concrete cases were worked through it step by step (area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, the design's own hazards), its budgets were
recomputed, and only faults that could be shown with a failing case were reported. These are R1 to R12. Cases S1 to S6 came from a
later reading of the plan and the requirements in which nothing was run. Every fix below is part of the
Hondarribia-LSU specification.

Each row names the test or run that covers it, by the bench's run names and the two protocol models. A test or run
that does not exist yet is marked planned.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - R1
     - A store records a hit in way 0 of set 9. Before it drains, a miss in set 9 refills way 0 with another line,
       and the drain writes into that line. A store that missed while both fill buffers were busy reaches the
       committed head with no way and never retries, which stops the drain.
     - high
     - Store-queue records follow every tag change (a claim clears hit, a fill completion sets hit and way). A
       committed head without a hit requests its line and drains only on a hit.
     - ``test=review`` (both sequences), ``model/lsu_pipeline.m``
   * - R2
     - A load to 0x2040 misses, a younger store to 0x2040 is accepted, and the load's replay forwards the younger
       store's bytes. A store accepted one cycle after a load is also visible to that load's S1 compare.
     - high
     - Older-store mask in each load-queue entry, taken at acceptance, cleared entry by entry on drain and used on
       every pass.
     - ``test=review``, ``test=random`` seeds 1 to 5, ``model/lsu_messages.m``
   * - R3
     - Dirty line V waits in the eviction buffer with ``evict_ready`` low. A load misses on V, its fill request
       goes out, and memory returns V without the stores that drained into it.
     - high
     - A fill request for the eviction buffer's line waits until ``evict_last`` is accepted, and the bus interface
       serves a fill after an earlier eviction of the same line.
     - ``test=review`` (``evict_ready`` held low), ``model/lsu_messages.m``
   * - R4
     - Two misses in set 5 both pick way 0 before the LRU bit moves, and the second fill overwrites the first line
       while its tag is valid. With way 1 disabled the two fills evict each other forever.
     - high
     - A fill buffer claims its way and moves the LRU bit off it at allocation, a claimed way is never a
       victim, and a miss with no eligible way waits.
     - ``test=review`` (both ways enabled, and way 1 disabled), ``model/lsu_pipeline.m`` (one-way form)
   * - R5
     - Every line-crossing access reads banks 7 and 0. Under back-to-back crossing loads their read ports are
       never free, a dirty victim is never copied, no credit is returned and the fill never starts.
     - high
     - A dirty victim takes one pipeline slot through S0 and reads all eight banks at once.
     - ``test=workload`` (crossing loads with a miss on a dirty victim, checked against a 150-cycle bound)
   * - R6
     - A phase counter behind group 0's gate sticks at 1. One stitched into a chain shifts three bits in four, and
       one reset from the scanned reset synchronizer starts shift from an unknown count.
     - high
     - The counter runs on ungated ``clk``, is held at 0 while ``scan_enable`` is low and takes no reset. With the
       group gates it stays out of the cut and of every chain.
     - planned: staggered shift simulation on the final netlist (group *g* pulses on edges 4\ *n* + *g* from the
       first shift edge), ``test=shift``
   * - R7
     - In shift the macro clocks run on ungated ``clk`` while the macro enables carry shift data. Every macro then
       reads and writes on half the edges (22 mW instead of 1 mW) and shift overwrites the arrays. On a free
       850 MHz clock the Liberty view charges 4.6 mW a macro even when idle.
     - high
     - Each wrapper gates its read and write clocks by their enables and holds both enables low while
       ``scan_enable`` is high.
     - planned: shift-peak power and IR run. The macro enables are not visible at the ports, so ``test=shift``
       only gives the activity
   * - R8
     - With 33.6 µm macros the strip north of the row is about 22 µm tall, and the whole load path placed there
       would fill it beyond 80% before the tree and repair.
     - medium
     - The load queue, pipeline control and the store queue's address part go west of the row, the fill and
       eviction buffers east. The strip keeps the lane data, byte select, merge, align and tag compare, about 54%
       by our count.
     - CI floorplan check (``make check-floorplan``): strip 64.6% after global placement
   * - R9
     - In ``func`` a 1.0 ns budget on ``scan_out`` leaves 141 ps for a group 3 chain end 150 µm from the west pins,
       and the SDFH SI pin has a setup check with no condition. In ``shift`` the register port's 4.5 ns leaves
       minus 2.0 ns.
     - medium
     - The limits bind the scan ports only in ``capture`` and ``shift`` and the register port only in ``func`` and
       ``capture``. In the other modes and in the flow's constraints those ports get 470 ps against ``clk``.
     - ``signoff run --early`` in CI (passes); planned: full timing in ``func``, ``capture`` and ``shift``
   * - R10
     - The kit Liberty charges each macro 1.345 pJ a clock edge on top of the added SRAM power, so with free clocks
       the peak grows from 67 mW to over 110 mW. The block has about ten bump sites for both rails, not a 50 µm
       grid for each, and scaling a reference figure gives about 3.7% against 2.4%.
     - high
     - Macro clocks gated (R7), grid budgeted for Liberty and added SRAM power together (80 mW), bumps alternating
       between VDD and VSS, M8 and M9 at a third coverage per rail, and the drop derived layer by layer (14.6 mV,
       2.1%).
     - planned: functional-peak and shift-peak IR runs
   * - R11
     - With the group gates at the west end, a group 3 flop far east sees about 200 µm of gated trunk while the
       macro clocks stay on the root, and the flops trail the bank clocks by about 250 ps.
     - high
     - Each group gate is placed at its group's centroid after the cut, the trunk stays one ungated net, and each
       macro's clock gates hang under its group's gate.
     - planned: the project's skew script over every ``clk`` sink, the sign-off port-skew check
   * - R12
     - With one request a cycle, a load every cycle leaves no slot for a store. Drains then come only from the
       queue's backlog, and both rates at 1.0 last at most as many cycles as the queue has entries (16).
     - medium
     - No change to the link. The tag macros have one read port each and a crossing load reads both, so a second
       request a cycle could not be looked up either. The figures are measured over the burst, as specified.
     - ``test=workload`` (``FIGURE loads_per_cycle`` and ``FIGURE drains_per_cycle``, both 1.000, the run fails
       below 1.0); the power window of 14 cycles with all four streams in each (row G4)
   * - S1
     - The eviction buffer is busy with line X. A miss on N claims dirty line V, which cannot be copied yet. A load
       from V then misses in the other way, and its fill request, compared only with the eviction buffer, fetches
       V from memory before V is written back.
     - high
     - A fill request also waits while its line is the other fill buffer's claimed dirty victim that is not yet
       copied, and after that while the line is in the eviction buffer.
     - ``test=second_review`` case 1, ``model/lsu_messages.m``
   * - S2
     - Credits carry no fill identity and beats come in request order. A younger fill with a clean victim returns
       its credits first, and the beats of the older fill then overwrite that fill's dirty victim in the banks
       before it is copied.
     - high
     - Beats go into a line buffer in each fill buffer, credits are returned in request order from the request's
       acceptance, and a fill writes the banks only after its victim is done.
     - ``test=second_review`` case 2, ``model/lsu_messages.m`` (holds by construction there)
   * - S3
     - A load misses and waits for its fill. A younger store to the same bytes is committed meanwhile, gets its
       line and drains, and the load's replay reads the younger store's data from the cache.
     - high
     - Each store-queue entry records the loads waiting at its acceptance (older-load mask), and a store drains
       only when they have all responded.
     - ``test=second_review`` case 3, ``model/lsu_messages.m``
   * - S4
     - A store to a dirty line records it as already dirty. The line is evicted and refilled clean before the
       store drains, the drain skips the dirty-bit write, and the next eviction drops the store's data.
     - high
     - A completed fill clears the already-dirty record in every entry on the filled line.
     - ``test=second_review`` case 4, ``model/lsu_pipeline.m``
   * - S5
     - A lookup reads the tag macro in the cycle in which a fill's tag is written, sees the old invalid word and
       allocates the line a second time. In the same way a store's late miss record overwrites the hit that the
       fill has just set.
     - high
     - Tag writes are held one cycle and merged into the S2 compare. A store recorded in the fill's completion
       cycle takes the fill's hit and way, and a load that misses on a line whose fill completes in that cycle is
       ready at once.
     - ``test=second_review`` case 5 (swept over 17 issue cycles), ``test=random``, ``model/lsu_pipeline.m``
   * - S6
     - With way 1 disabled, two line-crossing loads over the same two sets each evict a line that the other needs,
       and neither ever finds both halves in the cache on one pass.
     - high
     - The lines of the oldest incomplete load are never victims, except while it waits for a drain with
       forwarding disabled. The pipeline model checks this for deadlock.
     - ``test=second_review`` case 6 (six variants, page crossings included), ``model/lsu_messages.m``


Protocol model findings
-----------------------

Counterexamples from the models, and faults found by probing the RTL, each with the case it became.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - M1
     - Pipeline model, way 1 disabled. Load A waits for its fill. A committed crossing store needs, for its second
       line, the only way of a set that holds A's protected line. Its line request fails at S2 and is issued again
       on every cycle, so A never gets an S0 slot to replay and ``req_ready`` stays low.
     - high
     - A head line request that cannot allocate waits for a resource event, and only one is in S1 or S2 at a time.
       The RTL had both rules before the model found the case.
     - ``model/lsu_pipeline.m`` (``HEAD_REQUEST_WAITS``), ``test=second_review`` case 7, the model case
       ``tests/cases/model_head_request_starves_replay.txt``. Case 7 passes, but removing the wait from a copy of
       the RTL did not make it fail, so the bench does not yet prove this rule.
   * - P1
     - Both ways enabled, ten line-crossing loads over five line pairs of sets 63 and 0. A load whose line was
       evicted while it was younger becomes the oldest with nothing resident, and younger replays already in S1
       take every fill buffer and claimable way it frees. About 11,000 fills and no response. The protected lines
       also lagged the oldest load by one cycle.
     - high
     - The oldest load's reservation: while it waits for a fill buffer or victim, no other access allocates. The
       protected lines follow the oldest load in the cycle it becomes the oldest.
     - ``test=thrash`` (failed before the fix, passes after)


Review of the revised floorplan
-------------------------------

After the third full pass the floorplan changed from one central macro row to two bank clusters at the ends of the
south edge with a full-height centre, and the lane select moved to the clusters. The change was reviewed in the same
way, with the requirements, the revised plan and the run records of the first floorplan in hand, and its budgets
were worked through again. F1 to F4 are its faults. F5 is the fault that run ``fp-clusters`` then showed. The tag
pair that fixed F5 went through the same review, by a reviewer who had no part in it, and its faults are F6 to F8.
That review also worked through the S2 path from each tag macro to the farther end bank (135.3 µm against 131.2 µm
for the column), the tag write paths, the tag channels' pin access, the south pin pitch either side of the pair and
the static drop, and found them to hold on hand figures.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - F1
     - The strips hold only the fill words, eviction words, lane selects and register port, about 1,700 flops. The
       centre keeps about 6,800 of the 8,486 flops, 6,300 to 6,900 µm² of cells in about 7,000 µm² free against a
       placement target of 0.69. Regions are not fences, so the placer spills a unit the size of the store queue
       (4,240 flops) over a cluster, with about 400 more nets across its inner edge.
     - high
     - The store queue's lane data, its per-lane youngest-match select and the forward merge are split by lane half
       into the cluster strips (``lsu_store_lanes``, ``lsu_lane_select``), with the address search and control in
       the centre. Only 64 merged bits leave a cluster, and drain data stays in it. Region areas and densities are
       given in µm² in Hondarribia-LSU floorplan, section Regions.
     - ``test=clusters`` (fills back to back, drain and fill on one bank, forwarding from both lane halves,
       forwarding disable in one half), with coverage and mutants on the changed RTL; the floorplan check's region
       densities and crossing counts (``make check-floorplan``), on the cluster RTL in ``fourth-pass``
   * - F2
     - ``fill_data`` loads the fill-buffer words straight from the pins. With the words in the strips, a pin beside
       the tag macros is 170 to 220 µm from the farthest words. The south budget leaves about 460 ps at SS, and
       with the 1.4 to 2.1 times wire growth of the third pass the path ends between +70 and -65 ps. The path from
       ``evict_ready`` to the eviction chains' clock-gate enables grows the same way.
     - medium
     - Every beat is registered beside the pins and the words load a cycle later, with credits and beat order
       unchanged. The ``evict_ready`` path was budgeted (294 to 371 ps after routing against 344 ps), so its accept
       is registered too (Hondarribia-LSU specification, section South port paths).
     - port-budget slack at SS and FF on the extracted database of ``fourth-pass`` (sign-off ``slack``);
       ``test=clusters`` credit and beat-order checks
   * - F3
     - Below the top of the macros M2 and M4 are blocked at the tag column, so the east-west cut there is only the
       strip over it (about 650 M2, 530 M4 and 940 M6 tracks), and about 350 nets still cross it. No overflow was
       shown.
     - low
     - The nets across the tag macros are counted against those tracks in Hondarribia-LSU floorplan, section
       Tracks and crossings. The count of ``fp-clusters`` (1,628 nets, most below the macro top) showed the
       estimate too low, which is F5.
     - the global-route congestion map (``make congestion-picture``), runs ``fp-clusters`` and ``tag-pair``
   * - F4
     - With most flops in the centre, the cut between shift groups 1 and 2 falls near the tag macros, and the plan
       has no rule for which group clocks a macro there.
     - low
     - A macro's clock gates belong to the group whose *x* range holds the centre of its pin edge. The RTL connects
       them (even banks group 0, tag macros group 2, odd banks group 3), and ``flow/shift_groups.tcl`` stops the
       flow on a pin edge outside its gate's group.
     - the macro-group check of ``scripts/check_chains.py`` (``make check-chains``), seen to fail with bank 0's
       read clock gate moved to group 3; the staggered shift simulation on the final netlist (``make scan-sim``)
   * - F5
     - Run ``fp-clusters``: the stacked tag column is 33.6 µm tall, and 942 of the 1,665 nets across its middle
       after the clock tree have every pin below its top, where only M6 crosses. Global route left 1,616 gcells over
       capacity after ten passes, 659 of the 675 overflowing gcells over the column.
     - high
     - The tag pair: the two tag macros side by side at the centre of the south edge, tag 0 in R0 with its channel
       to the west and tag 1 in MY with its channel to the east, so that only 16.8 µm of the centre is blocked
       (Hondarribia-LSU floorplan, section Bank clusters).
     - run ``tag-pair`` (no overflow after ten passes, before and after the clock tree); the global route of
       ``fourth-pass``
   * - F6
     - Bank 0's 64-bit capture word runs from bank 0's read pins (*x* = 65.8 µm, below 10.3 µm) to the eviction
       port register beside the eviction pins east of the pair. Every pin of those nets lies below the pair's top
       (17.9 µm), where only M6 crosses, with about 205 tracks for 313 such nets in run ``tag-pair``.
     - low
     - None yet. Swapping the fill and eviction pins would keep that word west of the pair. The net count under
       the pair's top is measured on ``fourth-pass`` first.
     - the global route of ``fourth-pass`` (overflow and congestion map over the pair)
   * - F7
     - The floorplan check measured each tag channel's density up to the bank top (34.7 µm), while its blockage
       ends at the tag top (17.9 µm), so a crowded tag channel under a sparse centre could pass.
     - low
     - Each channel's box ends at its own macro's top (``scripts/check_floorplan.py``).
     - ``make check-floorplan``
   * - F8
     - The floorplan check's new items for the pair had not been seen to fail on a bad input.
     - low
     - Run on the stacked column's placed database (run ``fp-clusters``), the check failed three items: the upper
       tag macro off the south edge, the pair's orientation and abutment (both R0 at *x* = 141.75 µm), and the
       pair's centring (-3.00 µm). On the pair's probe (run ``tag-pair``) the same items pass.
     - ``make check-floorplan``


Review of release 1.2
---------------------

Release 1.2 adds CROSSING at register address 0x08 and a new ID by a metal-only change on the release 1.1 final
database. Before the change was made, its plan was read against the requirements, the interface, the RTL, the
spare cells and the sign-off configuration of the metal trial, independently of its writing, and its limits,
errors and mode changes were worked through. E1 to E3 were found. A fourth row, E4, came from the change's first
run, and a fifth, E5, from the random runs once they wrote CROSSING.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - E1
     - In both test modes the spare flop's reset term comes from the second stage of the core reset synchronizer,
       a scan flop that carries pattern data in shift. The bit then holds what its input logic gave at its group's
       last shift edge. In a capture pattern with CONTROL bit 2 loaded as 0, a crossing load in S2 and an
       overlap, the forward block, the pass, the parked state and a read of 0x08 are unknown.
     - medium
     - The bit's output is ANDed with ``~scan_mode`` before the S2 term and before the read data, by one spare
       NOR2 of a west cluster on the flop's inverted output. Functional behaviour is unchanged. The flop and its
       decode stay a test exclusion, stated in Hondarribia-LSU specification, section Test modes and clock
       gating.
     - ``make capture-check`` on the change's netlist (fails on a copy with the gate bypassed); the staggered
       shift simulation on the change's netlist; sign-off ``equiv`` with ``scan_mode`` held at 0
   * - E2
     - The spare-cell check of the hand-off views requires every spare input on its tie net and every output
       open. The spares that the change uses break that rule, so ``make views`` fails on the 1.2 database.
     - low
     - The check reads the change file, holds the spares it names to the file's nets, holds the rest to the
       present rules, and measures reach over the unused spares (``scripts/check_spares.py --change``).
     - ``make views`` on the change's database; the check fails on the 1.1 database with either change file,
       whose spare pins are still on their tie nets
   * - E3
     - The metal trial's configuration includes the design tables that name the 1.1 RTL, bench and model, and an
       included key cannot be set again. A configuration built the same way would run the bench, gate
       simulation, coverage, mutants and the rtl check on 1.1's sources. The 1.1 bench also expects 0x08 to read
       0 and ID 0x4C53_5501, so gate simulation would fail on the 1.2 netlist.
     - low
     - ``signoff/lsu_cross_forward.toml`` carries its own design tables, whose design file
       (``eco/cross_forward.json``) names the patched copy. The bench patch moves the unmapped-address case to
       0x0C and expects the new ID.
     - the change's sign-off run on ``signoff/lsu_cross_forward.toml`` (bench, gate simulation, coverage, mutants
       and rtl on the patched copy)
   * - E4
     - The first change file built the logic from every gate and the flop of cluster 0 and most of cluster 4. With
       the spare check reading the change file, the unused spares then left the west edge 26.8 to 29.3 µm from a
       spare NAND2, NOR2, AOI22, OAI22 and from the nearest buffer and flop 20.6 and 21.0 µm, against 20 µm.
     - low
     - The change takes one gate of each two-gate kind from each of clusters 0, 4, 1, 5, 2 and 6, and the
       one-gate kinds and the flop from cluster 1 alone, so every kind stays in clusters 0 and 4 and in cluster 5.
     - the spare check on the change's database (``make cross-forward-spares``)
   * - E5
     - While the oldest load waits for a drain with forwarding disabled, its protection and reservation are off.
       With one way disabled, a committed line-crossing store at the head of the queue and a younger load that
       needs other lines of the same two sets then evict each other's lines without end. Nothing drains, and
       the oldest load is not answered. CROSSING makes the wait common. Release 1.1 has the same fault under
       CONTROL bit 2
     - high
     - The drain hold: while the oldest load waits for a drain, no load allocates, and stores and line requests
       still do (Hondarribia-LSU specification, section Victims). It is built from a NAND2 of cluster 36 and a
       NAND2 and an inverter of cluster 27 on the reservation's input of the S2 allocation enable. Release 1.1
       keeps the fault as an erratum
     - the bench's random runs with CROSSING writes (seed 5 stalled without the hold); sign-off ``equiv`` on the
       change's netlist in run ``release-1.2``; the seed sweep in Hondarribia-LSU verification, section Random
       runs with CROSSING

Points worked through and found to hold: a write while a crossing load is parked (the new term enters where
CONTROL bit 2 does, so the drain wait, victim protection and reservation follow it, and a load parked when the bit
clears waits for the next drain of its older store, although what the wait does to forward progress was missed
there and came back as E5); each reset alone, in mid-traffic and in the first cycle after
it ends; the spare flop's clock on an ungated leaf of group 0, the leaf of CONTROL bit 2, so it is clocked in reset;
timing at SS, since the term joins the side input of the forward block and none of the 20 worst endpoints lies in
its cone; the spare supply of the west strip. A DFFHQNx1 output reaches the 320 ps slew limit at SS at about 27 fF,
about 150 µm of route. The flop's output runs no further than cluster 6, and the 100 µm to the S2 term is driven by
the spare buffer of cluster 1.

Review of release 1.3
---------------------

Release 1.3 lays the block out again from sources that carry release 1.2's function and mend the register port
across a core reset. G1 to G3 were found by probing release 1.2's register port with core resets in mid-transfer,
and G4 by counting what the functional-peak power window holds. The mend was then read against the requirements,
the interface and the RTL, independently of its writing, with a random bench of the register port that added
path delays, and G5 to G8 were found. The fixes of G5 to G8 are in the RTL and constraints that release 1.3 is
built from. G9 was found by sign-off's ``slack`` check on the first release build, and its fix is a flow stage.
G10 was found by reading the signed-off release against the requirement of full scan, and its fix is a flow
stage as well.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - G1
     - A write of 5 to 0x04 is held with ``reg_req`` high, and ``rst_n`` falls 10 to 27 ``clk`` cycles later. The
       acknowledge is already in the ``clk_reg`` synchronizer, so ``reg_ack`` rises about 19 ns after the core
       reset acted, the requester drops ``reg_req``, and CONTROL reads 0 after the reset. A read in the same window
       returns the value from before the reset
     - high
     - The synchronized core reset clears the acknowledge synchronizer asynchronously. The request is still
       pending, and is performed after the reset on the reset values
     - the case "register transfers across core resets" of ``test=reset`` (84 points with ``reg_ack`` rising in
       reset, 34 lost writes and 46 wrong reads on release 1.2's register port, none on release 1.3's)
   * - G2
     - A write of 5 is acknowledged, and a core reset of four cycles falls before the ``clk`` side has seen the
       request drop. The ``clk`` side captures the acknowledged request again after the reset, and CONTROL reads 5
       where 0 was due
     - medium
     - Only the pending request crosses, and ``reg_ack`` crosses to ``clk`` as well, so a capture waits for it
       to be low
     - the same case (28 points on release 1.2's register port, none on release 1.3's)
   * - G3
     - After a short core reset the request of a read is captured again and the read data register is reloaded,
       while ``reg_rdata`` loads from it on ``clk_reg`` under the acknowledge from before the reset. The qualified
       crossing's reason, "held on clk from the access until the next request", was then untrue
     - medium
     - G1's clear means that the value ``reg_ack`` returns was loaded at least two ``clk_reg`` edges after the
       last change. The reason is rewritten, and the case is not waived
     - sign-off ``crossings``; the read points of the same case
   * - G4
     - The functional-peak window held a drain and a fill beat together in 3 of its 26 cycles, because the
       committed stores waited behind a head store that waited for its own fill. The recorded 51.3 mW and
       1.422% were for a lighter load than requirement 8 defines
     - medium
     - The workload builds a 14-cycle window with a line-crossing 16-byte load, forwarding, a drain and a fill
       beat in every cycle, and checks each cycle
     - ``test=workload``'s ``WINDOW`` check; the functional-peak power and IR run of ``release-1.3``
   * - G5
     - In the first mend, the clear's fall reached ``reg_ack``, the pending request and the ``reg_rdata`` enable by
       different paths. With a clear 30 to 80 ps before a ``clk_reg`` edge and 50 ps between those paths, the
       pending request dropped while ``reg_ack`` stayed low and the port hung, or ``reg_ack`` rose with the request
       still pending and the write was repeated after the reset
     - high
     - Only ``reg_ack`` samples the cleared synchronizer while a transfer is out. The pending request drops an
       edge after ``reg_ack`` rises, and ``reg_rdata`` follows the read data register while the transfer waits
     - a random bench of the register port with added path delays, outside the repository (no failure on the
       revised RTL); the bench's sweep and ``reg_rdata`` monitor
   * - G6
     - The clear had the whole ``clk`` period as its bound. With the clear at 1.15 ns and 0.10 ns on to
       ``reg_ack``, ``reg_ack`` rose after the core reset had acted, and the acknowledged write read back 0
     - low
     - A maximum delay of 500 ps from the core reset synchronizer to the clear, with its reason in the
       constraints
     - sign-off ``slack`` and ``exceptions`` in every mode
   * - G7
     - The list of flops that capture unknown values in the test modes left out the request fields, which load on
       a start term that includes the unscanned synchronizer's output
     - low
     - The specification and integration notes list them
     - documents only
   * - G8
     - The crossing reasons said that the read data register changes only when the acknowledge level rises (it
       also loads in the edge where a core reset clears the level) and that the clear can never let ``reg_ack``
       rise (a clear close to an edge can, in the cycle before the core reset acts)
     - low
     - The reasons say both
     - sign-off ``crossings`` lists them
   * - G9
     - The ECO chose its hold buffers on the placement estimate of the nets that it changed. After one buffer on
       one load of ``req_addr[6]``'s input buffer, the estimate of that net judged its other loads at +4.7 to
       +9.1 ps; once routed and extracted, six of them missed hold at FF by up to 2.8 ps (run ``release-1.3``)
     - high
     - A hold ECO stage after the ECO (``flow/hold_eco.tcl``) lists every endpoint under 2 ps on parasitics
       extracted from the routed wires before any edit, gives each at least one hold buffer, routes the changed
       nets, and extracts again, until a round finds none under 2 ps; after two rounds that changed the
       database, a round that finds one under 0 ps fails the stage
     - run ``release-1.3-hold``
   * - G10
     - G1's clear made both stages of the acknowledge synchronizer DFFASRHQNx1, which has no scan twin, so the
       swap left them out of every chain. Capture patterns then had to mask ``reg_ack``, the pending request, the
       request level, the request fields and ``reg_rdata``, the stuck-at test lost the stages and the logic
       around them, and the chain check had been changed to leave them out, so full scan was not met
     - high
     - A scan ECO stage after the hold ECO (``flow/scan_eco.tcl``) puts an AO22 in front of each stage's D,
       selected by ``scan_enable``, and chains both stages in order in group 0. The chain check again requires
       every flop outside test control and the spares on a chain. G7's list no longer applies
     - ``scripts/check_chains.py`` and the staggered shift simulation on the final database of run
       ``release-1.4-scan``; sign-off ``equiv`` and ``crossings`` on the same database

Points worked through and found to hold: the 6-cycle handshake bounds (``reg_ack`` rises by the fourth
``clk_reg`` edge and falls by the third); the release of the clear, since the acknowledge level stays low from the
first reset edge until two ``clk`` edges after the synchronized reset rises; a register reset alone, where the
start term's wait for the returned acknowledge keeps a stale acknowledge from completing the next transfer; the
request fields, stable for at least two ``clk`` edges before a capture; CONTROL and CROSSING through a register
reset; the test modes, where ``scan_mode`` holds the clear off. A clear that lands within a flop's setup and hold
window of a ``clk_reg`` edge can leave ``reg_ack`` metastable there. It resolves within the ``clk_reg`` cycle, and
either outcome is allowed in that cycle.
