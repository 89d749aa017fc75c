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
     - 16 entries indexed by ``req_tag``, wait and wake state, age matrix, replay choice
   * - ``lsu_store_queue``
     - ``SQ_ENTRIES`` entries, allocation, commit, record maintenance, in-order drain, two byte-priority searches
   * - ``lsu_tag_lookup``
     - two tag macros, tag-write bypass, compare, LRU bits, tag initialization
   * - ``lsu_data_banks``
     - eight bank macros, write-port arbitration between drains and fills
   * - ``lsu_merge``
     - lane select, forward merge, rotate, size mask and extension
   * - ``lsu_miss``
     - two fill buffers with their line buffers, fill requests, credits, victim claim and copy requests
   * - ``lsu_evict``
     - one-line eviction buffer and the eviction link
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
     - link handshake and arbitration between the link and the internal operations
   * - S1
     - request register, decode of both halves, banks and lanes, tag macro read address for each half's set (one
       macro each), line-address compare of both halves against every store-queue entry
   * - S2
     - tag compare of both ways for both halves with the tag-write bypass, byte priority per lane, bank read
       addresses from the hit way, miss handling (fill buffer allocation, victim claim, load-queue wait state)
   * - S3
     - bank data into the 16 byte lanes, merge of forwarded and cache bytes per lane
   * - S4
     - rotate by ``addr[3:0]``, size mask, sign or zero extension, response register

The internal operations win S0 over the link, in this order:

#. victim copy
#. line request of the store-queue head
#. load replay, oldest ready entry first (by the age matrix)
#. the link

``req_ready`` for cycle *c* is computed in cycle *c* - 1 and stored in a flip-flop. It is low whenever an internal
operation will take the slot in *c*, and for the other reasons listed in Hondarribia-LSU interface, Request link.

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

Store data is rotated into lanes by ``addr[3:0]`` on its way into the store queue. Cache words come into lanes
without rotation. Only the merged 16 lanes are rotated back in S4.


Store queue
-----------

Each entry holds one line half. A store that crosses a line takes two adjacent entries, the first marked as a pair.
The queue is kept in program order from its head, and an entry's age is its distance from the head.

.. list-table:: Store-queue entry (bits for ``SQ_ENTRIES`` = 12)
   :header-rows: 1
   :widths: 25 10 65

   * - Field
     - Bits
     - Meaning
   * - valid, committed, pair
     - 3
     - state
   * - tag
     - 4
     - ``req_tag`` of the store, checked against ``commit_tag`` by assertion
   * - line
     - 26
     - line address of this half
   * - offset
     - 4
     - start lane
   * - lane enables
     - 16
     - lanes that this half writes
   * - lane data
     - 128
     - store bytes in their lanes
   * - hit, way, already dirty
     - 3
     - records of the store's tag lookup, kept up to date as described below
   * - older loads
     - 16
     - load-queue entries that were waiting when the store was accepted

Allocation. The entries are made valid at the end of the acceptance cycle, with their older-load mask. The other
fields are written from the request register no later than the end of S1, which is in time for the S1 compare of a
load accepted one cycle later.

Lookup. A store is looked up in the tags in its own pipeline pass. At S2 each entry records hit, way and whether the
line was already dirty. A store that misses requests its line (write-allocate) at S2 if a fill buffer is free and
the line is not already in a fill buffer. Otherwise it only records the miss.

Record maintenance. The records follow every tag change that could make them stale:

* a victim claim clears hit in every entry on that set and way
* a completed fill sets hit and way and clears already dirty in every entry on the filled line
* a drain that sets a dirty bit may set already dirty in the other entries on that line. This only saves tag writes
  and can be left out.

Byte-priority search. In S1 both halves of a load compare their line addresses with every entry. In S2, for each
half and each of the 16 lanes, the youngest entry wins among those that are in the load's older-store mask, match
the half's line and enable the lane. Its byte goes to the merge in S3 in place of the cache byte. The two searches
(one per half) run every cycle, on the first pass and on every replay.


Ordering
--------

The link is in program order, and two masks keep loads and stores in that order.

* Older-store mask. At acceptance the load-queue entry records the store-queue entries that are valid at the end of
  its acceptance cycle. A bit clears when its entry drains. Forwarding and the forwarding-disable check consider
  only masked entries. A store accepted later therefore never forwards to the load, even on a replay.
* Older-load mask. At acceptance each store-queue entry records the load-queue entries that are waiting (accepted
  and not yet responded). A bit clears when that load responds. A store drains only when its mask is empty. A
  younger store therefore never changes the cache before an older load has read it.

The two masks cannot wait on each other. A load waits on fills, resources or (with forwarding disabled) older
stores, and an older store's mask holds only loads older than itself.


Drains
------

The committed head store (both entries together for a crossing store) drains when it has a hit recorded and its
older-load mask is empty. It writes its bytes into the banks of the recorded way with byte masks, and writes the tag
dirty bit (a masked write of that bit) if the line was not already dirty. If the tag write port of that macro is
taken in that cycle by a victim invalidation or a fill completion, the drain waits.

The entries leave the queue at the end of the drain cycle. A load that presents its bank read address in the drain
cycle reads the old word (a macro read and write of one address in one cycle returns the old word), and still finds
the entries in its S2 search. A later load reads the new bank data.

A committed head entry without a hit takes an S0 slot for a line request when its line is not in a fill buffer and a
fill buffer is free. The request is looked up and, if it misses, allocates like a load miss. The head drains only
once it has a hit. Only one line request is in S1 or S2 at a time. A request that cannot allocate (no free fill
buffer, or no eligible victim) leaves the head waiting for a resource event (a fill buffer freed, a load response,
an eviction finished), as a load half does. Without this wait the pipeline model found a livelock: with way 1
disabled, a committed crossing store whose second line needs the way that holds the oldest load's protected line
took the S0 slot on every cycle, so that load never replayed.


Misses and fills
----------------

Two fill buffers track the outstanding lines. Each holds a line address, its victim way, a victim-dirty flag, the
request and credit state, and a 64-byte line buffer that collects the beats.

A fill buffer is allocated at S2 for a missing line that is not already in a fill buffer. It claims its victim at
once (see `Victims`_) and sets the set's LRU bit to the way it did not claim. The fill request goes out at
allocation, unless its line matches the eviction buffer's line or the other fill buffer's dirty victim that has not
yet been copied. It then waits until that line's eviction has been accepted up to ``evict_last``.

Credits are returned as soon as a request is accepted, eight per fill, one a cycle, in request order. Beats land in
the line buffer of the oldest fill that still has beats outstanding. Because every beat has a buffer waiting for it,
beats are never refused, and no beat ever writes the banks directly.

A fill completes when its eight beats are in the buffer and its victim is done. Its words go into the banks in
cycles in which no drain uses those banks (drains have priority on the write ports). Then the tag is written (valid,
clean, new tag, with the other way's bits masked), the fill buffer frees, the loads waiting on it wake, and
store-queue entries on the line get hit and way.

A load half that misses waits on the fill buffer that holds its line, whether it allocated it now or found it
allocated. A half that could not allocate waits for a resource event (a fill buffer freed, a load completing, an
eviction finishing). A load held back by forwarding disable waits for a drain. When every wait condition of an entry
is gone it is ready to replay through S0. A wake event in the same cycle as the wait is recorded is never lost. If
the fill buffer completes in that cycle, the entry is ready at once.


Victims
-------

Choice. The victim is the way named by the set's LRU bit, unless that way is claimed by the other fill buffer,
disabled in CONTROL, or holds a protected line. Then it is the other way if that one is eligible. With no eligible
way there is no allocation, and the half waits for a resource event. The LRU bits change only at claims and at load
hits, as given in Hondarribia-LSU interface, Cache geometry.

Protection. The lines of both halves of the oldest incomplete load are never chosen as victims, except while that
load waits for a drain with forwarding disabled, because the store it waits for must still be able to get its line.
Age is kept in an age matrix over the 16 load-queue entries. Without this rule, two line-crossing loads over the
same two sets with one way disabled evict each other's lines forever. The protected lines follow the oldest load in
the cycle it becomes the oldest, so a younger claim in that cycle cannot take them.

Reservation. While the oldest incomplete load waits for a fill buffer or a victim (its last pass could not
allocate), no other access allocates, except while that load waits for a drain. Protection alone is not enough: a
line of a younger load can be evicted legally, and once that load is the oldest with nothing resident, younger
replays already in S1 would otherwise take every freed fill buffer and claimable way before it reaches S2 again.
The bench's ``test=thrash`` run (ten line-crossing loads over five line pairs of sets 63 and 0, both ways enabled)
livelocked this way before the rule was added.

Claim. At allocation the victim's valid bit is cleared in the tag macro by a masked write of that bit, which keeps
its tag and dirty bit readable. Store-queue hit records on that set and way are cleared in the same cycle.

Copy. A clean victim needs nothing more. A dirty one is copied into the eviction buffer by one pipeline pass. The
fill buffer takes an S0 slot (top priority) once the eviction buffer is free. In S1 it reads the victim's tag word,
in S2 it reads all eight banks at ``{set, victim way}``, and in S3 the eight words and the line address go into the
eviction buffer. One pass is needed because under back-to-back line-crossing loads banks 0 and 7 are never otherwise
free.

Loads already past their tag read that hit the victim are not replayed. Fill data reaches the banks only after the
copy pass has left S2, several cycles after the claim, and those loads read the old line intact.


Evictions
---------

The eviction buffer holds one line. It sends the eight words on the eviction link and frees when ``evict_last`` is
accepted. The bus interface serves a fill only after any earlier accepted eviction of the same line, and the unit
holds back a fill request for a line whose dirty copy is still inside it. Memory therefore never returns a stale
line.


Tag writes and lookups
----------------------

Each tag macro has one write port, used by four writers:

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Writer
     - Priority
     - Write
   * - tag initialization
     - 1
     - whole word to zero, only while ``req_ready`` is held low after reset
   * - victim invalidation
     - 2
     - valid bit of the victim way
   * - fill completion
     - 3
     - tag, valid and dirty of the filled way, the other way masked
   * - drain
     - 4
     - dirty bit of the drained way

A fill completion that loses waits a cycle. A drain that loses waits, as described under `Drains`_. The two halves
of an access always fall in different macros (even and odd sets), and one pass claims at most one victim in each.

Every tag write is held in a register for one cycle and merged into the S2 compare when it hits the same macro and
set. A lookup whose macro read happened in the same cycle as the write therefore sees the new value. Together with
the wake rule under `Misses and fills`_, this gives three rules for lookups that overlap the end of a fill:

* a load that misses at S2 on a line whose fill completes in that cycle is ready to replay at once
* a store whose S2 record is written in the cycle in which a fill of its line completes takes hit and way from the
  fill
* no line is ever allocated twice


Tag initialization after reset
------------------------------

The tag macros have no reset. When the core domain leaves reset, a 5-bit counter writes all 32 words of both macros
to zero in 32 cycles, with ``req_ready`` held low. The LRU bits are flip-flops reset to 0.


Register port and crossing
--------------------------

``lsu_regport`` holds the register-port side on ``clk_reg`` and CONTROL on ``clk``.

* ``clk_reg`` side: a request starts only when ``reg_ack`` and the returned acknowledge level are both low. The
  request fields are registered at the start and held, the request level is raised, and ``reg_ack`` follows the
  synchronized acknowledge level.
* ``clk`` side: the request level passes a two-flop synchronizer. When it is high and the acknowledge level is low,
  the fields (stable, qualified by the synchronized level) are captured, the access is performed, the read data
  register is loaded and the acknowledge level is raised. The level drops when the synchronized request is low.
* ``reg_rdata`` is loaded on ``clk_reg`` from the ``clk``-side read data register when the synchronized acknowledge
  rises.

The rule that a request starts only after the returned acknowledge is low keeps an acknowledge left over from a
transfer abandoned by ``rst_reg_n`` from completing the next one. The crossing paths are discussed under
`Clocking`_.


Resets
------

Both resets are active low, asynchronous at the pins and synchronized inside by ``lsu_sync`` (two flops, no reset).
Every flip-flop has a synchronous reset or none, because no ASAP7 scan flop has an asynchronous reset.

* ``rst_n`` resets every ``clk``-domain control register: queue valid bits, pointers, wait state, fill and eviction
  buffer state, credit counts, LRU bits, CONTROL, pipeline valid bits and the outputs. Data registers (store data,
  line buffers, addresses) take no reset. The tag initialization follows.
* ``rst_reg_n`` resets only the ``clk_reg`` side of ``lsu_regport``. The ``clk`` side sees the request level fall
  and drops its acknowledge.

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


Shift staggering and groups
---------------------------

In shift the 400 MHz test clock reaches four shift groups, each contiguous along the long axis. Group *g* pulses on
test edges 4\ *n* + *g*. Each group then shifts at 100 MHz, one test period after the previous one. This keeps the
shift current within the tester's supply limit.

``lsu_test_clock`` holds the four group gates on ``clk``, ahead of all functional gating, and a 2-bit phase counter
on ungated ``clk``. The counter is held at 0 while ``scan_enable`` is low and counts while it is high, so group 0
pulses on the first shift edge. It takes no reset. Its flops and the group gates are test control and are left out
of the cut and of every chain. Outside shift every group gate is enabled.

In RTL every functional register is clocked from group 0. After global placement a flow script cuts the placed flops
into four equal counts by *x*, connects each flop (through its functional gate) and each macro clock gate to its
group's gate, clones a functional gate whose registers straddle a cut, and places each group gate at its group's
centroid. Group gates 1 to 3 are kept by attribute until then. The groups are not fences, which is why the cut is
made after placement. The register port sits at the west edge, inside group 0.

Static timing treats the four group clocks as ``clk`` itself in every mode. That is at least as pessimistic as the
real stagger on every path, and needs no generated clocks or exceptions.


Floorplan
---------

Outline
~~~~~~~

The outline is a 4.5:1 rectangle between the integer execution cluster (north) and the bus interface unit (south),
started at 52% utilization. Utilization counts cells and macros over the core. The cell figure below is the first
estimate, and the first synthesis replaces it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - First estimate
     - First synthesis
   * - Standard cells
     - 48,000 at 0.11 µm² = 5,280 µm²
     - to be measured
   * - Data banks
     - 8 × 8.36 × 33.6 = 2,247 µm²
     - same
   * - Tag macros
     - 2 × 6.08 × 16.8 = 204 µm²
     - same
   * - Core at 52%
     - (5,280 + 2,451) / 0.52 = 14,870 µm²
     - to be measured
   * - Core at 4.5:1
     - √(14,870 × 4.5) = 258.7 µm by 57.5 µm (213 rows of 0.27 µm)
     - to be measured

The long axis runs east to west. The figures below are for the first-estimate core. Positions are measured from the
core's lower left corner.

Macro row
~~~~~~~~~

The ten macros stand in one row on the south edge of the core, because fills and evictions use the south edge and
the load path needs only the banks' outputs. The even banks are west of centre and the odd banks east, with the two
tag macros stacked in the centre column (2 × 16.8 µm is one bank's height). Bank 7 and bank 0 are then about 74 µm
apart instead of the whole row, and only 64 lane bits per side, not 256 bank bits, travel to the centre.

All macro pins are on the west edge in M4. Macros are only mirrored about *y* (MY) and never turned, which keeps the
M4 pins reachable. Pin edges face each other in pairs across a 10 µm channel. Back-to-back edges keep 2.16 µm (two
1.08 µm halos), and the row keeps a 1.08 µm halo on its north side and at its west end. The macros block M1 to M4
only, so M5 to M7 route over them.

.. list-table::
   :header-rows: 1

   * - Macro
     - *x* (µm)
     - Orientation
     - Pin edge faces
   * - bank 6
     - 68.55 to 76.91
     - MY
     - channel 1 (east)
   * - bank 4
     - 86.91 to 95.27
     - R0
     - channel 1 (west)
   * - bank 2
     - 97.43 to 105.79
     - MY
     - channel 2 (east)
   * - bank 0
     - 115.79 to 124.15
     - R0
     - channel 2 (west)
   * - tag 0 (even sets, *y* 0 to 16.8), tag 1 (odd sets, *y* 16.8 to 33.6)
     - 126.31 to 132.39
     - MY
     - channel 3 (east)
   * - bank 1
     - 142.39 to 150.75
     - R0
     - channel 3 (west)
   * - bank 3
     - 152.91 to 161.27
     - MY
     - channel 4 (east)
   * - bank 5
     - 171.27 to 179.63
     - R0
     - channel 4 (west)
   * - bank 7
     - 181.79 to 190.15
     - MY
     - channel 5 (east, into the east block)

The row is 8 × 8.36 + 6.08 + 5 × 10 + 4 × 2.16 = 131.6 µm long, from *x* = 68.55 to 200.15 µm, centred on the tag
column. Each channel must hold the hold buffers of the macro inputs on its two sides. The macro's 50 ps hold (55 ps
with the 10% derate) needs room for about five buffers on each of a bank's 144 inputs, or 2 × 144 × 5 × 0.073 µm² ≈
105 µm² of the channel's 336 µm². The channels also hold the first level of the lane selects and the bank write
drivers.

Regions
~~~~~~~

* The strip north of the row is 57.5 - 33.6 - 1.08 = 22.8 µm tall and 131.6 µm long, about 3,000 µm². Above each
  bank cluster it holds the lane selects, and above the centre the tag compare, the store queue's lane data and its
  byte-priority search, the merge and the align.
* West of the row, at full height (*x* 0 to 67.5 µm): the request register and pipeline control, the load queue, the
  store queue's line addresses, line compare and older-load masks, the register port, reset synchronizers and test
  clocking.
* East of the row (*x* 200.2 to 258.7 µm): the fill buffers and the eviction buffer.

The store queue's address part sits west, beside the load queue and the request register, to keep the strip near
half full. Our count of the strip's logic:

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - Strip contents
     - Cells (µm²)
     - Basis
   * - lane data and enables, 12 × 144 flops
     - 630
     - SDFHx1, 0.36 µm²
   * - byte-priority search and byte select, 2 halves × 16 lanes
     - 480
     - about 7,400 cells
   * - merge, align, S3 and S4 registers
     - 350
     - about 400 flops and 3,000 cells
   * - tag compare and bypass
     - 150
     -
   * - total
     - 1,610
     - 54% of 3,000 µm²

The west block then holds about 1,700 µm² of cells in 3,880 µm² (44%), the east block about 1,000 µm² in 3,370 µm²
(30%), and the channels about 570 µm² in 1,680 µm². The rest of the 5,280 µm² is clock tree and repair. The
floorplan check in CI measures the strip's density after global placement, together with the macro positions,
orientations and pin sides. If the first synthesis puts the strip above about 60%, the byte-select logic of the even
lanes moves west of the tag column and that of the odd lanes east.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 40 10 24 12

   * - Edge
     - Ports
     - Pins
     - Span
     - Pitch
   * - north
     - ``req_*`` (193), ``commit_*`` (5)
     - 198
     - *x* 2 to 89 µm
     - 0.44 µm
   * - north
     - ``resp_*``
     - 137
     - *x* 93 to 165 µm
     - 0.53 µm
   * - south
     - ``fill_*`` (94), ``evict_*`` (93)
     - 187
     - *x* 206.7 to 256.7 µm
     - 0.27 µm
   * - west
     - ``reg_*`` (75), ``scan_*`` (34), ``clk``, ``clk_reg``, ``rst_n``, ``rst_reg_n``
     - 113
     - *y* 1 to 56.5 µm
     - 0.49 µm

That is 335 pins on the north edge, 187 on the south and 113 on the west, 635 in all. North and south pins go on M5
(0.048 µm pitch). The tightest span (south, beside ``lsu_miss`` and ``lsu_evict``) still has more than five tracks a
pin. West pins go on M4. ``req_*`` and ``commit_*`` sit over the west block and the west end of the strip, where the
request register and the store queue take them. ``resp_*`` sit over the centre, above the response register.


Clocking
--------

``clk`` enters at the west edge. The run to the four group gates is one ungated net, which the tree builder
balances, and only the local trees below the group gates are gated. Each group gate stands at its group's centroid,
and each macro's two clock gates hang under the gate of the macro's group. With the gates at the west end instead, a
group 3 flop would see about 200 µm of gated trunk while the macro clocks stayed on the root.

Tree targets:

* skew over every ``clk`` sink, macro clock pins included, within 80 ps (the project's skew script)
* registers on port paths within 30 ps of the mean arrival, and clock-pin slew at most 60 ps at the typical corner
  (checked by sign-off)
* an insertion delay of about 300 ps, which sets the clock-path derate in the budget below

``clk_reg`` clocks only the register-port side of ``lsu_regport``. The request and acknowledge levels cross through
``lsu_sync``, and the request fields and the read data cross as buses qualified by those levels. The buses are
constrained with a maximum delay of one ``clk`` period (1.176 ns) and no hold check. This is safe because the
request fields are held from the start of the request until the acknowledge falls, at least two synchronizer cycles
before and after they are captured. The read data register changes only when the acknowledge level rises, two
``clk_reg`` cycles before ``reg_rdata`` loads it. No multicycle or false path inside one clock is planned.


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
gate level at SS and 1 ps a micrometre of buffered wire.

.. list-table::
   :header-rows: 1
   :widths: 40 12 14 12 22

   * - Path
     - Budget (ps)
     - Estimate (ps)
     - Margin (ps)
     - Main parts
   * - north input to request register (S0)
     - 577
     - 120
     - 457
     - 470 ps input delay, 2:1 slot mux
   * - S1 second-half line address and store-queue compare
     - 910
     - 600
     - 310
     - 26-bit increment, 26-bit equality, all in the west block
   * - S1 tag macro read address
     - 890
     - 220
     - 670
     - 6-bit increment, 70 µm to the centre
   * - S2 tag macro to bank read address
     - 777
     - 440
     - 337
     - bypass merge, 20-bit compare, way select, 75 µm to bank 7
   * - S2 tag macro to miss state
     - 796
     - 600
     - 196
     - compare, allocation and victim choice, 70 µm to either block, fanout
   * - S2 byte priority
     - 910
     - 440
     - 470
     - match vectors 80 µm from the west block, 12-entry priority, 12:1 byte select
   * - S3 bank to merged lanes
     - 796
     - 200
     - 596
     - 80 µm from bank 7, 4:1 lane select, merge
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
   * - south input to fill buffer or eviction register
     - 463
     - 180
     - 283
     - 590 ps input delay, fanout to 16 words
   * - register to south pins
     - 381
     - 60
     - 321
     - 590 ps output delay

The tightest class is the miss handling in S2, with about 200 ps in hand. If the store data is rotated into lanes in
S0 rather than S1, the north input path grows to about 410 ps and keeps 167 ps. The register port (4.5 ns of 10 ns)
has about 5 ns in hand, and the scan ports in ``shift`` (1.0 ns of 2.5 ns) about 1.3 ns. In ``func`` the scan ports,
and in ``shift`` the register port, are timed with the north edge's 470 ps against ``clk``. The SDFH SI pin has a
setup check in every mode, and a group 3 chain end about 200 µm from the west pins still leaves about 230 ps at 470
ps. The sign-off limits bind the scan ports only in ``capture`` and ``shift`` and the register port only in ``func``
and ``capture``.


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
     - 10.6
     - about 9.25 gated edges a cycle × 1.345 pJ × 850 MHz
   * - total
     - 78
     - grid designed for 80

The edge count is three bank reads and two tag reads for the load, about two bank writes for the drain, and on
average one bank write and one bank read a cycle for fills and victim copies (eight of each per fill), plus a
quarter of a tag write. This is slightly above the 75 mW of Hondarribia-LSU architecture, Power grid, and we design
the grid for 80 mW.

The static drop limit is 3% per rail at 1.25 times each peak load. Static drop is linear in current, so that is 2.4%
(16.8 mV of 0.7 V) at the peak itself, which is the sign-off limit ``ir_drop_pct = 2.4``. At 75 mW the rail current
is 107 mA at the peak and 134 mA at 1.25 times it. At 80 mW it is 114 mA, or 5.4 W/mm² over the core. The block is
flat and fed from the bumps directly, and no other level shares the 2.4%.

The shift peak (every group shifting an alternating pattern, SRAMs idle at 0.1 mW each) is estimated at about 20 mW.
A quarter of the flops clock on each test edge at 400 MHz, which on average is like all flops clocking at 100 MHz.

Grid
~~~~

Bumps are at 50 µm pitch over the block. A 258.7 × 57.5 µm core holds two rows of five, which we assume at *y* =
3.75 and 53.75 µm. They alternate between VDD and VSS in both directions. Each rail then has five bumps, one every
50 µm along *x*. ``signoff`` gets each rail's bumps as ``power.sources``, as points on the M9 straps under each pad.

.. list-table::
   :header-rows: 1
   :widths: 12 14 28 46

   * - Layer
     - Direction
     - Straps of one rail
     - Role
   * - M1, M2
     - horizontal
     - 0.018 µm followpins, 0.54 µm pitch
     - cell rails
   * - M5
     - vertical
     - 0.12 µm, 2.16 µm pitch
     - cell and macro access (macro power pins are on M4)
   * - M6
     - horizontal
     - 0.288 µm, 4.32 µm pitch
     - collects M5
   * - M7
     - vertical
     - 0.288 µm, 4.32 µm pitch
     - collects M6
   * - M8
     - horizontal
     - 2.0 µm, 6.0 µm pitch
     - spreads along *x* between bump columns
   * - M9
     - vertical
     - 2.0 µm, 6.0 µm pitch
     - carries each bump's current across the height

M8 and M9 use the widest straps that the deck allows (2.0 µm, which needs 1.0 µm spacing). Each rail then covers a
third of each layer. M6 and M7 straps take 13% of those layers' tracks. Via arrays use the cut pitches that the deck
needs.

Drop by layer
~~~~~~~~~~~~~

Assumed values, all estimates:

* sheet resistance M1 1.27, M2 0.83, M5 0.46, M6 0.38 and M7 0.40 Ω/sq, from the platform's per-length values at
  minimum width, and M8 and M9 0.40 Ω/sq, because the platform gives them no resistance
* via resistance per cut V1 to V3 17.2 Ω, V4 and V5 11.8 Ω, V6 and V7 8.2 Ω and V8 6.3 Ω, from the platform
* a bump feeds the M9 straps under a 16 µm pad, clipped at the core edge
* the columns over the macro row draw 1.45 times the average current, because the SRAMs and the strip are there
* a data bank read every cycle draws 2.5 mW plus 1.6 edges × 1.345 pJ × 850 MHz, 4.3 mW in 281 µm² or 22 µA/µm²

The spreading in M8 and M9 is a half-disc problem. A bump column carries 114 / 5 × 1.45 = 33 mA. Each rail's share
of M8 and M9 is a sheet of 0.40 × 3 = 1.2 Ω/sq. The bump's territory (50 × 57.5 µm) is a half-disc of radius *R* =
42.8 µm, and the part of the pad inside the core (16 × 11.75 µm) one of radius *r*\ :sub:`0` = 10.9 µm. The drop is
about *I* × 1.2 / π × (ln(*R* / *r*\ :sub:`0`) - 0.5) = 33 mA × 0.38 Ω × 0.86 = 10.9 mV. A strap fed at both ends
from the layer above, loaded evenly, drops *j* × *r* × *L*\ :sup:`2` / 8, where *j* is the current per micrometre it
collects, *r* its resistance per micrometre and *L* the pitch of the layer above. Via drops are the current per
crossing times the array's resistance.

.. list-table:: Drop per rail at 80 mW, worst point (over a bank in the east half of the row)
   :header-rows: 1
   :widths: 30 50 20

   * - Layer
     - Basis
     - mV
   * - M9 and M8
     - half-disc spreading above
     - 10.9
   * - V8
     - arrays at M8 and M9 crossings near the pad
     - 0.2
   * - V7
     - 570 µA a crossing, 8 cuts
     - 0.6
   * - M7
     - 95 µA/µm, 1.39 Ω/µm, fed every 6.0 µm
     - 0.6
   * - V6
     - 410 µA a crossing, 4 cuts
     - 0.8
   * - M6
     - 95 µA/µm, 1.32 Ω/µm, fed every 4.32 µm
     - 0.3
   * - V5
     - 205 µA a crossing, 4 cuts
     - 0.6
   * - M5
     - 48 µA/µm, 3.83 Ω/µm, fed every 4.32 µm
     - 0.4
   * - V4 onto the macro's M4 pins
     - 36 µA a crossing, 2 cuts
     - 0.2
   * - total
     -
     - 14.6 (2.1%)

Over logic (10 µA/µm² at the merge) the local layers add only 1.9 mV, of which the M1 and M2 rails take 0.1 mV and
the M2 to M5 via stacks 0.3 mV. The worst point is therefore over the banks, at 2.1% against 2.4%, which leaves 2.2
mV. At 75 mW the same grid gives 13.7 mV (2.0%). The shift peak, at about a quarter of that current spread evenly
and with the SRAMs idle, gives about 3 mV (0.4%).

The figure depends most on the bump footprint. Fed from one point a bump, the same grid would read well over the
limit. The pad size must therefore be confirmed with the chip's bump plan before the grid is frozen. If margin is
needed, the cheapest step is more V6 and V5 cuts and wider M6 and M7 straps over the macro row. The sign-off IR runs
for both peaks replace these figures.


Scan chains
-----------

The flop count below is an estimate built from the entry layouts above. The first synthesis replaces it.

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - Unit
     - Flops
     - Basis
   * - store queue
     - 2,416
     - 12 × 200 bits, pointers
   * - load queue
     - 1,432
     - 16 × 82 bits, age matrix 120
   * - pipeline registers, response register, tag-write bypass
     - 877
     - request 200, S1 to S4 and response about 620, bypass 60
   * - fill buffers
     - 1,116
     - 2 × (512 data + 42 address and state) + 8 for credit order
   * - eviction buffer and eviction outputs
     - 608
     - 512 data, address, 64-bit output register
   * - register port
     - 154
     - both sides, synchronizers included
   * - LRU, CONTROL, tag initialization, other control
     - 133
     - 64 + 3 + 6 + 60
   * - reset synchronizers
     - 4
     -
   * - total in chains
     - about 6,740
     - phase counter (2 flops) excluded

With four groups of equal count that is about 1,685 flops a group and 421 or 422 a chain over 16 chains. The 2%
target allows the longest chain to exceed the shortest by 8 flops. Cutting groups and chains by equal counts gives
lengths within one flop. Loading one pattern takes 422 group pulses, or 1,688 test edges (4.2 µs at 400 MHz). Each
store-queue entry adds about 200 flops and 16 load-queue mask bits, so ``SQ_ENTRIES`` = 16 gives about 475 a chain.

Chain rules:

* each group has four chains, stitched by placement order, and no chain leaves its group, because a staggered group
  would otherwise capture a bit that its neighbour had already shifted
* the phase counter and the group gates are in no chain
* the register-port flops are in group 0's chains
* no chain ends on the first flop of a synchronizer, whose only load must be the second flop

Hold in shift is closed on the same tree as functional setup. Neighbours in a chain share a group gate, so the
stagger adds no hold risk inside a chain. The chain ends at ``scan_out`` are timed against ``clk`` like any port.


Protocol models
---------------

The fill, credit and eviction protocol and the pipeline's replay rules are checked by two Murphi models at the
smallest size at which requests collide. The message model covers the requests, fills, credits, evictions and
register writes, and treats a message that a state does not expect as an error. The pipeline model steps the
pipeline cycle by cycle with all its tables and only the stalls and bypasses stated here. Both check that a line has
one valid copy and one dirty owner, that loads return the data of program order, and that nothing deadlocks. They
run by ``make model``, outside CI. Their counterexamples become directed tests, and their findings and what they
leave out are recorded in this section.


Estimates
---------

These figures rest on estimates and are replaced as the work gives measured ones:

* the cell count and area, the core size and every region's density (first synthesis)
* the flop count and chain lengths (first synthesis and scan insertion)
* every timing figure that involves a macro, because the macros have only a typical view
* the power figures and the drop by layer (the sign-off power and IR runs on the workload's activity)
