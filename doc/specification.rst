Hondarribia-LSU specification
=============================

Hondarribia-LSU is the load-store unit and data cache of a single-core, in-order x86-compatible processor. It
accepts one load or store per cycle, answers each load with 128 bits of data, forwards store bytes at byte
granularity from a store queue, and drains one committed store per cycle into an 8 KB, 2-way write-back cache with
64-byte lines. Lines are refilled and written back whole over the bus interface.

The block is one flat level, ``lsu``, in ASAP7 at 850 MHz (SS, 0.63 V, 100 C). Its ports, the cache geometry and
everything else seen at the ports are in Hondarribia-LSU interface. This note covers the microarchitecture, the
floorplan and clocking, and the sizes and margins derived from them.

.. list-table:: Units
   :header-rows: 1
   :widths: 25 75

   * - Module
     - Contents
   * - ``lsu_pipeline``
     - request register, S0 arbitration, S1 to S4 control, ``req_ready``
   * - ``lsu_load_queue``
     - 16 entries indexed by ``req_tag``, park register, wait and wake state, age matrix, replay choice, protected
       lines and reservation
   * - ``lsu_store_queue``
     - ``SQ_ENTRIES`` entries without their lane data, allocation, commit, record maintenance, in-order drain,
       line and lane match of the forwarding search
   * - ``lsu_store_lanes``
     - one instance per lane half (``u_even_store_lanes``, ``u_odd_store_lanes``): lane data of every entry for
       eight lanes, youngest match per lane, forwarded bytes, drain word and byte masks for the cluster's four banks
   * - ``lsu_tag_lookup``
     - two tag macros, tag-write register and bypass, compare, victim choice, LRU bits, tag initialization
   * - ``lsu_data_banks``
     - eight bank macros, write-port arbitration between drains and fills
   * - ``lsu_lane_select``
     - one instance per bank cluster (``u_even_lane_select``, ``u_odd_lane_select``): one-hot bank select, lane
       select and forward merge of eight lanes
   * - ``lsu_merge``
     - S4 lane register, rotate, size mask and extension
   * - ``lsu_miss``
     - two fill buffers with their line buffers, fill beat register, fill requests, credits, claimed victims and
       copy requests
   * - ``lsu_evict``
     - one-line eviction buffer in two word chains, and the eviction link
   * - ``lsu_regport``
     - register port and its crossing into ``clk``
   * - ``lsu_test_clock``
     - shift group clock gates and phase counter
   * - wrappers
     - ``lsu_sram_128x64``, ``lsu_sram_32x46``, ``lsu_clock_gate``, ``lsu_clock_mux``, ``lsu_sync``


Pipeline
--------

Loads, stores and the internal operations share one five-stage pipeline. Each stage holds one operation a cycle, and
nothing stalls once an operation has entered S0.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Stage
     - Work
   * - S0
     - link handshake and arbitration between the link and the internal operations, load-queue entry and its
       older-store mask for an accepted load
   * - S1
     - request register, decode of both halves, banks and lanes, tag macro read address for each half's set (one
       macro each) and the tag-write bypass match, allocation of a store's entries, line and lane match of a load
       against every store-queue entry
   * - S2
     - tag compare of both ways for both halves with the bypass merge, victim choice, youngest match per lane, bank
       read addresses from the hit way, one-hot bank select per lane, store lookup records, miss handling (fill
       buffer allocation, victim claim, failed pass into the load queue's park register)
   * - S3
     - at each bank cluster: bank words into its eight byte lanes, forwarded byte select from its lane data, merge
       of forwarded and cache bytes per lane. Victim words into the eviction buffer
   * - S4
     - rotate by ``addr[3:0]``, size mask, sign or zero extension, response register

The owner of each S0 slot is chosen in the cycle before and held in a register. The internal operations win over
the link, in this order:

#. victim copy
#. line request of the store-queue head
#. load replay, oldest ready entry first (by the age matrix)
#. the link

``req_ready`` for cycle *c* is therefore a flip-flop loaded in cycle *c* - 1. It is low whenever an internal
operation will take the slot in *c*, and for the other reasons listed in Hondarribia-LSU interface, Request link.
The store-queue room behind it counts a store accepted in *c* - 1, whose entries are allocated only in *c*.

Throughput and latency. The bench reports three figures, and these are their limits:

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - Figure
     - Measured as
     - Limit
   * - ``load_hit_cycles``
     - response cycle minus acceptance cycle minus 1, for a load that hits without contention (4 by design)
     - at most 5
   * - ``loads_per_cycle``
     - loads accepted per cycle over a run of back-to-back line-crossing 16-byte loads that hit, with forwarding
     - at least 1.0
   * - ``drains_per_cycle``
     - drains per cycle over the cycles of that run in which a committed store, whose older loads are complete,
       waits at the queue head
     - at least 1.0

The workload fills the store queue with committed stores before the load burst to build a backlog. A load and a
drain proceed in the same cycle because drains use the write ports of the banks and tag macros, never the pipeline
slot. Because a store arrival takes the link's slot, both rates can stay at 1.0 only while the backlog lasts, and
the figures are measured over that window.


Byte lanes and data banks
-------------------------

Bytes live in lane ``address mod 16``. A 16-byte access uses every lane once, and store data kept in lanes needs no
rotation to forward. Data bank *b* (0 to 7) holds word *b* (bytes 8\ *b* to 8\ *b* + 7) of every line at address
``{set[5:0], way}``. Even banks feed lanes 0 to 7 and odd banks lanes 8 to 15, and each lane picks one of four
banks. Any access, line-crossing included, reads at most three distinct banks, and both halves read in the same
cycle.

Store data is rotated into lanes by ``addr[3:0]`` in S1, as the store queue takes it from the request register.
Cache words come into lanes without rotation. Only the merged 16 lanes are rotated back in S4.

The lanes are built at the bank clusters, so that only 64 merged bits leave each cluster. ``u_even_lane_select``
takes lanes 0 to 7 from banks 0, 2, 4 and 6, and ``u_odd_lane_select`` lanes 8 to 15 from banks 1, 3, 5 and 7 (lane
*l* reads bank ``{chunk, l[3]}``). In S2 each lane's chunk is decoded into a one-hot select of four bits, one per
bank of the cluster, and registered there. In S3 each bank word is ANDed with its selects, the four terms of a lane
are ORed, and a forwarded byte from the same half's store lanes replaces the cache byte. The S4 lane register, the
rotate and the extension stay in the centre in ``lsu_merge``.

The AND-OR form gives the same S4 contents as the 4:1 mux that it replaces. The S4 register loads only behind a load
that passed S2, and that load's S2 cycle loaded the selects from a decode, which sets exactly one bit a lane. The
selects take no reset, because no S4 load can reach a select that was not decoded first.


Store queue
-----------

The queue has 16 entries (``SQ_ENTRIES``, of which 8 to 16 are accepted). The size moves the cell count more than
anything else. Trial placements of the RTL gave 38,297 cells at 12 entries and 44,268 at 16, about 1,500 cells an
entry, so 16 entries come nearest the planned 48,000 (Hondarribia-LSU run record, Store-queue size trials).

Each entry holds one line half. A store that crosses a line takes two adjacent entries, the first marked as a pair.
The queue is kept in program order from its head, and an entry's age is its distance from the head. Head and tail
are one-hot vectors.

.. list-table:: Store-queue entry
   :header-rows: 1
   :widths: 25 10 65

   * - Field
     - Bits
     - Meaning
   * - valid, committed, pair, looked up
     - 4
     - state (looked up: the store's own lookup has written its records)
   * - tag
     - 4
     - ``req_tag`` of the store, checked against ``commit_tag`` by assertion
   * - line
     - 26
     - line address of this half
   * - offset
     - 6
     - first byte of this half in its line (0 for a second half)
   * - lane enables
     - 16
     - lanes that this half writes
   * - banks
     - 8
     - banks that those lanes fall in, which give the drain its write enables
   * - lane data
     - 128
     - store bytes in their lanes, kept by lane half in ``lsu_store_lanes``
   * - hit, way, already dirty
     - 3
     - records of the store's tag lookup, kept up to date as described below
   * - older loads
     - 16
     - load-queue entries that were waiting when the store was allocated

An entry is 211 bits. The search and claim registers add 35 bits an entry and the head and tail vectors 2, so each
entry costs 248 flops. Of these, 160 sit in the two lane halves (lane data 128, match and select registers 32), 87
in ``lsu_store_queue``, and one holds the entry's tail position for the priority split. Both halves register that
bit, and synthesis keeps one copy.

The queue is split by lane half to keep each half's data beside its banks. ``lsu_store_queue`` holds the control,
the line addresses, offsets, lane enables and bank bits, and makes the S1 line and lane match. Each lane half
(``u_even_store_lanes`` for lanes 0 to 7, ``u_odd_store_lanes`` for 8 to 15) holds the lane data of every entry for
its eight lanes, and receives from the centre only per-entry bits:

* at allocation, the entries being written and the 64 store bits of its lanes, rotated in the centre
* for each search, the S1 match vectors of its eight lanes and the entries below the tail
* for the drain, the one-hot head, whether it is a pair, and the head's offset and lane enables for its lanes

It returns one overlap bit to the centre in S2. Its forwarded bytes go straight to the lane select of its cluster,
and its drain word and masks straight to its four banks, so lane data never crosses the centre.

Allocation. A store is allocated in its S1 cycle, one cycle after acceptance, from the request register. Its
entries become valid at the end of S1 with all their fields and their older-load mask. The entry after the tail is
always free then, so it takes the second half's fields on every allocation and is made valid only when the store
crosses a line. A commit or a fill completion in the allocation cycle is taken by the new entries directly. A load
accepted in that same cycle is ordered after the store. Its older-store mask takes the entries being allocated, and
its own S1 search one cycle later finds them written.

Lookup. A store is looked up in the tags in its own pipeline pass. At S2 each entry records hit, way and whether the
line was already dirty. A store that misses requests its line (write-allocate) at S2 when a fill buffer is free, a
victim is eligible, no reservation holds (see `Victims`_) and the line is not already in a fill buffer. Otherwise it
only records the miss.

Record maintenance. The records follow every tag change that could make them stale:

* A victim claim made at S2 in cycle *t* clears hit in every entry on that set and way at the end of *t* + 1. The
  claim is registered in the store queue, and its set is compared on the way in, against the line that each entry
  will hold in *t* + 1. Entries allocated in *t* are therefore included, and the next cycle needs only the registered
  match. An entry that still holds such a hit in *t* + 1 does not drain in that cycle.
* A completed fill sets hit and way and clears already dirty in every entry on the filled line. It is applied after
  any record or claim of the same cycle.

A drain sets the dirty bit only in the tag macro and leaves the records of other entries on that line alone, so a
later drain of the line writes the dirty bit again. This costs a tag write and nothing else.

Forwarding search. Every load pass searches the queue once for each of the 16 lanes. A lane belongs to one half of
the load, so these 16 searches cover both halves.

* In S1 an entry matches a lane when it is in the load's older-store mask, does not drain in that cycle, holds the
  line of the half that the lane belongs to, enables the lane, and places it in the same 16-byte chunk of the line as
  the load does. The 16 match vectors of ``SQ_ENTRIES`` bits are registered in the lane halves.
* In S2 each lane takes its youngest match. Valid entries run from head to tail, so that is the highest matching
  entry below the tail, or failing that the highest one at or above it. A match in any lane is the overlap that
  forwarding disable tests, the OR of the two halves' overlap bits.
* In S3 the byte of the chosen entry is selected from its lane data (a ``SQ_ENTRIES``:1 select per lane) and takes
  the place of the cache byte in the lane select of the same cluster.

An entry that drains in the load's S1 cycle is left out, because the load reads the banks in S2, after that drain.
An entry that drains later still forwards, as described under `Drains`_. Its lane data stays in place until the
entry is allocated again, which cannot happen before the load's S3.


Ordering
--------

The link is in program order, and two masks keep loads and stores in that order.

* Older-store mask. At acceptance the load-queue entry records the store-queue entries that are valid at the end of
  its acceptance cycle, including those of a store accepted one cycle earlier, which are allocated in that cycle. A
  bit clears when its entry drains. Forwarding and the forwarding-disable check consider only masked entries. A
  store accepted later therefore never forwards to the load, even on a replay.
* Older-load mask. At allocation each store-queue entry records the load-queue entries that are valid and do not
  complete in that cycle. No load is accepted in the store's own acceptance cycle, so these are exactly the older
  loads that have not completed. A bit clears when that load completes (its S4 cycle, one cycle before its
  response). A store drains only when its mask is empty. A younger store therefore never changes the cache before an
  older load has read it.

The two masks cannot wait on each other. A load waits on fills, resources or (with forwarding disabled) older
stores, and an older store's mask holds only loads older than itself.


Drains
------

The committed head store (both entries together for a crossing store) drains when each of its entries has a hit
recorded, an empty older-load mask, and no claim of the previous cycle on its set and way. In its drain cycle it
writes its bytes into the banks of the recorded way with byte masks, and the tag dirty bit (a masked write of that
bit) if the line was not already dirty. The dirty bit needs the tag write port, so such a drain waits while the
write register of that macro makes a victim invalidation or a fill completion (see `Tag writes and lookups`_).
Write enables and addresses come from the centre. The word and the byte masks of each bank are made in the lane
half of its cluster from the head's lane data.

The entries leave the queue at the end of the drain cycle. A load that presents its bank read address in the drain
cycle reads the old word (a macro read and write of one address in one cycle returns the old word), and still finds
the entries in its S2 search. A later load reads the new bank data.

A committed head entry whose own lookup found no hit, or such a second entry of a crossing head store, takes an S0
slot for a line request when its line is not in a fill buffer and a fill buffer is free. The request is looked up
and, if it misses, allocates like a load miss. The head drains only once it has a hit. Only one line request is in
S0 to S2 at a time. A request that cannot allocate (no free fill buffer, or no eligible victim) leaves the head
waiting for a resource event, as a load half does (see `Misses and fills`_). Without this wait the pipeline model
found a livelock. With way 1 disabled, a committed crossing store whose second line needs the way that holds the
oldest load's protected line took the S0 slot on every cycle, so that load never replayed.


Misses and fills
----------------

Two fill buffers track the outstanding lines. Each holds a line address, its victim way and the victim's tag, a
victim-dirty flag, the request state, and a 64-byte line buffer with a count of the beats that have landed. One
counter returns the credits of both.

A fill buffer is allocated at S2 for a missing line that is not already in a fill buffer. It claims its victim at
once (see `Victims`_). The fill request is sent after allocation, unless its line matches the eviction buffer's line
or the other fill buffer's dirty victim that has not yet been copied. It then waits until that line's eviction has
been accepted up to ``evict_last``.

Credits are returned as soon as a request is accepted, eight per fill, one a cycle, in request order. Each beat is
registered beside the south pins (``beat_valid``, ``beat_data``) and lands in the next cycle in the line buffer of
the oldest fill that still has beats outstanding. This adds one cycle between each beat and its word, and so between
the last beat and the fill's completion. Because every beat has a buffer waiting for it, beats are never refused,
and no beat ever writes the banks directly.

Each word goes into its bank once its beat is in the buffer and the victim is done (clean, or copied out), in a
cycle in which no drain uses that bank (drains have priority on the write ports, then the first fill buffer). Once
all eight words are written, the fill asks for the tag write (valid, clean, new tag, with the other way's bits
masked). The write is accepted in a cycle with no claim in that macro and made from the write register in the next
cycle, the completion cycle. In that cycle the loads waiting on the fill wake and store-queue entries on the line get
hit and way, and at its end the fill buffer frees.

A load half that misses waits on the fill buffer that holds its line, whether it allocated it now or found it
allocated. A half that could not allocate waits for a resource event, which is one of these:

* a fill completion
* a load completing (its S4 cycle)
* a change of the protected lines (see `Victims`_)
* an eviction finishing, which the eviction buffer reports in the cycle after ``evict_last`` is accepted, and which
  the load queue and the head line request apply in that cycle

A load held back by forwarding disable waits for a drain. A failed pass reaches its load-queue entry one cycle late,
through a park register. The wake events of the failed pass's own cycle are applied on the way into that register,
and those of the next cycle as the entry takes its waits, so no wake event is lost. Until then the entry's ready bit
comes from the park register, and a load whose waits all ended in its S2 cycle can be chosen for replay in the next
cycle. When every wait condition of an entry is gone it is ready to replay through S0.


Victims
-------

Choice. The victim is the way named by the set's LRU bit, unless that way is claimed by the other fill buffer,
disabled in CONTROL, or holds a protected line. Then it is the other way if that one is eligible. With no eligible
way there is no allocation, and the half waits for a resource event. The LRU bits change only at claims and at load
hits, as given in Hondarribia-LSU interface, Cache geometry. Each update is registered and written into the LRU bits
one cycle later. A lookup of that set in the cycle between takes the value from the register, so every S2 sees the
update of the operation ahead of it.

Protection. The lines of both halves of the oldest incomplete load are never chosen as victims, except while that
load waits for a drain with forwarding disabled, because the store it waits for must still be able to get its line.
Age is kept in an age matrix over the 16 load-queue entries. Without this rule, two line-crossing loads over the
same two sets with one way disabled evict each other's lines forever. The protected lines are registered. They are
computed from the loads that are valid and not completing, so they follow a new oldest load from the cycle in which
the load ahead of it responds, and a younger claim in that cycle cannot take them. A miss that claims a way one
cycle earlier may still take them. A load accepted into an empty queue is
protected from its S2 cycle on. A change of the protected lines is a resource event, so a half refused on the old
lines tries again.

Reservation. While the oldest incomplete load waits for a fill buffer or a victim (its last pass could not
allocate), no other access allocates, except while that load waits for a drain. The reservation is registered from
the load-queue entry, so it begins in the second cycle after the failed pass's S2. It ends when a later pass of that
load ends without a resource wait, or when the load completes. It never holds back the load's own pass. Protection
alone is not enough. A line of a younger load can be evicted legally, and once that load is the oldest with nothing
resident, younger replays already in S1 would otherwise take every freed fill buffer and claimable way before it
reaches S2 again. The bench's ``test=thrash`` run (ten line-crossing loads over five line pairs of sets 63 and 0,
both ways enabled) livelocked this way before the rule was added.

Drain hold. While the oldest incomplete load waits for a drain, no load allocates. Stores and line
requests still do, so the store ahead of the drain can get its lines. In S2 a load is refused allocation when the
registered protection is off (``s2_load & ~protect_valid``). At a load's S2 that is true only during the wait,
since a load accepted into an empty queue is protected from its S2 cycle on. A refused load waits for a resource event, and the end of the wait is one, since protection comes back
with it. Without the hold, with one way disabled, a committed line-crossing store at the head of the queue and a
younger load that needs other lines of the same two sets can evict each other's lines without end while the oldest
load waits for that store to drain. Nothing drains, and the oldest load is not answered. The bench's random runs
reached this with CROSSING set and with CONTROL bit 2 (Hondarribia-LSU verification, section Random runs with
CROSSING).

Claim. At allocation the victim's valid bit is cleared in the tag macro by a masked write of that bit, which keeps
its tag and dirty bit readable. The write is made from the write register in the next cycle, and the bypass shows it
to the lookup that reaches S2 in that cycle. The store queue clears its hit records on that set and way one cycle
after the claim, as described under `Store queue`_.

Copy. A clean victim needs nothing more. A dirty one is copied into the eviction buffer by one pipeline pass. The
fill buffer takes an S0 slot (top priority) once the eviction buffer is free, and the eviction buffer is held from
that slot on. In S1 the pass reads the victim's tag word and in S2 all eight banks at ``{set, victim way}``. The line
address goes into the eviction buffer at the end of S2 and the eight words at the end of S3. From the cycle
after that S2 the fill buffer may write its words into the banks. One pass is needed because under back-to-back line-crossing
loads banks 0 and 7 are never otherwise free.

Loads in flight are not replayed because of a claim. A lookup after the claim sees the way invalid, and every load
ahead of the claim has read the banks by the end of its own S2, before any fill word can reach them.


Evictions
---------

The eviction buffer holds one line. It sends the eight words on the eviction link and frees when ``evict_last`` is
accepted, and it reports the finish to the queues in the next cycle. The bus interface serves a fill only after any
earlier accepted eviction of the same line, and the unit holds back a fill request for a line whose dirty copy is
still inside it. Memory therefore never returns a stale line.

The words are kept in two chains, the even words over the west cluster and the odd words over the east one, and only
the chain heads reach the port register ``evict_data``. An accepted beat loads the port register with the head of
the chain whose turn it is. That chain shifts in the next cycle, from a registered copy of the accept
(``odd_shift``, ``even_shift``). This keeps ``evict_ready`` to the registers and clock gates beside the pins, as
derived under `South port paths`_. The chains take turns, so a chain is read on every second beat at most and its
next head is in place before it is needed. The port sees the same words in the same cycles as with a direct shift.


Tag writes and lookups
----------------------

Each tag macro has one write port, used by four writers:

.. list-table::
   :header-rows: 1
   :widths: 22 10 36 32

   * - Writer
     - Priority
     - Write
     - Made in
   * - tag initialization
     - 1
     - whole word to zero, only while ``req_ready`` is held low after reset
     - each cycle of the initialization
   * - victim invalidation
     - 2
     - valid bit of the victim way
     - the cycle after the claim, from the write register
   * - fill completion
     - 3
     - tag, valid and dirty of the filled way, the other way masked
     - the cycle after the write is accepted, from the write register
   * - drain
     - 4
     - dirty bit of the drained way
     - the drain cycle, when the write register is idle

A claim always takes the write register. A fill completion is accepted only in a cycle with no claim in its macro,
and otherwise asks again in the next cycle. A drain that loses waits, as described under `Drains`_. The two halves of
an access always fall in different macros (even and odd sets), and one pass claims at most one victim in each.

A macro read and write of one address in one cycle return the old word, so the S2 compare merges two writes into the
word it reads. One is the write made in its S1 cycle, which is kept one cycle in a register, and the other is the
one that the write register makes in its S2 cycle. Both address matches are made in S1 against the read address and
registered, so S2 only selects. A lookup therefore sees every victim invalidation and fill completion made up to its
own S2 cycle, including the claim of the operation just ahead of it. A drain's dirty bit written in the lookup's S2
cycle is not merged. Victim choice adds it directly (a drain into the chosen way in that cycle makes the victim
dirty), and a store that records its line as clean only writes the dirty bit again when it drains.

With the wake rule under `Misses and fills`_, this gives four rules for lookups that overlap the end of a fill:

* a lookup of the filled line in S2 in the completion cycle sees the new tag and hits
* a load that misses one cycle earlier, while the tag write is accepted but not yet made, waits on the fill buffer
  and is woken by the completion in the next cycle
* a store allocated in the completion cycle takes hit and way from the fill
* no line is ever allocated twice, because the fill buffer holds its line until the end of the completion cycle


Tag initialization after reset
------------------------------

The tag macros have no reset. When the core domain leaves reset, a 5-bit counter writes all 32 words of both macros
to zero in 32 cycles, with ``req_ready`` held low. The LRU bits are flip-flops reset to 0.


Register port and crossing
--------------------------

``lsu_regport`` holds the register-port side on ``clk_reg``, and CONTROL and CROSSING on ``clk``.

* ``clk_reg`` side: a request starts only when ``reg_ack`` and the returned acknowledge level are both low. The
  request fields are registered at the start and held, and the request level and the pending request are raised.
  ``reg_ack`` rises when the synchronized acknowledge level is seen, and the pending request drops in the next edge.
  The request level drops when ``reg_req`` is low with ``reg_ack`` high, and ``reg_ack`` drops once the request level
  and the synchronized acknowledge are both low.
* ``clk`` side: the pending request and ``reg_ack`` each pass a two-flop synchronizer. When the request is high,
  ``reg_ack`` is low and the acknowledge level is low, the fields (stable, qualified by the synchronized request) are
  captured. In the next cycle the access is performed, the read data register is loaded and the acknowledge level
  is raised. The level drops when the synchronized request is low.
* ``reg_rdata`` follows the ``clk``-side read data register on ``clk_reg`` while a transfer waits for ``reg_ack``,
  and holds from the edge where ``reg_ack`` rises.

The rule that a request starts only after the returned acknowledge is low keeps an acknowledge left over from a
transfer abandoned by ``rst_reg_n`` from completing the next one. Two rules keep a core reset from splitting a
transfer:

* ``reg_ack`` crosses to ``clk`` as well, and a capture waits for it to be low. The pending request drops one
  ``clk_reg`` edge after ``reg_ack`` rises, long after the ``clk`` side has seen ``reg_ack``. A core reset after
  ``reg_ack`` has risen therefore finds no request to capture, so an acknowledged access is never performed a
  second time.
* The acknowledge synchronizer (``lsu_sync_clear``) is cleared asynchronously while the synchronized core reset is
  low. The synchronized reset falls one ``clk`` cycle before the core reset acts, and the clear has 500 ps of that
  cycle (a maximum delay in the constraints). An acknowledge already on its way is lost with the reset, so
  ``reg_ack`` does not rise on it, and the request, still pending, is performed again after the reset on the reset
  values. The clear is released while the acknowledge level is held low by the reset, so the release cannot upset
  the stages. It is held off by ``scan_mode``.
* While a transfer is out, ``reg_ack`` is the only flop that samples the cleared synchronizer. The pending request
  and ``reg_rdata`` take their cue from ``reg_ack`` itself. A clear that lands close to a ``clk_reg`` edge can
  therefore decide only whether ``reg_ack`` rises in that edge. Either outcome is allowed, since the edge falls in
  the cycle before the core reset acts, and ``reg_ack`` may go metastable there and resolve within the ``clk_reg``
  cycle.

The crossing paths are discussed under `Clocking`_.

CROSSING (address 0x08) is written in the access cycle, like CONTROL, and is gated by ``scan_mode`` before its two
uses. In S2 the forwarding-disable check is ``(CONTROL[2] | (CROSSING[0] & s2_cross)) & overlap``, so a blocked
crossing load parks on a drain exactly as under CONTROL bit 2, and the drain wait, victim protection and
reservation follow from the park. The drain hold (`Victims`_) belongs with it, because the wait that CROSSING adds
makes the livelock that the hold ends easier to reach.


Resets
------

Both resets are active low, asynchronous at the pins and synchronized inside by ``lsu_sync`` (two flops, no reset).
Every flip-flop has a synchronous reset or none, because no ASAP7 scan flop has an asynchronous reset. The one
exception is the register port's acknowledge synchronizer, whose two stages (DFFASRHQNx1) the synchronized core
reset clears asynchronously (`Register port and crossing`_). Each reaches its scan chain through a mux
(`Test modes and clock gating`_).

* ``rst_n`` resets every ``clk``-domain control register: queue valid bits, pointers, wait state, fill and eviction
  buffer state, credit counts, LRU bits, CONTROL, CROSSING, pipeline valid bits and the outputs. Data registers (store data,
  line buffers, addresses) take no reset. The tag initialization follows.
* ``rst_reg_n`` resets only the ``clk_reg`` side of ``lsu_regport``. The ``clk`` side sees the pending request
  fall and drops its acknowledge.

What each reset does at the ports, and the first access after it, is in Hondarribia-LSU interface, Resets.


Test modes and clock gating
---------------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``clk_reg``
     - Case analysis
   * - ``func``
     - 1.176 ns
     - 10 ns
     - ``scan_mode`` 0, ``scan_enable`` 0
   * - ``capture``
     - 10 ns
     - not used
     - ``scan_mode`` 1, ``scan_enable`` 0
   * - ``shift``
     - 2.5 ns
     - not used
     - ``scan_mode`` 1, ``scan_enable`` 1

Uncertainty is 35 ps for setup and 10 ps for hold on every clock in every mode.

Clock gates are ``lsu_clock_gate`` around ``ICGx1_ASAP7_75t_R``. Functional gates take ``scan_enable`` as test
enable to let gated registers shift. Synthesis may add more functional gates. Two kinds of gate keep their test
enable low:

* the read and write clock gates of each macro wrapper, enabled by the read and write enables
* the four group gates, which are the shift stagger itself

Each macro wrapper also holds both enables low while ``scan_enable`` is high. The macros are then idle in shift, and
shift writes no words. The Liberty view charges 1.345 pJ for every macro clock edge, which would be 4.6 mW a macro
on a free 850 MHz clock.

In the test modes the register-port flops take group 0's clock through ``lsu_clock_mux`` instead of ``clk_reg``.
Full scan with SDFH flops is inserted by the flow, and the chains invert through QN.

The two stages of the acknowledge synchronizer have no scan twin, because no ASAP7 scan flop has an asynchronous
clear. After routing, the flow puts an AO22 in front of each stage's D, which passes the chain's data while
``scan_enable`` is high and the functional D while it is low, and chains the first stage and then the second into a
chain of group 0. ``scan_mode`` holds their clear off in the test modes, so in capture they take their functional D
on group 0's clock like the other register-port flops, and no capture pattern has to mask a register-port flop.
CROSSING is an ordinary scanned register, and its two uses are still ANDed with ``~scan_mode``.


Shift staggering and groups
---------------------------

In shift the 400 MHz test clock reaches four shift groups, each contiguous along the long axis. Group *g* pulses on
test edges 4\ *n* + *g*. Each group then shifts at 100 MHz, one test period after the previous one. This keeps the
shift current within the tester's supply limit.

``lsu_test_clock`` holds the four group gates on ``clk``, ahead of all functional gating, and a 2-bit phase counter
on ungated ``clk``. The counter is held at 0 while ``scan_enable`` is low and counts while it is high, so group 0
pulses on the first shift edge. It takes no reset. Its flops and the group gates are test control and are left out
of the cut and of every chain. Outside shift every group gate is enabled.

In RTL every functional register is clocked from group 0. The macros' clock gates are clocked from the group that
holds their pin edge in the floorplan: group 0 for the even banks in the west cluster, group 2 for both tag macros
and group 3 for the odd banks in the east cluster. After global placement a flow script cuts the placed flops into
four equal counts by *x*, connects each flop (through its functional gate) to its group's gate, clones a functional
gate whose registers straddle a cut, and places each group gate at its group's centroid. It stops the flow if a
macro's pin edge lies outside the *x* range of its gate's group. Group gates 1 to 3 are kept by attribute until then. The groups are not fences, which is why the cut is
made after placement. The register port sits at the west edge, inside group 0.

Static timing treats the four group clocks as ``clk`` itself in every mode. That is at least as pessimistic as the
real stagger on every path, and needs no generated clocks or exceptions.


Floorplan
---------

Outline
~~~~~~~

The outline is a 4.5:1 rectangle between the integer execution cluster (north) and the bus interface unit (south),
started at 52% utilization. Utilization counts cells and macros over the core, the macros by their LEF outlines.
The first estimate sized the plan, and synthesis at 16 store-queue entries replaced it.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Item
     - First estimate
     - Synthesis at 16 entries
   * - Standard cells
     - 48,000 at 0.11 µm² = 5,280 µm²
     - 43,944 cells, 6,120 µm²
   * - Data banks
     - 8 × 8.36 × 33.6 = 2,247 µm²
     - same
   * - Tag macros
     - 2 × 6.08 × 16.8 = 204 µm²
     - same
   * - Core at 52%
     - (5,280 + 2,451) / 0.52 = 14,870 µm²
     - (6,120 + 2,451) / 0.52 = 16,484 µm²
   * - Core at 4.5:1
     - √(14,870 × 4.5) = 258.7 µm by 57.5 µm (213 rows of 0.27 µm)
     - 277.29 × 59.94 µm (222 rows) = 16,621 µm², in a 279.45 × 62.10 µm die, 51.6% at the start

The built outline was derived from the first synthesis at 16 entries (44,228 cells with the macros, 51.8% at the
start). The third pass's synthesis alone would give one row less, and its start stays inside the 52% ± 2 that the
floorplan check allows. The die keeps a 1.08 µm margin around the core and is itself held to 4.5:1. The long axis
runs east to west, and positions are measured from the die's lower left corner. The rounding to rows and sites is
in Hondarribia-LSU floorplan, section Outline.

Macros
~~~~~~

The eight data banks stand in two clusters on the south edge of the core, because fills and evictions use the south
edge and each cluster feeds only its own byte lanes. The even banks (6, 4, 2, 0 from west to east) form the west
cluster and the odd banks (1, 3, 5, 7) the east cluster, with banks 0 and 1 nearest the centre and the outermost
banks one halo from the core edge. The lane select and the forward merge sit beside each cluster, so only 64 merged
bits a cluster travel to the rotate in the centre. The two tag macros stand side by side at the centre of the same
edge, tag 0 (even sets) with its pins to the west and tag 1 (odd sets) with its pins to the east. Side by side they
block 16.8 µm of the centre's height, where the stacked column of the first cluster floorplan blocked 33.6 µm and
overflowed global routing (Hondarribia-LSU floorplan, section Routability).

All macro pins are on the west edge of the master in M4. Macros are only mirrored about *y* (MY) and never turned,
which keeps the M4 pins reachable. The west cluster and tag 1 are mirrored, so every bank's pins face the centre
and each tag macro's pins face the south pins on its side. The macros block M1 to M4 only, so M5 to M7 route over them.

Every pin edge has a channel of its own, about 10.05 µm wide, ten in all. A bank's 210 pins turn vertical inside the
channel and take about a third of its tracks. A partial blockage, from the core edge to the top of its own macro,
holds global placement to 40% density in each channel and is removed before detailed placement. Positions,
orientations and channels as built are in Hondarribia-LSU floorplan, section Bank clusters.

Each channel must hold the hold buffers of the macro inputs on its pin edge. The macros' 50 ps hold (55 ps with the
10% derate) needs room for about five buffers on each of a bank's 144 inputs, or 144 × 5 × 0.073 µm² ≈ 53 µm². The
40% density leaves 135 µm² of a bank channel's 338 µm² for cells, which also covers the first level of the lane
selects and the bank write drivers. A tag channel is half as tall and leaves 68 µm².

Regions
~~~~~~~

* The centre, *x* 75.82 to 203.62 µm at full height, about 7,400 µm² free of the tag pair and its halos: the request
  register and pipeline control, the load queue, the store queue's control and address searches, the tag compare
  and LRU, the rotate and extend, the miss and eviction control and the port registers.
* The strip over each cluster, 74.7 × 25.2 µm (1,886 µm²) from one halo above the banks to the core top: the lane
  selects and forward merge of the cluster's lanes, the store queue's lane data and per-lane youngest-match select
  for those lanes, the write-data and mask muxes, and the fill-buffer and eviction words of the cluster's banks. The
  west strip also holds the register port, the reset synchronizers and the test clock mux, beside their pins.

The regions are not fences. The floorplan check in CI holds each strip and the centre to at most 70% density after
global placement, together with the macro positions, orientations, pin sides and the nets across each cluster's
inner edge. Region sizes, planned densities and crossing counts are derived in Hondarribia-LSU floorplan, sections
Regions and Tracks and crossings.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 56 10 20

   * - Edge
     - Ports
     - Pins
     - Layer
   * - north
     - ``req_*`` (193), ``commit_*`` (5)
     - 198
     - M5
   * - north
     - ``resp_*``
     - 137
     - M5
   * - south
     - ``fill_*`` (94), ``evict_*`` (93)
     - 187
     - M5
   * - west
     - ``reg_*`` (75), ``scan_*`` (34), ``clk``, ``clk_reg``, ``rst_n``, ``rst_reg_n``
     - 113
     - M4

That is 335 pins on the north edge, 187 on the south and 113 on the west, 635 in all. The north pins stand over the
centre, with store data split by lane half toward the strip that holds those lanes and the request control and the
results between the halves. The south pins lie under the centre either side of the tag pair and its channels, the
fills on the west side and the evictions on the east, about 0.51 µm (ten M5 tracks) a pin. The west pins stand above
the west cluster. Spans and pitches as built are in Hondarribia-LSU floorplan, section Pins.


Clocking
--------

``clk`` enters at the west edge. The run to the four group gates is one ungated net, which the tree builder
balances, and only the local trees below the group gates are gated. Each group gate stands at its group's centroid,
and each macro's two clock gates hang under the gate of the macro's group. With the gates at the west end instead, a
group 3 flop would see about 200 µm of gated trunk while the macro clocks stayed on the root. Clock gates whose
enable synthesis tied high are removed before the floorplan and their registers moved to their clock, because
OpenSTA passes no edge through them and the tree builder would balance those registers blind.

Tree targets:

* skew over every ``clk`` sink, macro clock pins included, within 80 ps (the project's skew script)
* registers on port paths within 30 ps of the mean arrival, and clock-pin slew at most 60 ps at the typical corner
  (checked by sign-off)

The plan assumed an insertion delay of about 300 ps. The tree builder balances each gated net on its own, so a
balancing step after the tree matches the gated subtrees at both corners with delay chains, and each macro clock
gate drives its pin through a buffer (Hondarribia-LSU floorplan, section Clock tree). On estimated parasitics the
tree then reads 55.5 ps at SS (insertion 495 to 551 ps) and 30.9 ps at FF. The routed tree of the third full pass,
without that step, read 125.5 ps and 139.2 ps extracted, with one port register 87.2 ps from the mean and 29
clock pins over the slew limit at the typical corner (Hondarribia-LSU run record, Third full pass).

``clk_reg`` clocks only the register-port side of ``lsu_regport``. The pending request and ``reg_ack`` cross to
``clk`` through ``lsu_sync``, the acknowledge level crosses back through ``lsu_sync_clear``, and the request fields
and the read data cross as buses qualified by those levels. The buses are constrained with a maximum delay of one
``clk`` period (1.176 ns) and no hold check. This is safe because the request fields are held from the start of the
request until ``reg_ack`` has fallen, at least two synchronizer cycles before and after they are captured. The read
data register changes only at a capture, in the edge where the acknowledge level rises or where a core reset
clears it, and not again before the next capture. ``reg_rdata`` follows it while a transfer waits, and the value
that ``reg_ack`` returns is the one loaded in the edge where ``reg_ack`` rises, at least two ``clk_reg`` edges after
the last change, because the core reset clears the acknowledge synchronizer at once. The path from the
synchronized core reset to that clear has a maximum delay of 500 ps, so that the clear and the path on to
``reg_ack`` settle in the ``clk`` cycle before the core reset acts. No multicycle or false path inside one clock is
planned.


Timing budget
-------------

Every stage is one 1,176 ps cycle at SS with 5% OCV. We budget each path class by subtracting the fixed parts from
the period and dividing what is left by 1.05 for the data-path derate.

* Setup uncertainty is 35 ps, and we allow 30 ps more for skew and the clock-path derate after common-path removal.
* A flop (SDFHx1 at about 40 ps clock slew and 4 fF) has about 115 ps clock to output at SS, or 121 ps with the
  derate, and about 35 ps setup.
* The macros have only a typical Liberty view, derated 10% at sign-off. Their clock to output of 218 ps becomes 240
  ps, and their 50 ps setup becomes 55 ps. Every figure that rests on them is an estimate.
* Port delays are 470 ps on the north edge and 590 ps on the south edge.

So a flop-to-flop stage has (1,176 - 35 - 30 - 121 - 35) / 1.05 = 910 ps for logic and wire, and a path launched by
a macro and captured at a macro has (1,176 - 35 - 30 - 240 - 55) / 1.05 = 777 ps. The estimates assume about 40 ps a
gate level at SS and 1 ps a micrometre of buffered wire, and the store queue at 16 entries.

.. list-table::
   :header-rows: 1
   :widths: 40 12 14 12 22

   * - Path
     - Budget (ps)
     - Estimate (ps)
     - Margin (ps)
     - Main parts
   * - north input to request register and ``req_ready`` (S0)
     - 577
     - 560
     - 17
     - 470 ps input delay, line-crossing add, store-queue room select (from placement)
   * - S1 second-half line address and store-queue match
     - 910
     - 700
     - 210
     - 6-bit increment or next frame, 26-bit equality against 16 entries, lane and chunk match, about 100 µm to
       the 256 match flops in the lane halves
   * - S1 store allocation
     - 910
     - 520
     - 390
     - 16:1 byte rotate into lanes, write enables of 16 entries, about 100 µm to each lane half, fanout to the lane
       data
   * - S1 tag macro read address
     - 890
     - 220
     - 670
     - 6-bit increment, at most 70 µm within the centre
   * - S1 tag-write bypass match
     - 910
     - 550
     - 360
     - drain decision, write address select, 5-bit compare with the read address, 70 µm to the centre
   * - S2 tag macro to bank read address
     - 777
     - 500
     - 277
     - bypass select, 20-bit compare, way select, about 135 µm from either tag macro to the farther end bank
   * - S2 tag macro to miss state
     - 796
     - 640
     - 156
     - compare, victim choice, allocation, claim into the tag write register, up to 70 µm across the centre, fanout
   * - S2 youngest match per lane
     - 910
     - 300
     - 610
     - registered match vectors, 16-entry priority split at the tail, inside a lane half
   * - S2 overlap to the pipeline
     - 910
     - 460
     - 450
     - OR of 128 match flops, about 100 µm to the centre, forwarding-disable check, pass and park
   * - S2 bank select
     - 910
     - 200
     - 710
     - ``s2_lane_chunk`` flops, about 130 µm to a cluster, 2-to-4 decode
   * - S3 bank to merged lanes
     - 796
     - 330
     - 466
     - AND term beside bank 7, four-term OR and forward select in the cluster strip, about 150 µm to the S4
       register
   * - S3 forwarded byte select
     - 910
     - 380
     - 530
     - 16:1 byte select from the entries' lane data and forward select in the cluster strip, about 130 µm to the
       S4 register
   * - S4 rotate, mask and extend
     - 910
     - 440
     - 470
     - 4-level rotate, 16:1 sign select, fanout
   * - response register to north pins
     - 495
     - 60
     - 435
     - 470 ps output delay
   * - south input to the fill beat register and the eviction port registers
     - 463
     - 80
     - 383
     - 590 ps input delay, registers beside the pins
   * - ``fill_valid`` and ``evict_ready`` to clock-gate enables beside the pins
     - 344
     - 140
     - 204
     - 590 ps input delay, gate setup and early gate clock (see `South port paths`_)
   * - fill beat register to the line-buffer words
     - 910
     - 340
     - 570
     - up to 220 µm to the far words, fanout to 16 words
   * - registered eviction accept to the word chains' clock gates
     - 790
     - 170
     - 620
     - up to 110 µm to the far words, gate setup and early gate clock
   * - register to south pins
     - 381
     - 60
     - 321
     - 590 ps output delay

Of the classes in the table, the north input path is the tightest. Because the request is registered ahead of the
store-queue allocation, this path carries only the line-crossing add and the choice of the store-queue room for the
``req_ready`` flop. Its estimate comes from the placement of the 12-entry RTL, which left the path from
``req_size`` to that flop 44.9 ps of slack with ideal clocks (Hondarribia-LSU run record, Placement after the RTL
timing changes). The room is a compare of the entry count, so 16 entries do not lengthen it. Next comes the miss
handling in S2, with about 150 ps in hand.

The same placement ended its worst register paths at the banks' write pins (-18.4 ps after detailed placement, and
6.0 ps after the outline was derived again). Those pins are driven through the write-port choice by the drain
decision and the fill words, and we follow that class in the placements rather than by estimate. The drain decision
takes the claim match from the store queue's claim register, so no set compare lies on it.

The register port (4.5 ns of 10 ns) has about 5 ns in hand, and the scan ports in ``shift`` (1.0 ns of 2.5 ns) about
1.3 ns. In ``func`` the scan ports, and in ``shift`` the register port, are timed with the north edge's 470 ps
against ``clk``. The SDFH SI pin has a setup check in every mode, and a group 3 chain end about 200 µm from the west
pins still leaves about 230 ps at 470 ps. The sign-off limits bind the scan ports only in ``capture`` and ``shift``
and the register port only in ``func`` and ``capture``.

South port paths
~~~~~~~~~~~~~~~~

The south pins lie under the centre, either side of the tag pair, while the fill-buffer words and the eviction words
of each bank sit in the strip over that bank's cluster. The farthest line-buffer words are 170 to 220 µm from the
pins and the farthest eviction words about 110 µm, in a 279 µm die. These distances were taken beside the stacked
column. The pair ends the fill span 8 µm further west and starts the eviction span 8 µm further east, which adds at
most 8 µm to them and is within the margins below. In the third pass long nets grew 1.4 to 2.1
times from the placement estimate to the extracted figure, so we judge these paths with their wire at both ends of
that range.

A port input that ends at a clock-gate enable has less than a flop's budget. The ICGx1 enable has about 80 ps of
setup at SS for an 80 ps input slew, against 35 ps for a flop. The gate also sits one subtree above its registers,
and its clock arrives about 80 ps ahead of their mean arrival, which is the reference of the port delays (most gated
subtrees took 75 to 200 ps in Hondarribia-LSU run record, Clock tree: skew of the gated subtrees). That leaves
(1,176 - 590 - 35 - 30 - 80 - 80) / 1.05 = 344 ps for logic and wire, and a flop-launched path to a gate enable
(1,176 - 35 - 30 - 121 - 80 - 80) / 1.05 = 790 ps.

Fill data. Loaded straight from the pins, the far line-buffer words would need about 30 ps of port driver, 220 ps of
wire and 120 ps of fanout buffers to 16 words, 370 ps before routing and 460 to 610 ps after it, against 463 ps.
That does not fit, so every beat is registered beside the pins (``beat_valid``, ``beat_data``), and the words load
from that register in the next cycle. The register's own input path is about 80 ps. Its data enable, ``fill_valid``,
reaches one clock gate beside the pins in about 140 ps of its 344 ps. From the register to the far words is a whole
cycle of 910 ps, of which the path needs 340 ps before routing and 430 to 580 ps after it. Credits and beat order
are unchanged, and a fill completes one cycle later than with the words loaded from the pins.

Eviction accept. ``evict_ready`` enabled both word chains directly through ``evict_valid & evict_ready``. To a chain
gate over the far cluster that path takes about 120 ps of port driver and two gate levels, 110 ps of wire and 20 ps
to the gates cloned at a shift-group cut, 250 ps before routing. With the routed growth the wire becomes 154 to 231
ps and the path 294 to 371 ps, against 344 ps. That is +50 to -27 ps, which is no margin for a path that depends on
where the shift-group cut and the cloned gates fall, so the accept is registered. The port register ``evict_data``,
the beat count, ``evict_valid`` and ``evict_last`` still take the accept directly, beside the pins. The chains shift
one cycle later from ``odd_shift`` and ``even_shift`` (see `Evictions`_), which leaves 790 ps for about 170 ps of
path before routing and at most 300 ps after it. The handshake, the word order and ``evict_last`` are as before at
the port.


Power and static IR drop
------------------------

Power estimate
~~~~~~~~~~~~~~

The functional peak is the throughput burst: back-to-back line-crossing 16-byte loads with forwarding, a store drain
and a fill beat every cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Part
     - mW
     - Basis
   * - logic and clock tree
     - 45
     - first estimate, replaced by the workload's activity on the netlist
   * - SRAM, added at sign-off
     - 22.4
     - 8 × 2.5 (data banks) + 2 × 1.2 (tag macros)
   * - SRAM clock energy in Liberty
     - 11.7
     - about 10.25 gated edges a cycle × 1.345 pJ × 850 MHz
   * - total
     - 79
     - grid designed for 80

The edge count is three bank reads and two tag reads for the load, three bank writes for the drain (an unaligned
16-byte store inside one line writes three words), and on average one bank write and one bank read a cycle for
fills and victim copies (eight of each per fill), plus a quarter of a tag write. This is slightly above the 75 mW of Hondarribia-LSU architecture, Power grid, and we design
the grid for 80 mW.

The static drop limit is 3% per rail at 1.25 times each peak load. Static drop is linear in current, so that is 2.4%
(16.8 mV of 0.7 V) at the peak itself, which is the sign-off limit ``ir_drop_pct = 2.4``. At 80 mW the rail current
is 114 mA at the peak and 143 mA at 1.25 times it, or 4.8 W/mm² over the 16,621 µm² core. The block is flat and fed
from the bumps directly, and no other level shares the 2.4%.

The shift peak (every group shifting an alternating pattern, SRAMs idle at 0.1 mW each) is estimated at about 20 mW.
A quarter of the flops clock on each test edge at 400 MHz, which on average is like all flops clocking at 100 MHz.

Grid
~~~~

Bumps are at 50 µm pitch over the block, on a grid centred on the die. The 279.45 × 62.10 µm die holds two rows of
six, at *y* = 6.05 and 56.05 µm. They alternate between VDD and VSS in both directions, so each rail has six bumps,
three in each row. ``signoff`` gets each rail's bumps as ``power.sources``, as points on the M9 straps under each
pad.

The grid as built replaces the strap table of the first plan. M1 and M2 carry the cell rails. M5 straps (0.12 µm,
5.4 µm a rail) give cell access. M6 (0.288 µm, 5.4 µm) and M7 (0.544 µm, 10.8 µm) collect them, and M8 and M9
(1.6 µm, 5.2 µm) spread the current between the bumps. Each macro has M5 straps of its own at 1.08 µm onto its M4
rails and M7 straps at 2.16 µm up to M8. VDD and VSS alternate on every layer. Widths, pitches, via cut pitches
and the bump sites are in Hondarribia-LSU floorplan, section Power grid.

Drop by layer
~~~~~~~~~~~~~

Assumed values, all estimates:

* sheet resistance M1 1.27, M2 0.83, M5 0.46, M6 0.38 and M7 0.40 Ω/sq, from the platform's per-length values at
  minimum width, and M8 and M9 0.40 Ω/sq, because the platform gives them no resistance
* via resistance per cut V1 to V3 17.2 Ω and V4 11.8 Ω, from the platform
* the 80 mW peak, or 114 mA a rail, with 10 µA/µm² over the densest logic (about 1.5 times the core's average)
* a bump feeds the M9 straps of its net under a 16 µm pad

The spreading in M8 and M9 is a half-disc problem, because the bump rows lie 6 µm inside the die's long edges. Each
rail's share of M8 and M9 is a sheet of 0.40 × 5.2 / 1.6 = 1.3 Ω/sq. A bump carries 114 / 6 = 19 mA. Its territory
(279.45 × 62.10 / 6 = 2,892 µm²) is a half-disc of radius *R* = 42.9 µm, and the part of the pad inside the die
(16 × 14.05 µm) one of radius *r*\ :sub:`0` = 12.0 µm. The drop is about *I* × 1.3 / π × (ln(*R* / *r*\ :sub:`0`) -
0.5) = 19 mA × 0.41 Ω × 0.77 = 6.1 mV. A strap fed at both ends from the layer above and loaded evenly drops *j* ×
*r* × *L*\ :sup:`2` / 8, where *j* is the current per micrometre it collects, *r* its resistance per micrometre and
*L* the pitch of the feeding straps.

.. list-table:: Drop per rail at 80 mW over dense logic
   :header-rows: 1
   :widths: 24 56 20

   * - Layer
     - Basis
     - mV
   * - M9 and M8
     - half-disc spreading above
     - 6.1
   * - M7
     - 108 µA/µm, 0.74 Ω/µm, fed every 5.2 µm
     - 0.3
   * - M6
     - 54 µA/µm, 1.32 Ω/µm, fed every 10.8 µm
     - 1.0
   * - M5
     - 54 µA/µm, 3.83 Ω/µm, fed every 5.4 µm
     - 0.8
   * - V2 to V4 stack
     - 15 µA through one cut on each level, 46 Ω
     - 0.7
   * - M1 and M2 rails
     - 2.7 µA/µm, 27.9 Ω/µm in parallel, fed every 5.4 µm
     - 0.3
   * - total
     - via arrays from V5 up not counted
     - 9.2 (1.3%)

Over the macros the current is about twice as dense (3.7 mW in a bank's 281 µm², 1.8 mW in a tag macro's 102 µm²),
so the worst point lies there. The flow's solver (``analyze_power_grid`` with these resistances, the peak spread by
cell area and the bumps as sources) put it at the even-set tag macro on the 12-entry outline, at 14.8 mV (2.11%) on
VDD and 14.7 mV on VSS (Hondarribia-LSU run record, Static drop of the placed grid). Sign-off, which feeds a macro's
whole current in at one point of its M4 rails, read 3.26% on VDD at tag macro 0 on the third pass's functional peak
of 52.93 mW with only the core's M5 straps over the macros. Most of that drop lay between M8 and the macro's own
rails. With the macro straps above, the same solve on that database read 1.63% on VDD and 1.58% on VSS (run
``ir-third``, Hondarribia-LSU run record, Static drop at the tag macros: macro straps). That compares grids on the
third pass's layout and is not a sign-off figure. On the tag pair each tag macro stands 19 µm from the nearer bump
column, and the sign-off drop of this floorplan waits for the fourth full pass.

The shift peak, at about a quarter of the current spread evenly and with the SRAMs idle, gives about 3 mV (0.4%).

The figure depends most on the bump footprint, so the pad size must be confirmed with the chip's bump plan before
the grid is frozen. The sign-off IR runs for both peaks replace these figures. On the third pass's single row they
read 3.26% (functional peak, before the macro straps) and 0.411% (shift peak) on VDD. On the clusters they wait for
the fourth full pass.


Scan chains
-----------

The flop counts below are counted from the RTL at ``SQ_ENTRIES`` = 16, as the register bits that Yosys finds in
each unit after elaboration and before synthesis.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Unit
     - Flops
     - Basis
   * - store queue control
     - 1,402
     - 16 × 87 (entry fields without lane data 83, claim registers 2, head and tail 2), control
   * - store queue lane halves
     - 2,592
     - 2 × (16 × 80 + 8): lane data 64, match and select registers 16 an entry, forward valid 8, and the tail
       position 16
   * - load queue
     - 1,678
     - 16 × 100 (request 59, masks 32, state 9), park register 24, protected lines and reservation 54
   * - pipeline
     - 424
     - S0 slot, request register with store data, S2 to S4 control, response control
   * - lane selects
     - 64
     - 2 × 32 one-hot bank selects
   * - merge
     - 280
     - S3 fields, S4 lane register, ``resp_data``
   * - tag lookup
     - 470
     - write register and bypass 384, LRU 64 and its write register 16, initialization 6
   * - fill buffers
     - 1,255
     - 2 × 512 line buffers, beat register 65, addresses, victim and beat state, request, credits
   * - eviction buffer
     - 549
     - 512 data, line address, control, registered accepts 2
   * - register port
     - 99
     - both sides, CONTROL and synchronizers included
   * - reset synchronizers
     - 4
     -
   * - total in chains
     - 8,817
     - phase counter (2 flops) excluded

Synthesis removes constant and duplicate bits, and the synthesized netlist of the third pass held 8,486 flops. Of
these, 8,484 are scan flops and the other two are the phase counter. That is 2,121 a group and 530 or 531 a chain
over 16 chains, as built (Hondarribia-LSU floorplan, section Shift groups and scan chains). The RTL with the lane
selects and lane halves at the clusters synthesizes to 8,585 flops (synthesis of commit 7ccc36e), which will give
2,145 or 2,146 a group and 536 or 537 a chain. The 2% target allows the longest chain to exceed the shortest by 10
flops, and cutting groups and chains by equal counts gives lengths within one flop. Loading one pattern takes 531
group pulses, or 2,124 test edges (5.3 µs at 400 MHz). Each store-queue entry adds 265 flops (248 in the store
queue, 16 in the load queue's older-store masks and 1 in the request register's mask), so 8 entries would give about
398 a chain.

Chain rules:

* each group has four chains, stitched by placement order, and no chain leaves its group, because a staggered group
  would otherwise capture a bit that its neighbour had already shifted
* the phase counter and the group gates are in no chain
* a flop with no scan twin (the two stages of the acknowledge synchronizer) takes a mux in front of D, selected by
  ``scan_enable``, and joins a chain of its group in its place in the data flow
* the register-port flops are in group 0's chains
* no chain ends on the first flop of a synchronizer, whose only load must be the second flop

Hold in shift is closed on the same tree as functional setup. Neighbours in a chain share a group gate, so the
stagger adds no hold risk inside a chain. The chain ends at ``scan_out`` are timed against ``clk`` like any port.


Protocol models
---------------

The fill, credit and eviction protocol and the pipeline's replay rules are checked by two Murphi models at the
smallest size at which requests collide. The message model covers the requests, fills, credits, evictions and
register writes, and treats a message that a state does not expect as an error. The pipeline model steps the
pipeline cycle by cycle with all its tables. Both check that a line has one valid copy and one dirty owner, that
loads return the data of program order, and that nothing deadlocks. They run by ``make model``, outside CI. Their
sizes, runs and decisions, and what each leaves out, are in Protocol models and reference model. Every rule that was
taken out of a model to see it fail became a directed test.

The pipeline model found one counterexample, the livelock of the head line request described under `Drains`_, and
the wait rule there comes from it.

The pipeline model keeps an earlier timing of the pipeline and has no reservation. In the model:

* a store is allocated in its acceptance cycle
* a tag write is made in the cycle in which it is decided
* a failed pass and an eviction finish reach the load queue in their own cycle
* a fill completion wins the tag write port over a claim, where the RTL gives the port to the claim
* a fill beat lands in its line buffer in the cycle in which it arrives, where the RTL registers it first

At these points the RTL is checked only by the bench, the reservation by its ``test=thrash`` run.


Estimates
---------

These figures rest on estimates and are replaced as the work gives measured ones:

* the region densities of the cluster RTL on the tag pair, which the floorplan check reports in the fourth full
  pass
* the path estimates in the timing budget, which allow 30 ps for skew and clock derate where the first tree
  measured 89.3 ps of skew at the slow corner, and every timing figure that involves a macro, because the macros
  have only a typical view
* the power figures and the drop by layer (the sign-off power and IR runs on the workload's activity)
