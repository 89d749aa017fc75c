Protocol models and reference model
===================================

The ordering and replay rules of the load-store unit are checked in two Murphi models before the
RTL of the queues and the miss path is trusted, and a Python model gives the expected result of
every load for the testbench. The message model (``model/lsu_messages.m``) treats the unit as one
agent that exchanges messages with the core and the bus interface. The pipeline model
(``model/lsu_pipeline.m``) steps the unit cycle by cycle through S0 to S3 with all its tables.
Both are checked with rumur. The reference model (``model/lsu.py``) works on transactions in
program order and knows no timing.

Common size
-----------

Both Murphi models use the smallest size at which requests collide.

=====================  =======================================================================
item                   model size
=====================  =======================================================================
lines                  4, two per set (line ``l`` is in set ``l mod 2``)
cache                  2 sets, 2 ways, way 1 disable as a run option
store queue            3 entries, a crossing store takes two
load queue             2 entries, slots symmetric (Murphi ``scalarset``)
fill buffers           2
bytes                  one byte per line half, so a load half is one byte lane
data values            2 (0 and 1), written only to line 0, every other line holds 0
fill and evict beats   1 each (the eight beats carry no ordering of their own here)
crossing accesses      from line 0 to 1 and from line 2 to 3
requests in flight     at most 2 loads and stores in the queues (3 in one message run)
=====================  =======================================================================

Data is carried on line 0 only. The four lines are symmetric under a rotation that swaps the
sets, so one line with two values checks every line, and the other lines still take part in
every collision of sets, ways and buffers. The in-flight limit bounds the core, not the unit: it
is the main cut that keeps each run under five minutes.

Every run checks these properties.

- Data: every load half returns the value of the youngest store before it in program order, or
  memory. The expected value is taken when the load is accepted.
- Ownership: a line is valid in at most one way, at most one place holds it dirty (a dirty way, a
  claimed dirty victim not yet copied, or the eviction buffer), that place holds the latest
  drained value, and memory holds it when no place does. A fill request is only accepted for a
  line whose memory copy is current.
- Order: commits, drains and fill beats follow request order, and a beat lands in the buffer of
  the fill that the bus is serving.
- Progress: rumur liveness in the message model, and a bound on how long a load that is ready to
  replay waits for its S0 slot in the pipeline model. rumur's own deadlock detection is switched off
  (``--deadlock-detection off`` in ``mk/model.mk``), so a state with no successor is not reported by
  itself. Deadlock is judged only by the liveness properties and the replay bound.

Message model
-------------

The core sends loads, stores and commits, the unit returns responses, fill requests, credits and
evictions, and the bus interface accepts fill requests and evictions and sends beats. Every
receiving step checks that it expected the message: a beat with no fill waiting, a credit with no
beat outstanding, a second fill of a line that the bus already holds, a response for an idle slot
and a commit with no uncommitted store are errors. Memory reads the line when it accepts the fill
request, which is the earliest a legal bus interface may read it, and memory changes when the
eviction is accepted.

The unit finishes all work it can do on its own (passes, drains, victim copies, fill completion,
credits) before the next message arrives, so every message meets a settled unit. Victim choice,
protected lines, the fill request hold and the older-load and older-store masks are those of the
specification. One model holds six runs, chosen by the start state:

===  ===================================================  ==========
run  setup                                                liveness
===  ===================================================  ==========
0    three requests in flight, only loads from line 0     no
     cross a line
1    core resets at any time (memory keeps evictions)     no
2    way 1 disable written at any time, no crossing       no
3    both ways, forwarding enabled                        yes
4    way 1 disabled                                       yes
5    forwarding disabled                                  yes
===  ===================================================  ==========

Run 2 exists because with two lines in a set and both ways enabled a valid line is never
replaced. The LRU way is always the other line's way or an empty one, so dirty victims, refills
and evictions of a line only happen while a way is disabled. Liveness needs no reset, since a
reset empties every queue and would prove any property.

It has 1011 lines and a state of 248 bits. ``make model`` explores 11,806,602 states in 213 s
on three threads, of which 131 s is the search and the rest the liveness proof. No error is found.

Pipeline model
--------------

One rule is one clock cycle. The state is one record (``now``), and every cycle first copies it
(``was``), so that every decision reads the start of the cycle and every update lands at its end.
The model contains:

- S0 arbitration in the order victim copy, head line request, oldest ready replay, link, with
  ``req_ready`` computed from the same state;
- S1 tag macro read of the sets in use, S2 compare with the one-cycle write bypass, store-queue
  search with the older-store mask, miss handling, victim claim, LRU, and store records;
- S3 and S4 as one stage (response check, eviction buffer load);
- a circular store queue with hit, way and already-dirty records and older-load masks, and a load
  queue with the older-store mask, wait states, same-cycle wake and an age matrix;
- two fill buffers with victim claim, copy, request hold, credits in request order, beats, bank
  write and tag write, the eviction buffer, and the bus interface.

A tag write lands in the macro at the end of the cycle in which it is made, and is held for the
next cycle only as the bypass, so an op whose macro read happened in the write cycle sees it at
S2. The outside world gives at most one event a cycle: a request, a commit, a fill beat or an
eviction beat. The fill request is accepted in the cycle after it is raised. Two runs:

===  =====================================================================
run  setup
===  =====================================================================
0    both ways, the only crossing store covers lines 0 and 1
1    way 1 disabled, stores do not cross a line
===  =====================================================================

It has 1270 lines and a state of 820 bits, about half of which is the start-of-cycle copy
(undefined between cycles, so it adds no states). ``make model`` explores 8,703,839 states in
238 s and finds no error, with the head line request rule below. The same run took up to 274 s
on a busy machine, so there is little margin under the five-minute limit.

The pipeline model leaves out forwarding disable (checked in the message model), register writes,
resets and tag initialization, simultaneous outside events, stores that cross from line 2, every
crossing store with way 1 disabled, and liveness in the rumur sense. Its liveness proof ran at about 5,000 states a second
and would have taken more than half an hour, so it was stopped.
Progress is checked only as the ready-load bound (8 cycles), which catches a starved replay but
not two loads that keep taking each other's lines. That case is covered by the message model.

Decisions taken while writing the models
----------------------------------------

- A fill completion's tag write wins the macro's write port over a victim claim in the same set.
  The claiming half does not allocate and waits for a resource event, which the completion itself
  supplies in the same cycle, so it replays at once. The RTL makes the opposite choice: the claim
  takes the port and the fill completion waits for a free cycle. That ordering is covered by the
  bench (``test=second_review`` case 5 and the random runs), not by a model.
- The RTL leaves out the already-dirty marking described below: a drain sets the dirty bit only
  in the tag macro, and other entries on the line then write it again, which is harmless.
- A store queue bit in a load's older-store mask excludes entries that drain in the acceptance
  cycle, and a store's older-load mask excludes loads that respond in its acceptance cycle. A bit
  set for a load responding in that cycle would never clear and would hold the store forever.
- A load half that misses on a line whose fill buffer is completing in the same cycle does not
  allocate and is ready at once. A store recording in that cycle takes hit and way from the fill.
- The bank read of a load in a drain cycle returns the old data. Only bytes that the same load
  forwards can differ, because a draining store is older than every load still in the queue.
- A drain that sets the dirty bit also marks already-dirty in the other entries on its line.
- The protected lines belong to the oldest load that has not yet passed S2 successfully.
- The victim is the LRU way, or else the other way, and an empty way is not preferred.

Counterexamples
---------------

The pipeline model found one counterexample to the rules as first written. With way 1 disabled,
load A misses line 1 (set 1). A crossing store to lines 2 and 3 is accepted and committed. Its own
pass allocates line 2, but line 3 needs the only way of set 1, which holds line 1, the line of the
oldest load, so no victim is eligible. The fill of line 1 completes and A is ready, but from then
on the committed head without a hit takes the S0 slot in every cycle for a line request (its line
is in no fill buffer and a buffer is free), each request fails at S2 for the same reason, and A
never replays. ``req_ready`` stays low as well. The trace is 17 cycles long.

We propose this rule, which the pipeline model now carries: *a head line request that cannot
allocate (no free fill buffer or no eligible victim) makes the head wait for a resource event (a
fill buffer freed, a load response, an eviction finishing, or a drain), as a load half does, and
at most one head line request is in S1 or S2 at a time.* With it both runs pass. Setting
``HEAD_REQUEST_WAITS`` to ``false`` in the pipeline model gives the trace back within seconds.

Each rule in the table below was also taken out of a model once, to see the model fail. Every
such trace is short, and each became a bench case.

==========================================  ============  ========================================  ===========================================
rule taken out                              model, run    failure                                   bench case
==========================================  ============  ========================================  ===========================================
head line request waits (proposed)          pipeline, 1   ready load starved of S0 slots            ``model_head_request_starves_replay.txt``
victim claim clears store hits (R1)         pipeline, 1   store record names a way but no line      ``r1_store_way_goes_stale.txt``
older-store mask on every pass (R2)         message, 3    load data differs from program order      ``r2_replay_ignores_younger_store.txt``
fill request waits for eviction (R3)        message, 2    fill served with stale data               ``r3_refill_during_eviction.txt``
claimed way is no victim (R4, one way)      pipeline, 1   two fill buffers on one victim way        ``r4_two_fills_one_set.txt``
fill request waits for other dirty victim   message, 2    fill served with stale data               ``review_dirty_victim_fetched_again.txt``
older-load mask holds the drain             message, 3    load data differs from program order      ``review_younger_store_waits.txt``
fill clears already-dirty                   pipeline, 1   already-dirty record on a clean line      ``review_stale_already_dirty.txt``
tag write bypass at S2                      pipeline, 0   fill buffer line valid in the cache       ``review_lookup_at_fill_end.txt``
oldest load's lines protected               message, 4    liveness: load never completes            ``review_crossing_loads_one_way.txt``
==========================================  ============  ========================================  ===========================================

Some rules are not shown by a model. R4 with both ways enabled and the dirty victim copy slot of
R5 need a third line in a set or the bank port timing, so they rest on their bench cases
(``r4_two_fills_one_set.txt``, ``r5_dirty_victim_under_crossing_loads.txt``). Credits in request
order hold by construction in both models, so returning a credit early is not shown either. Its
case is ``review_credits_on_other_fill.txt``.

Reference model
---------------

``model/lsu.py`` keeps memory as the bus interface holds it, the bytes drained into the cache
and not yet evicted, the store queue in program order and the control register. A load takes each
byte from the youngest store before it that writes it, else from the drained bytes, else from
memory, then applies the size mask and the sign or zero extension. Way and forwarding disable
change timing only, so they change no result. A core reset drops the store queue, the drained
bytes and the control register, and memory keeps what was evicted. Unless a case sets it, the
byte at physical address ``A`` is ``((A * 0x9E3779B1) mod 2^32) >> 24``, and the testbench memory
model uses the same function.

``python3 model/lsu.py tests/cases/NAME.txt`` prints the expected lines. A case file has one
command a line, numbers in C notation, and ``#`` comments. Data is written as the port value, so
byte 0 of a store is its least significant byte.

================================================  ==========================================================
command                                           meaning
================================================  ==========================================================
``load TAG ADDR SIZE [signed] [next=FRAME]``      load accepted, prints ``resp TAG DATA HALVES``
``store TAG ADDR SIZE DATA [next=FRAME]``         store accepted
``commit TAG``                                    commit of the oldest uncommitted store, which must be TAG
``drain TAG``                                     the store at the queue head has written the cache
``evict ADDR``                                    the dirty line has been written back, prints its 8 words
``fill ADDR``                                     a fill of the line, prints its 8 words
``memory ADDR WORD``                              sets the 8 bytes at ADDR (rounded down to 8) in memory
``write ADDR DATA``, ``read ADDR``                register port, ``read`` prints ``read ADDR DATA``
``reset``, ``regreset``                           ``rst_n`` alone, ``rst_reg_n`` alone
``bench TEXT``                                    stimulus note for the testbench, no effect on results
================================================  ==========================================================

``next=FRAME`` gives ``req_next_frame`` for an access that crosses a page. ``HALVES`` is 1 or 2,
and a load with 1 must report ``resp_status1`` as 2'b00. The statuses of used halves depend on
timing and are checked by the testbench. A load accepted before a ``reset`` may be lost, and the
testbench only checks a response that arrives. The model rejects a case that breaks the link
rules: a reused store tag, a commit or drain out of order, an eviction of a line with no drained
bytes, and a fill of a line whose drained bytes were never evicted (the stale fill of R3).

``model/test_lsu.py`` holds the expected lines of five cases typed in by hand (forwarding, line
crossing, page crossing, core reset, registers), runs every case in ``tests/cases``, and checks
that the rejected cases are rejected. Changing one typed value (``aa22`` to ``0a22`` in the
signed load of the forwarding case) made the test fail with that line in its diff, and it passed
again once the value was restored.

Running
-------

``make model`` builds both verifiers with ``cc -O2 -mcx16`` and runs them on three threads,
with a five-minute limit each, outside CI. The generated C and the logs go to ``build/model``.
A model error, a missing tool or a time-out fails the target. ``make model-test`` runs the
reference model tests with the Python standard library.
