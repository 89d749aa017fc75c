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
     - store-queue depth, line fills, committed backlogs of 16-byte stores held by a load that misses, one with
       line-crossing stores and one of single-entry stores, bursts of line-crossing 16-byte loads that forward
       from them, two fills sending a beat every cycle in the power window, the miss bound under crossing loads,
       and a stream of committed line-crossing stores that refills a full store queue (see `Crossing store
       stream`_). It prints ``loads_per_cycle``, ``drains_per_cycle``, ``load_hit_cycles`` and the power window,
       and fails the run when a figure misses its limit or a cycle of the window lacks part of the peak (see
       `Power window`_)
   * - ``test=shift``
     - ``clk`` at 2.5 ns, ``scan_mode`` and ``scan_enable`` high for 2,400 test edges, each chain's ``scan_in`` bit
       set before its group's edges, alternating from pulse to pulse in the first 400 edges (activity for the shift
       power peak) and random after them, register reads throughout; every output bit must change on the edges of
       one shift group only (see `Shift stagger`_)
   * - ``test=reset``
     - core reset in mid-traffic, register-port reset in mid-transfer and with ``reg_ack`` high, the exact cycle of
       the first ``req_ready``, an access in the first cycle after each reset, register transfers swept against
       core resets (see `Register port across a core reset`_)
   * - ``test=review``
     - register map, design-review faults R1 to R4 (R1 also with a claim of the other way in the store's set, at
       every store-queue entry and from either half), way and forwarding disable, a load that takes the tag of
       a response in the response cycle, replacement order over all 64 sets
   * - ``test=second_review``
     - second-review cases 1 to 6, case 5 swept over 17 issue cycles, case 6 in six variants including page
       crossings, and case 7, the pipeline model's head line request behind a waiting load, swept over 11 cycles
       and once with the oldest load's fill held
   * - ``test=thrash``
     - ten line-crossing loads over five line pairs of sets 63 and 0 with both ways enabled, which livelocked
       before the oldest-load reservation was added
   * - ``test=random``, seeds 1 to 5
     - five traffic profiles (bus stalls, credit starvation, page crossings, forwarding disabled, crossing-heavy
       with long commit holds), register writes on an asynchronous ``clk_reg``
   * - ``test=clusters``
     - fills back to back into both fill buffers, a second fill request taken during the first fill's beats,
       drains meeting fill words on every bank, forwarding from different entries in lanes 0 to 7 and 8 to 15,
       and forwarding disable with an overlap in one lane half (see `Bank clusters`_)

Drains are not visible at the ports. The workload measures them through write-backs: the backlog stores write
one dirty line and the line after it, a probe load that misses in that set at a swept cycle claims the line, and
the write-back shows how many stores had drained by then. The comment above the workload in the bench gives the
method.

Every run also holds the register port to its round trip at 850 MHz: ``reg_ack`` must follow ``reg_req`` within
six ``clk_reg`` cycles each way. The RTL takes three. The bound is not applied in shift, nor for eight
``clk_reg`` cycles after either reset, where the interface allows one extra round trip.

Power window
------------

The functional power peak is back-to-back line-crossing 16-byte loads with forwarding, plus a store drain and a
fill beat every cycle (Hondarribia-LSU specification, section Power and static IR drop). The sign-off power and IR
run takes the activity of ``test=workload`` between its figures ``workload_start_ns`` and ``workload_end_ns``.
They bracket 14 cycles of the run's last iteration, from the rising edge before the first cycle to the rising edge
that ends the last, and every one of those cycles holds all four parts of the peak.

The last iteration is built this way:

- A gate load misses, and 14 committed 16-byte stores follow it. Each lies inside one line, so it takes one
  store-queue entry and writes three bank words. No store drains ahead of an older load, so the backlog waits
  for the gate load. Thirteen stores write the victim line, the first six in words 5 to 7 and the other seven in
  words 0 to 2. The last one writes words 0 to 2 of the line after it, which misses and sends the second fill
  request.
- The gate fill's beats go in first. The burst of crossing loads starts behind the gate load's replay, and the
  backlog drains one store a cycle from the gate load's response cycle, which is the first cycle of the window.
- The second fill's beats are held until that cycle. The first load of the burst misses in its second line and
  takes the freed fill buffer, so the third fill's beats follow the second's with no gap. That load answers
  after the window.
- The loads cross from the line below the victim into it and read at least its bytes 0 and 1. The thirteenth
  store covers bytes 1 to 16 and drains in the window's thirteenth cycle, so every load in the window forwards.

The window cannot be longer. The link takes one request a cycle and the loads take every slot, so every drain in
the window comes from the backlog. A request of either kind is accepted only while two store-queue entries are
free, so at most 14 committed stores can wait in the 16-entry queue while loads are accepted. Row R12 of the
design review puts the bound at the 16 entries, and this rule takes two off it. A line-crossing store takes two
entries and would cost a cycle, so the backlog holds single-entry stores only. The second and third fills give 16
beats, which cover the 14 cycles.

The drains cannot be wider. A store takes one entry only when it stays inside one line, and 16 bytes inside one
line span at most three 8-byte words, so three bank words is the most that one drain can write. A line-crossing
store also writes at most three and takes two entries. The 14 drains of the window write 42 bank words (banks 5 to
7 in its first six cycles, banks 0 to 2 after them), where the single-byte stores wrote 14. That is one bank write
a cycle more than the power estimate assumes for the drain (Hondarribia-LSU specification, section Power estimate).
The tail store drains only once its own fill has written all eight words, and drains win the bank write ports. The
split at the sixth store leaves banks 0 to 2 free while fill words 0 to 2 arrive and banks 5 to 7 free while words
5 to 7 arrive. With the split after the fourth store, word 2 arrived in the first cycle of the drains into banks 0
to 2 and waited for them to end, and the tail store drained three cycles after the window.

The run checks the window cycle by cycle, prints one ``WINDOW`` line with the count of each part, of the cycles
that hold all four and of the bank words written by drains in the window, and fails when any cycle lacks a part.
A drain's bank words are the 8-byte words that its store covers. A part is counted in cycle *c* as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Part
     - Counted in cycle *c* when
   * - load
     - a line-crossing 16-byte load is accepted in *c*
   * - forwarding
     - the load in S3 in *c* (accepted in *c* - 3) answered on that first pass and overlaps a backlog store that
       drained in its S2 cycle (*c* - 1) or later. Until that drain the store's bytes were only in the store queue.
   * - drain
     - the sweep's probe with its S2 in *c* saw one more backlog store drained than the probe with its S2 in
       *c* - 1
   * - fill beat
     - ``fill_valid`` is high in *c*

The drains come from the power sweep, which repeats the last iteration up to a probe load at 18 points, one cycle
apart and counted from the gate fill's last beat. The sweep leaves out the third fill, because each probe needs a
free fill buffer for its claim, and nothing that the backlog waits on depends on that fill. The last four probes
cross into the line after the victim to show the fourteenth store. Every iteration must replay the gate load the
same number of cycles after its fill's last beat, and the last iteration's own probe must find all thirteen stores
of the victim line drained.

.. list-table:: ``WINDOW`` lines
   :header-rows: 1
   :widths: 45 55

   * - Bench run
     - Line
   * - ``test=workload`` at commit af1c430, with the check added to a copy outside the repository
     - ``WINDOW cycles 26 loads accepted 26 forwarding 21 drains 9 fill beats 16 all four 3``
   * - ``test=workload`` at commit 8931a83
     - ``WINDOW cycles 14 loads accepted 14 forwarding 14 drains 14 fill beats 14 all four 14``
   * - ``test=workload`` at commit a73474e
     - ``WINDOW cycles 14 loads accepted 14 forwarding 14 drains 14 fill beats 14 all four 14 drain bank words 42``

The check still fails on a broken window. We held back one fill beat in the window's sixth cycle, in a copy of the
bench outside the repository, and the beat went out a cycle later. The run printed ``window cycle 5: load 1
forwarding 1 drain 1 fill beat 0`` and ``WINDOW cycles 14 loads accepted 14 forwarding 14 drains 14 fill beats 13
all four 13 drain bank words 42`` and failed.

In the old stimulus a head store waited for its own fill, so nothing drained until that fill's eight beats were in,
and the fills ended before the drains did. The count of 9 there leaves out the head store's own drain, because it
wrote a line that no probe claimed.

The throughput figures are measured over two bursts that share this method. The run starts with a throughput sweep
of 14 iterations, whose backlog holds 10 stores in 13 entries. Every third store crosses from the victim line into
the resident line after it, so three of them drain as pairs, and there is no tail store and no second fill. The
power sweep and the last iteration follow it.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Figure
     - Measured over
     - Value at a73474e
   * - ``loads_per_cycle``
     - every burst of both sweeps, and the last iteration's burst without its first load, which misses
     - 1.000
   * - ``drains_per_cycle``
     - each sweep's probes from the last one that saw no store drained to the first one that saw the whole backlog,
       and the crossing store stream. The figure is the lowest of the three rates, and all read 1.000
     - 1.000
   * - ``load_hit_cycles``
     - every load of the run that answers on its first pass
     - 4

A pair counts as one drain, so a line-crossing store that took two cycles to drain would bring the throughput
sweep's rate below 1.0 and fail the run.

The window leaves out:

- Drains seen in the last iteration itself. They come from the sweep, which differs from it in the third fill and
  in the four loads before each probe, which read another line to keep the victim line free for the claim.
- A load response in every cycle. The load that opens the third fill misses, so the window's second cycle has no
  response.
- Pair drains. No line-crossing store drains in the window. Pairs are covered by the throughput sweep.
- Other queue sizes. At ``SQ_ENTRIES`` below 16 the last store would wait for the second fill, and the check would
  fail.

We also ran the last iteration once with internal signals printed, in a copy outside the repository. It showed a
drain, a fill beat and forwarded lanes in S3 in each of the 14 cycles, fill words written into all eight banks
within the window, and both tag macros read in every cycle. For the wide backlog a second copy printed the bank
write enables of every drain. It showed 14 drains in the 14 cycles, six into banks 5 to 7 and eight into banks 0
to 2. The power and IR runs were not repeated on either window.

Crossing store stream
---------------------

A line-crossing store takes two store-queue entries and must free both in one drain (Hondarribia-LSU interface,
section Commits). The sweeps above cannot show a store whose entries drain in two cycles from one particular entry,
because their crossing stores need not start at every entry. The workload run therefore ends with two streams of
16-byte crossing stores between two resident dirty lines:

- Eight stores are sent uncommitted, which fills all 16 entries.
- Commits then go out one a cycle in order, and 18 more stores are offered one a cycle. Each drain frees two
  entries and the next store takes them, so the queue stays full and every store after the first must be accepted
  in the cycle after the one before.
- The second stream starts behind one single-entry store, so its pairs start at the odd entries where the first
  stream's start at the even ones, and every entry starts a pair in one of them.

A pair that drained one entry at a time would leave one entry free for a cycle, and ``req_ready`` would be low in
that cycle. The run fails on any such cycle, and the stream's rate (stores accepted over cycles, after the first
store of each stream) joins ``drains_per_cycle``. Both lines are read back afterwards against the golden memory.
On the RTL the 34 stores after the first of each stream went in with no gap (1.000).

Bank clusters
-------------

The lane select and the forward merge are made in the two bank clusters (lanes 0 to 7 read the even banks, lanes 8
to 15 the odd ones), the store queue's lane data is split by lane half, and ``fill_data`` is registered beside the
south pins, so that the fill-buffer words load a cycle later. Nothing changes at the ports, so the
``test=clusters`` run holds the same rules as the other runs, in the cases that this change could break:

* Fills back to back. Two fills are outstanding, and the bench holds the beats until both requests have their
  credits and then sends all sixteen with no idle cycle between the two fills. The misses are in an even and an odd
  set, in both ways of one set, and in both halves of one crossing load, which takes both fill buffers in one pass.
  Fills cannot interleave, because the interface serves them in request order, eight beats each. A second sweep
  takes the second fill request 1 to 12 cycles after the first while beats follow credits at once, so that short
  delays give back-to-back beats and one delay puts the request in the cycle of the first fill's last beat. Each
  case checks one request per line, exactly 16 credits for the two requests and none before the cycle after its
  request, the miss status, the 100-cycle miss bound, and the data of both lines afterwards.
* Drain and fill on one bank. Twelve committed 16-byte stores drain into a resident line and the next one, two
  banks each and every bank in turn, while the fill of the other way of the same set waits for its write ports.
  Commits and fill beats start -6 to 10 cycles apart. Drains take the write port first, and both lines must read
  back whole afterwards.
* Forwarding from both lane halves. In seven scenarios the youngest older store for lanes 0 to 7 is a different
  entry from the one for lanes 8 to 15, older in some and younger in others, with cache bytes between. They cover
  an aligned load, a misaligned load in one line, line-crossing loads with either line in either lane half, one
  store over both halves with a younger one in each, and the sign byte forwarded from either half. Stores that hold
  the load's lanes in another chunk or in the other line must not forward. Each scenario starts at store-queue
  entry 0 and again across the end of the queue, and the two crossing ones also run across a page. The loads run
  behind the stores, again behind a younger store over their bytes, eight times back to back while the stores
  drain, and once from the cache.
* Forwarding disable in one lane half. With forwarding disabled, four loads overlap an older store only in lanes 0
  to 7 or only in lanes 8 to 15, from either line of a crossing load, and must wait until the store drains. Two
  loads whose lanes match a store in another chunk must answer on their first pass.

The transaction cases ``forward_lane_halves``, ``fills_back_to_back`` and ``drain_meets_fill`` give the reference
model's results for the same situations, and two of them are checked by hand in the model's tests.

We made each check fail on a copy of the RTL with one fault, built outside the repository with the sign-off
bench's Verilator options (C++ at -O0) and run with every bench run. Every copy was deleted afterwards.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Fault in the copy
     - Failure in ``test=clusters``
     - Other runs that failed
   * - ``lsu_miss``: the beat order moves to the next fill one cycle after the last beat, so a first beat with no
       gap before it is counted into the fill before
     - fills back to back, first variant: the load of the second line is never answered (load bound, then the
       watchdog)
     - every run except shift
   * - ``lsu_miss``: the fill-buffer word select follows the beat order one cycle late, as a select registered
       apart from the data would
     - fills back to back, first variant: word 0 of the second line reads wrong
     - every run except shift
   * - ``lsu_data_banks``: a fill word is granted the write port even when a drain uses that bank
     - drain and fill on one bank at offsets -1, 0, 7 and 8: the filled line reads back wrong (18 failures)
     - workload, reset, random 1 to 5
   * - ``lsu_store_queue``: forwarded bytes selected with the lane halves swapped
     - forwarding scenario 0 from entry 0, its first load
     - every run except shift and thrash
   * - ``lsu_store_queue``: the overlap for forwarding disable taken from lanes 0 to 7 only
     - the two loads with an overlap in lanes 8 to 15 answer while the store is uncommitted
     - reset, review, random 4 and 5
   * - ``lsu_store_queue``: the overlap taken from lanes 8 to 15 only
     - the two loads with an overlap in lanes 0 to 7 answer while the store is uncommitted
     - review, random 4 and 5

Both fill faults break single fills as well, so every other run catches them too. The new cases still place the
boundary between two fills with no gap and the request taken in the last beat's cycle on purpose, where the other
runs reach them only by chance. The drain fault shows that the sweep reaches a drain and a fill word on one bank at
four of its offsets.

Shift stagger
-------------

In shift, group *g* pulses on test edges 4\ *n* + *g*, counted from the first edge with ``scan_enable`` high
(Hondarribia-LSU specification, section Shift staggering and groups). Every output except ``scan_out`` comes from a
flip-flop, and each chain ends on a flop of its own group, so an output bit can change only on the edges of one
group. The shift run checks this after every test edge:

* ``scan_out[c]`` changes only on the edges of group *c* / 4, the order in which the flow numbers the chains
* ``reg_ack`` and ``reg_rdata`` change only on the edges of group 0, because the register-port flops take group 0's
  clock in the test modes
* every other output bit changes on the edges of one group, the group of its first change
* at least one output changes on an edge of group 0

In RTL ``scan_out`` is tied low and every register is clocked from group 0, so only group 0's edges reach the
ports. The run therefore keeps register reads going through the whole shift, and ``reg_ack`` and ``reg_rdata`` show
the group 0 pulses. The bench does not probe the group clocks inside the design, because the same bench runs on the
flat netlists. On a scan-inserted netlist the chains move the outputs instead. Each group gets 600 pulses, more than
the longest chain, so the patterns pass every flop.

The order of the stream along each chain is not checked in this bench. It needs the length and inversion of every
chain from the scan definition, and in RTL no chain exists. The staggered shift simulation on the final netlist
checks it (Hondarribia-LSU integration notes, section Test).

Until this change the run set every ``scan_in`` bit from the parity of the test edge. Group *g* always samples on
edges of the same parity, so every group shifted a constant bit, and after the first 100 pulses of a chain nothing
toggled. Each chain now alternates from one pulse of its group to the next. The shift-peak power and IR figures
recorded before this change come from the old stimulus and must be run again.

Each check failed on a copy of the RTL with one fault, built outside the repository like the copies above:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Fault in the copy
     - Failure in ``test=shift``
   * - ``lsu_test_clock``: phase counter bit 0 stuck at 0 (mutant 9)
     - The phase stays at 0, group 0 pulses on every edge, and ``reg_rdata[0]`` changes on edge 7, which belongs
       to group 3 (211 changes on wrong edges)
   * - ``lsu_test_clock``: phase counter bit 1 stuck at 1 (mutant 110)
     - Group 0 never pulses in shift, and no output changes
   * - ``lsu``: ``scan_out`` registered from ``scan_in`` on group 0's clock
     - ``scan_out[5]`` changes on edge 4, which belongs to group 0

A copy with ``scan_out[c]`` registered on the clock of group *c* / 4, as a stitched chain end would be, passed
(5,692 output changes, none on a wrong edge).

On a scan-inserted netlist we ran ``test=shift`` by hand on the final netlist that the last full sign-off run
(``lsu-func``) gate-simulated, built with that run's Verilator command, from three random starts and from all ones.
All four passed with no change on a wrong edge, and outputs changed on the edges of every group (9,498, 27,907,
71,624 and 1,747 changes in groups 0 to 3 from the first start). The other eleven runs and the synthesized netlist
were not run again, because the bench changed only in the shift run.

Register port across a core reset
---------------------------------

A core reset can meet a register transfer at any point of its handshake. The interface then asks for three things
(Hondarribia-LSU interface, sections Resets and Where requests meet). ``reg_ack`` must not rise while the core
domain is in reset, a request still high when the reset ends must be performed then on the reset values, and a
transfer whose ``reg_ack`` was already high must finish normally. The ``test=reset`` run ends with a sweep of single
transfers on an idle core, each with one core reset placed against it:

- writes and reads of CONTROL (0x04) and CROSSING (0x08)
- ``rst_n`` falling 0 to 47 ``clk`` cycles after ``reg_req`` rises, and 0 to 23 cycles after it falls
- ``rst_n`` held low for 60 cycles, and for the shortest legal reset of 4
- ``clk_reg`` placed with its rising edge 1/16, 3/16, 5/16 or 7/16 of a ``clk`` period after a rising edge of
  ``clk``, in turn from one point to the next

That gives 576 points, 384 timed from the request and 192 from the release. The bench places ``clk_reg`` by
stretching one of its low phases. Because a ``clk_reg`` period is 8.5 ``clk`` periods, alternate edges then fall in
the other half of the ``clk`` period, so the four placements cover the whole relation of the two clocks.

The bench takes the core domain to be in reset from the third ``clk`` edge that samples ``rst_n`` low until the
second edge that samples it high. A transfer whose ``reg_ack`` had not risen when that window opened counts as held.
Each point checks:

- ``reg_ack`` does not rise inside the window (a monitor that runs in every run)
- a held write is read back after the reset with its new value
- a write acknowledged before the window reads back as 0
- a held read returns 0, and one acknowledged before the window returns the value held before the reset
- every transfer of the point finishes its handshake, ``reg_ack`` never falls while ``reg_req`` is high, and
  both phases meet the bound of six ``clk_reg`` cycles unless those cycles overlap the time from the fall of
  ``rst_n`` to the end of the window
- a held ``reg_ack`` rises no later than six ``clk_reg`` cycles after the first ``clk_reg`` edge that follows the
  window. The interface states the bound for the core domain out of reset, so a held request is timed as if that
  edge had sampled it

The read back starts as soon as the window closes, so the bound is also held during the tag initialization. This is
tighter than the round-trip monitor of the other runs, which skips eight ``clk_reg`` cycles after a core reset.

Every run also has a monitor on ``reg_rdata`` (Hondarribia-LSU interface, section Register port). A hold begins
at the ``clk_reg`` edge in which ``reg_ack`` rises and ends at the edge at which the next request starts, the first
that samples ``reg_req`` high after ``reg_ack`` was seen low. Inside a hold ``reg_rdata`` must not change, except to 0
in a register-port reset, and the hold goes on through that reset. The bench takes the reset to act until the second
edge after ``rst_reg_n`` is sampled high, for its two-flop synchronizer. While a transfer waits for ``reg_ack`` the
value is not defined, and the monitor does not judge it. It is not applied in the test modes either. Each run prints
the holds, the edges judged inside them and the changes to 0, and fails when it judged no edge.

The monitor samples ``reg_rdata``, ``reg_ack`` and ``reg_req`` at falling edges of ``clk_reg``. The agent raises
``reg_req`` at a falling edge as well, so a hold can end one edge before the request starts, but never after it.

We ran the bench on commit ba81e66, on the RTL of af1c430, with ``signoff run signoff/lsu.toml --only
design,bench``. We also ran it on a copy outside the repository with the register port as it was before the mend,
that is ``rtl/lsu_regport.sv`` of bd74af4 with the register-port part of ``eco/cross_forward_rtl.patch``, because
bd74af4 itself does not elaborate. That file at bd74af4 is still the release 1.1 port, without the ``scan_mode``
and ``cross_forward_disable`` pins that ``lsu.sv`` connects. The copy's failure limit was raised from 20 so that
every point was judged.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Failing points, bench on ba81e66
     - Failing points, pre-mend copy
   * - ``reg_ack`` rose inside the window
     - 0
     - 84
   * - held write not performed after the reset
     - 0
     - 34
   * - write acknowledged before the window still in effect
     - 0
     - 28
   * - read data
     - 0
     - 46
   * - handshake and round trip
     - 0
     - 0

On the current RTL 228 of the 576 transfers were held, and the held ``reg_ack`` rose at most four ``clk_reg`` edges
after the window closed. All twelve runs passed. The reset run grew from 7 µs to 127 µs simulated (107,636 cycles) and
from 0.13 s to 1.4 to 2.3 s. The twelve runs took 9.0 s and 9.7 s together in two sign-off runs, against 5.8 s
before the change, on a machine shared with other jobs.

On the pre-mend copy 116 points failed. With 60-cycle resets every failure lies at 10 to 27 cycles after the
request. There ``reg_ack`` rose up to 19.3 ns into the reset, the requester dropped ``reg_req``, a write read back 0
and a read returned the value from before the reset. With 4-cycle resets ``reg_ack`` rose in the window at 23 to 27
cycles. The writes there still read back their value, because the request was captured again after the short reset,
so only the ``reg_ack`` check sees them. Reads at 21 to 27 cycles returned the old value, four of them with
``reg_ack`` rising just after the window, which only the read check sees. At 27 to 41 cycles ``rst_n`` fell between
the rise of ``reg_ack`` and the fall of ``reg_req``, and the acknowledged write was captured again and read back
with its value. No point timed from the release failed, because the fall of ``reg_req`` has crossed to the ``clk``
side before a 4-cycle reset ends. The other eleven runs passed on the copy.

Two more copies of the current RTL and bench show that the handshake check can fail. With the bound cut to two
cycles it failed 462 points. With ``reg_ack`` dropped as soon as the acknowledge synchronizer empties, the first
core reset after a ``reg_ack`` rise made ``reg_ack`` fall while ``reg_req`` was high, and the port then stopped
answering. All the copies were deleted afterwards.

With the bound on a held ``reg_ack`` added in f4576c7, the worst held transfer took three ``clk_reg`` cycles from
the first edge after the window (a CONTROL write with a 60-cycle reset at cycle 0 after the request), and no point
failed. On a copy with that bound cut to two cycles, 54 of the 228 held points failed, all of them at three cycles.

The first version of the monitor (f4576c7) allowed a change only in the edge in which ``reg_ack`` rises. Since
262fe1f the port loads ``reg_rdata`` from the read data register at every edge while a transfer waits, which that
rule rejected in most runs. The monitor now holds the output only after the rise, as the interface does. On
commit 9bfa6e4 all twelve runs passed (``signoff run signoff/lsu.toml --only design,bench -j 8``) with these counts:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run
     - Holds
     - Edges judged
     - Changes to 0 in a reset
   * - ``test=workload``
     - 2
     - 845
     - 0
   * - ``test=shift``
     - 1
     - 36
     - 0
   * - ``test=reset``
     - 1,067
     - 7,859
     - 3
   * - ``test=review``
     - 158
     - 2,802
     - 0
   * - ``test=second_review``
     - 24
     - 1,477
     - 0
   * - ``test=random``, seeds 1 to 5
     - 76, 139, 112, 82, 166
     - 3,420, 6,249, 4,143, 3,460, 6,618
     - 0
   * - ``test=thrash``
     - 2
     - 72
     - 0
   * - ``test=clusters``
     - 3
     - 121
     - 0

We ran copies of the repository outside it, each with one of two changes to the enable of ``reg_rdata`` in
``lsu_regport.sv``:

- Loaded while ``request_level`` is high, so also while ``reg_ack`` is high. All twelve runs passed. The read data
  register is loaded only by a capture, and no capture happens from the rise of ``reg_ack`` until the next request,
  so the output shows nothing different at the ports.
- Loaded at every edge. With the new monitor and the stimulus as it stood, all twelve runs passed. Every
  register-port reset in those runs was followed at once by a new request, so the reload after the reset fell
  outside the hold. We added a step to ``test=reset``, a register-port reset with the port idle after an identifier read, after which
  ``reg_rdata`` must read 0 until the next request. The copy then failed ``test=reset`` alone, in the monitor
  (``reg_rdata changed from 00000000 to 4c535502``) and in the step's own check, and the other eleven runs passed.

The full check on 9bfa6e4 (``--only design,bench,coverage,mutants -j 8``) reached 920 of 920 lines and 341 of 341
branches and caught 29 of the 30 mutants drawn over all modules and 18 of the 20 in control logic, with two more
proved equivalent. None of the survivors is in the register port (see `Mutants`_). The copies were deleted
afterwards.

Not covered by the sweep:

- core traffic during the transfer (the mid-traffic case with a held CONTROL write stays as before)
- ``rst_reg_n`` together with ``rst_n``
- metastability, since the synchronizers resolve at once in RTL simulation. In silicon an edge that meets the
  setup window of a synchronizer can resolve either way, which moves a point by one cycle of that clock
- gate-level runs, which were not run for these changes

Coverage
--------

The sign-off coverage check builds the bench with line coverage and merges all twelve runs. A module's instances
count once, and the target is 90% of the lines and 90% of the branches (both arms of each ``if`` and each case
item). We ran it with ``signoff run signoff/lsu.toml --only coverage -j 4`` at ``SQ_ENTRIES`` = 16.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - Lines
     - Branches
   * - bench as it stood, no exclusion
     - 864 of 867 (99.7%)
     - 312 of 313 (99.7%)
   * - bench before ``test=clusters``, one exclusion
     - 871 of 871 (100%)
     - 313 of 313 (100%)
   * - current bench, one exclusion
     - 871 of 871 (100%)
     - 313 of 313 (100%)

The bench was already above the target, so no stimulus was added for coverage. The line count changed between
the first two runs because the eviction buffer was rewritten in the meantime. The last row is from
``signoff run signoff/lsu.toml --only lock,design,bench,coverage,mutants -j 4``, in which the twelve runs took
6.9 s together (``test=clusters`` 0.27 s, 9,481 cycles). The same run with the shift stagger checks gave the same
coverage, with the twelve runs at 6.5 s (``test=shift`` 0.15 s, 2,800 cycles). The only code that no run reached cannot
be reached from the ports, and it is excluded in the sign-off configuration with this reason:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Module
     - Code
     - Why no input reaches it
   * - ``lsu_miss``
     - request order update, the arm for a request accepted in the cycle of a last beat while both order slots
       are full (``if (order_valid[1])``)
     - That would be a third fill with an accepted request and beats still to come. There are two fill buffers,
       each sends one request per allocation, and a buffer frees only after the tag write that follows its last
       beat, so both buffers are still held in that cycle.

Mutants
-------

The sign-off mutation check draws 30 mutants over all modules and 20 in control logic. On the current RTL with
``SQ_ENTRIES`` = 16 the bench catches 29 of 30 and 19 of 20, two more in control logic (96 and 103) being proved
equivalent (``signoff run signoff/lsu.toml --only design,bench,mutants -j 8`` on 30594e1, 320 s for the mutants).
The survivors are 29 (``lsu_store_lanes.sv``, the compare ``head_offset[5:4] == 2'(c)`` stuck at 1 in the drain
mask) and 105 (``lsu_miss.sv``, ``~written[f][k]`` stuck at 1 in the bank write request). The same draw on 9bfa6e4
caught 18 of 20 in control logic and also left 97, which the crossing store stream now catches (see below). On
earlier RTL and bench the draw caught 29 of 30 and 19 of 20, and before the shift stagger checks 28 of 30 and 18 of
20, leaving both phase-counter mutants (9 and 110), which the shift run now catches. The two survivors were
examined and have no honest test at the ports:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Survivor
     - Why no port-level test catches it
   * - ``lsu_miss`` (mutant 105): a fill word already in its bank is written again, in the synthesized netlist
       for word 6 of fill buffer 0 only
     - The word is written again, with the same data, in every cycle until the fill buffer frees. A drain never
       targets the line being filled (Hondarribia-LSU interface, section Where requests meet), so no drain can
       come between the first write and a repeated one, and the cache never holds other data. The repeated writes
       take the bank's write port ahead of the other fill buffer, whose words then wait. A copy with this change
       altered the port traces of ``test=reset`` and of all five random runs (in the reset run a later fill
       request left six cycles late), and every run still passed. The interface fixes neither when a fill
       completes nor when the next request leaves, only the 100-cycle miss bound, so no port-level rule tells the
       two apart.
   * - ``lsu_store_lanes`` (mutant 29): in the synthesized netlist, the compare of the start chunk with chunk 1
       held at 1 where it selects the upper lanes, in the odd half for lane 8 only
     - The mutant sets lane 8 of bank 3's drain mask in drains that start in chunk 0, 2 or 3 with lane 8 as an
       upper lane, and bank 3 is never written in those drains. The data banks take a drain mask only with its
       bank's write, so no bank content and no port changes.

The bank write test (Hondarribia-LSU bank write test) settles mutant 29 as far as its shape argument goes. It drives
all 1,024 store shapes (64 offsets, sizes 1 to 16) from each of the 16 head entries and checks in every drain that
exactly the banks with a non-zero mask are written. On the RTL it passes (run ``bank-writes``). On a copy with the
mutant it fails with 5,508 drain invariant errors in the store passes, 576 more from the stores of its fill rounds,
and no content, read-back or fill error (run ``bank-writes-mutant-29``). The mutant stays a survivor of sign-off's
draw, whose benches see only the ports.

The same test catches mutant 105. Its fill part sends misses that keep both fill buffers busy, evicts dirty
victims with ``evict_ready`` held low at times, and puts drains on the banks of waiting fill words. At every clock
edge it checks that each fill writes every word of its line exactly once between allocation and free, at the
line's set and way, with its beat's data and a full mask, and that no fill word is written outside a fill. On the
RTL it passes, with 514 fills. On a copy with the mutant at word 6 of buffer 0 it fails with 988 fill invariant
errors, one for each repeated write of that word by the 303 fills of buffer 0, and no other error (run
``bank-writes-mutant-105``). This mutant also stays a survivor of sign-off's draw.

Mutant 97 is the allocation condition ``first_vector[e] || second_vector[e]`` of ``lsu_store_queue.sv`` stuck at 1
where it loads ``pair``. In the mutated netlist it acts on entry 8 alone, whose ``pair`` bit is then loaded with
``first_vector[8] & allocate_cross`` in every cycle. The bit is set only in the cycle after a crossing store is
allocated with its first half in entry 8, and clear from then on. That store then drains as two single-entry stores,
entry 8 in one cycle and entry 9 in the next or later. The data does not change. Entry 8 writes only the top of its
line (banks 6 and 7), entry 9 holds offset 0 and the banks of the second line, and until it drains it forwards its
bytes to later loads, so the bytes that loads, evictions and later read-backs see are the same as on the RTL.
Only the store-queue room shows it. Entry 8 frees one cycle before entry 9, so with the queue full ``req_ready``
stays low for one cycle more.

In the workload run of the earlier bench no crossing store took entry 8 for its first half (a copy with the
allocations printed showed none), so its sweeps could not see the mutant. We reproduced the mutant on a copy of
the repository outside it, with ``pair[8]`` loaded from ``first_vector[8] & allocate_cross`` also in the cycles
that do not allocate entry 8, built with the sign-off bench's Verilator options. With
the earlier bench all twelve runs passed, as in the draw. With the crossing store stream the workload run failed
with ``req_ready low for 1 cycles before store 3`` and again before store 11 of the first stream (the pair in entries
8 and 9 comes round every eight stores), and ``drains_per_cycle 0.944``. The other eleven runs passed. The copy was
deleted afterwards.

Draws on older RTL also left a register-port mutant (a new request no longer waits for the returned acknowledge to be
low, which the shortest legal ``rst_reg_n`` pulse hides at 850 MHz against 100 MHz) and a store-queue mutant (the
second entry of a draining crossing store claiming every bank, which only delays fill-word writes within the
interface's bounds). Neither is in the current draw.

The chain check (``scripts/check_chains.py``) requires every flop outside the phase counter and the spares on a
chain, and follows a chain through a scan mux only where it traces the mux's select to ``scan_enable``. On the final
database of ``release-1.3-hold``, which leaves the acknowledge synchronizer's two stages out of the chains, it fails
with ``8584 of 8586 flops in a chain (0 through a scan mux) ... missing u_regport.u_acknowledge_sync.q$_DFF_PN0_,
u_regport.u_acknowledge_sync.stage1$_DFF_PN0_``. On a copy of the scan ECO's splice in which the first mux's
select came from ``scan_mode`` in place of ``scan_enable``, chain 1 ended after the flop ahead of that mux
(``0 scan loads``) and the check failed three items.

Checks that were made to fail on a broken copy of the RTL:

- The head line request's wait for a resource event (pipeline-model finding M1). The original case 7 sweep did
  not fail without the wait, because with one line request in S1 or S2 at a time the replay still gets three
  slots in four. The variant with the oldest load's fill held sends a burst of stores while the head waits and
  requires them back to back. Without the wait the line request kept retrying and the run failed with two gaps
  in a burst of eight.
- The tag reuse case. A load queue that frees the slot a cycle after the response lost the new load's entry, a
  younger store drained ahead of it, and the load returned the store's bytes.
- R1 with a claim of the other way. A store queue that clears the hit record on a claim of either way of the set
  made the committed store request its line again, and ``req_ready`` fell for one cycle in the burst of stores
  behind the claim. A sign-off draw left this fault as a survivor in one entry for claims of the first half, and
  copies with it in entry 6 for the first half and in entry 11 for the second half both fail.

Known weaknesses:

- The comparison of the third pass's final netlist with the RTL (sign-off ``rtl``) left 1,181 of 7,939 registers
  and 1,240 of 1,380 macro inputs unmatched or differing. The cause was synthesis. Yosys's memory pass widened the
  queue entry arrays to words of eight entries and named each flop after its wide word, so the check paired flops
  with the wrong RTL entries, although the logic was equal. ``flow/synth.tcl`` now maps the arrays one entry a word
  before that pass. On a netlist built this way ``equiv`` and ``gatesim`` pass, and ``rtl`` proves all 291 outputs,
  all 1,380 macro inputs and 8,534 of 8,540 registers, the other six (``u_pipeline.s2_bank_half[2]`` to ``[7]``)
  on random cycles. Its only failing item was the pending row, which no longer covers a miss (run ``rtl-fixed``, on
  the RTL before the cluster change, Hondarribia-LSU run record, RTL comparison: queue arrays widened in
  synthesis). The check on the final netlist of the current RTL is judged by the full pass ``fourth-pass``.
- Two statements of the interface are stronger than the RTL, and no bench case tells them apart. A load accepted
  into an empty load queue protects its lines from victim choice only from its S2 cycle, so a claim by an older
  operation in the load's S1 cycle can still take its line. The oldest load's reservation starts two cycles after
  its failed S2, so one allocation in between is not held back. Forward progress rests on the protection and the
  reservation once they start, which the thrash run and the second-review case 6 exercise.
- The ``lsu_miss`` branch for a third outstanding fill is unreachable and excluded from coverage with its reason.
- The ports do not show whether a drain and a fill word met on one bank in a given cycle. The drain-and-fill sweep
  reaches that meeting at four of its offsets on the current RTL, which only the broken copy with the write-port
  fault shows, and a changed pipeline depth can move it to other offsets of the sweep.
- The bench's clocks are ideal, so its sweep of register transfers against core resets cannot show a clear of the
  acknowledge synchronizer that lands within a flop's setup and hold window of a ``clk_reg`` edge. In that window
  ``reg_ack`` may go metastable and rise or not, which the interface allows in the cycle before the core reset
  acts. The case of review row G5, where such a clear split one decision between three flops, was shown and
  checked on the revised RTL only by a random bench of the register port with added path delays, outside the
  repository. Gate-level timing of that corner rests on the clear's 500 ps bound in the constraints.
- The two stages of the acknowledge synchronizer are on no scan chain, and what the register port captures from
  them in a capture pattern is unknown. No pattern and no fault count of the test modes is made here.


Release 1.2 cases
-----------------

Release 1.2 adds CROSSING at address 0x08. With its bit 0 set, a load that crosses a line and overlaps an older
store in the queue waits for that store to drain, and the ID reads 0x4C53_5502. The release 1.1 bench stays as it
is. Its changes for 1.2 are in ``eco/cross_forward_bench.patch`` and ``eco/cross_forward_model.patch``, which
``make cross-forward-copy`` applies with the RTL patch to a copy. The bench still has twelve runs, and the new
cases went into ``test=review`` and ``test=reset``. Of the 1.1 cases, only the unmapped address of the register
case moved (from 0x08 to 0x0C) and the expected ID changed.

The bench keeps a model of CROSSING in the same way as CONTROL's, and checks held loads in every run (`Random runs
with CROSSING`_). The cases below are stricter. A load they hold must stay unanswered for
60 cycles with its store uncommitted, and it must then answer no earlier than five cycles after the commit,
because the drain takes at least one cycle and the completing pass a whole pass after that.

.. list-table::
   :header-rows: 1
   :widths: 22 40 8 30

   * - Case
     - What it checks
     - Run
     - Failure on the 1.1 RTL
   * - CROSSING register
     - Reset value 0, write and read back, bits 31:1 ignored and read as 0, ID 0x4C53_5502. With the bit set
       and again clear, writes with bit 0 opposite to ID, CONTROL and the unmapped addresses 0x09, 0x0A, 0x0C,
       0x18, 0x48 and 0x88 leave CROSSING alone, those addresses read 0, and a CROSSING write leaves CONTROL alone
     - review
     - ``CROSSING reads 00000000, expected 1`` three times, and ``register 00 reads 4c535501``
   * - Crossing loads over a store in either line, within a page and across a page
     - Four placements of the overlap (first line in lanes 8 to 15 and in lanes 0 to 7, second line in lanes 0
       to 7 and in lanes 8 to 15). The overlapping load is held and returns the store's bytes after the drain.
       A crossing load beside the store answers in 5 cycles
     - review
     - All eight held loads: ``load N answered while the older store it overlaps is uncommitted``
   * - Loads inside one line
     - Two loads inside one line over uncommitted stores take 5 cycles with the bit clear and with it set (both
       measured at 5). A crossing load over the same store takes 5 cycles with the bit clear and is held with it set
     - review
     - The crossing load with the bit set answered while its store was uncommitted. The loads inside one line
       took 5 cycles both times, as they must
   * - CONTROL bit 2 together with CROSSING
     - Three steps, both bits set, CROSSING alone and CONTROL bit 2 alone. The crossing load over the store is
       held in all three, the load inside one line only while CONTROL bit 2 is set, and a crossing load beside
       the store answers in 5 cycles
     - review
     - In the step with CROSSING alone, the crossing load answered while its store was uncommitted
   * - Bit cleared while a crossing load waits for a drain
     - The held load stays unanswered for 60 cycles after the clear, until the drain. A new crossing load over
       the same store answers in 5 cycles
     - review
     - The held load answered on its first pass
   * - Bit set while a crossing load waits for a fill
     - The load misses in its second line with the fill held, and the bit is set before the fill is released. The
       replay applies the bit, so the load is held after the fill until the drain, with status 10 in its second half
     - review
     - The load answered after the fill while its store was uncommitted
   * - Bit cleared while a crossing load waits for a fill
     - The load misses and overlaps with the bit set. Whether it then waits for the drain is free, so only its
       data and its single response are checked
     - review
     - Only the read-back of the bit before the load, ``CROSSING reads 00000000, expected 1``. The data check
       cannot tell 1.1 apart
   * - Bit set while crossing loads are in flight
     - A crossing load over an uncommitted store enters every five cycles while the bit is written. Loads whose
       overlap check came before ``reg_req`` rose must take 5 cycles, those accepted after ``reg_ack`` rose must be
       held, and those between may do either. On 1.2: 3 before, 7 between (5 held), 2 after
     - review
     - Both loads accepted after ``reg_ack`` answered while the store was uncommitted
   * - Bit cleared while crossing loads are in flight
     - As above with the bit cleared. Loads that were held before the request keep waiting for the drain, and
       loads accepted after ``reg_ack`` take 5 cycles. On 1.2: 3 before, 6 between (2 held), 2 after
     - review
     - The three loads from before the request answered on their first pass
   * - Core reset in mid-traffic with the bit set
     - The bit is set during random traffic, ``rst_n`` alone is held low for 120 cycles, and CROSSING reads 0
       after it
     - reset
     - ``CROSSING reads 00000000, expected 1`` when the bit is set
   * - Register-port reset in mid-transfer
     - The bit is set before the two ``rst_reg_n`` pulses of the 1.1 case and still reads 1 after them, with core
       traffic running
     - reset
     - ``CROSSING reads 00000000, expected 1`` when the bit is set
   * - Accesses held across a core reset
     - A CROSSING read raised during ``rst_n`` is performed after it and reads 0. A store offered during the tag
       initialization is accepted in the first ready cycle, and a crossing load over it takes 5 cycles. A
       CROSSING write raised during a second core reset is performed after it, reads 1 and holds a crossing load
       until the drain
     - reset
     - The write held across the reset was not performed, and the crossing load answered while its store was
       uncommitted
   * - Bit kept through a register-port reset
     - ``rst_reg_n`` alone while a crossing load is held. A read in the first ``clk_reg`` cycle after it returns 1,
       and the held load and a new one both wait for the drain
     - reset
     - ``CROSSING reads 00000000 in the first clk_reg cycle after a register-port reset``, and both loads
       answered while their store was uncommitted

We ran the patched bench on the 1.1 RTL with the design table of the ECO pointed at the unpatched RTL, outside the
repository. The review run stops at its twentieth failure, which it reached in the crossing case across a page, so the failures
in the table come from a copy of the patched bench with that limit raised to 500. In that copy the review run had
39 failures, the reset run 11 and the shift run 1 (the ID read after the shift). The other nine runs passed. The ID
checks of the 1.1 cases fail there too, as expected.

We also ran the bench on three copies of the 1.2 RTL with one fault each. Every other run passed on each of them.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Fault in the copy
     - Failure
   * - The bit holds every overlapping load, crossing or not
     - Loads inside one line: no answer with the bit set. CONTROL bit 2 with CROSSING: the load inside one line,
       in the step with CROSSING alone
   * - The bit has no reset on ``rst_n``
     - Reset run: ``CROSSING reads 00000001, expected 0`` after the mid-traffic reset, the read held across the
       reset returns 1, and the crossing load after that reset is held
   * - The address decode of CROSSING looks at bits 3:0 only
     - CROSSING register: the bit follows the writes to 0x18, 0x48 and 0x88

Throughput with the bit clear
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The patch leaves the workload run alone, and the bit is clear after power-on.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Bench and RTL
     - ``loads_per_cycle``
     - ``drains_per_cycle``
     - ``load_hit_cycles``
   * - 1.1 sign-off record
     - 1
     - 1
     - 4
   * - 1.1 bench, 1.1 RTL (``signoff/lsu.toml``)
     - 1.000
     - 1.000
     - 4
   * - 1.1 bench, 1.2 RTL
     - 1.000
     - 1.000
     - 4
   * - 1.2 bench, 1.2 RTL (``signoff/lsu_cross_forward.toml``)
     - 1.000
     - 1.000
     - 4
   * - 1.2 bench, 1.1 RTL
     - 1.000
     - 1.000
     - 4

The power window of the workload (6,650.3 ns to 6,680.9 ns) and the shift window are also unchanged. On the 1.2
RTL, before the random runs wrote CROSSING, all twelve runs passed and took 6.4 s together. The review run grew from 19,771 to 30,635 cycles and the reset
run from 4,103 to 6,170. The 1.1 bench on the 1.1 RTL still passes all twelve runs.

Random runs with CROSSING
~~~~~~~~~~~~~~~~~~~~~~~~~

The random runs write CROSSING during traffic. Each register write goes to CROSSING with a chance of 40%, with
bit 0 set in half of these writes and random values in bits 31:1, and every write is followed by a read of
CONTROL and of CROSSING. CROSSING must read 0 in bits 31:1 and the last bit 0 written. The runs clear the bit
before the final sweep.

Held loads are checked per pass in every run. A line-crossing load is checked when the bench knows the bit to be
set in every cycle from the slot of its completing pass, five cycles before the response, to the response. Any
cycle with a register write in progress, a core reset or ``scan_mode`` high excludes the load. That pass applied
the bit whatever cycle its overlap check fell in, so every older overlapping store had drained by its S1 cycle. A
store drains one cycle after its commit at the earliest, so the load must answer at least five cycles after the
commit of each such store. We do not check:

- loads whose completing pass meets a CROSSING write, because the order is free
- loads released after the bit was cleared, which wait until the next drain, because drains are not seen at the
  ports
- loads inside one line, and crossing loads with the bit clear, which misses and CONTROL also delay in random
  traffic
- stores that the bench has already proven drained

On the 1.2 RTL the five seeds checked 57, 74, 30, 83 and 1,007 crossing loads. Only 2, 2, 1, 3 and 52 of them had
an older overlapping store committed after their acceptance, so seeds 1 to 4 exercise the check lightly. On the
1.1 RTL with the patched bench and model every seed failed the read-back (5 to 14 times), and seeds 3 and 5 also
failed the held-load check (1 and 4 loads).

The new stimulus found a livelock (review row E5). On the first 1.2 RTL, without the drain hold, seed 5 stalled
for about 6,600 cycles and failed with ``load 643 (tag 10, address 4005987e) not answered within 6000 cycles``
and ``request offered for 6000 cycles without acceptance``. CONTROL held 001, so only way 1 could be claimed, and
CROSSING was set. The oldest load waited for store 574 to drain, which lifts its protection and its reservation.
The committed head store 572 crossed into lines of sets 1 and 2, and the younger crossing load 648 needed other
lines of the same sets. From cycle 18,600 the two evicted each other's lines about every 28 cycles, nothing
drained, and the stall ended by chance at cycle 25,193. The 1.2 RTL now holds every load's allocation while the
oldest load waits for a drain (Hondarribia-LSU specification, section Victims), and all twelve runs pass on it.

Two sweeps outside the repository ran ``test=random`` with seeds 6 to 125 on the bench binaries that sign-off
built. Without the drain hold 19 of the 120 seeds failed, every one with a load not answered within 6,000 cycles
(85 such loads in all). With it none failed. A copy of the 1.1 bench with forwarding disabled by CONTROL bit 2 in
60% of its CONTROL writes, on the unchanged 1.1 RTL, stalled in the same way in seeds 25, 45 and 85 of 16 tried.
At the 1.1 bench's own 12% seeds 5, 10, 15 and 20 passed. Release 1.1 keeps this erratum, which needs CONTROL bit
2 and a way disabled.

Reference model
~~~~~~~~~~~~~~~

The model holds CROSSING as bit 0 at 0x08, cleared by a core reset and kept by a register-port reset, and returns
the new ID. Forwarding needed no change, because the bit moves only the time at which a load answers, never its
bytes. The case ``registers`` now uses 0x0C as its unmapped address and reads and writes CROSSING through both
resets. The new case ``crossing_forward_disable`` repeats the loads of ``line_crossing`` with the bit set and gives
the same bytes. A model test runs every case again with CROSSING set first and requires the same responses,
fills and evictions. On the 1.1 model only the register test fails (ID and the reads of 0x08).

Not run
~~~~~~~

- Gate-level runs, coverage and mutants with the patched bench were not run by hand. Sign-off ran them on the
  patched copy under ``signoff/lsu_cross_forward.toml`` (Hondarribia-LSU run record, Release 1.2).
- The test modes. At the ports nothing is defined in them, so the ``scan_mode`` gate on the bit is not checked by
  the bench, and the shift run is unchanged. The gate is checked on the netlist by ``make capture-check``.
- The drain hold at the ports. A load refused by it waits for a resource event, and the bench cannot tell that
  refusal from a refusal for want of a fill buffer or way. The hold is judged by the random runs, which stall
  without it.
- The rule that a load held by the bit waits until the next drain is checked only where no other store drains in
  the meantime. Which loads between the request and the acknowledge apply the new value is not checked, because
  the order is free.
- The protocol models were not run again for this change.
