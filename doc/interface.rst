Hondarribia-LSU interface
=========================

The unit is one level, ``lsu``. Loads and stores arrive from address generation on the north edge, store commits
arrive from retirement on the same edge, and load results leave there. Line fills and evictions use the south edge.
The register port, the scan ports, both clocks and both resets are on the west edge.

Everything except the register port runs on ``clk``. The register port runs on ``clk_reg``, which is asynchronous to
``clk``. Every output except ``scan_out`` (tied 0 in RTL) is driven from a flip-flop, and ``req_ready`` depends only
on state, never on the request in the same cycle.

Cycle *c* is the ``clk`` period that ends with rising edge *c*. A transfer takes place in cycle *c* when its valid
and ready are both high in *c*.


Cache geometry
--------------

The geometry is seen at the ports through the fills and evictions that a sequence of accesses causes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Physical address
     - 32 bits
   * - Line
     - 64 bytes, line address ``addr[31:6]`` (26 bits)
   * - Cache
     - 8 KB, 2 ways, 64 sets, write-back, write-allocate
   * - Set
     - ``addr[11:6]``
   * - Tag
     - ``addr[31:12]`` (20 bits)
   * - Replacement
     - one LRU bit per set, reset to 0 (way 0 is replaced first)

The LRU bit of a set names the way to replace next. A load half that hits sets it to the way that the half did not
hit, on every pass. A miss that claims a way sets it to the other way, and a claim wins over a hit in the same
cycle. Nothing else changes it.

A miss replaces the way named by the LRU bit unless that way is already claimed by the other outstanding fill,
disabled in CONTROL, or holds a line of the oldest incomplete load (see `Load response`_). It then takes the other
way if that one is eligible, and otherwise waits. While the oldest incomplete load waits for a fill buffer or a
victim, no other access allocates, except while that load waits for a drain.


Ports
-----

North edge (``clk``):

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 65

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``req_valid``
     - in
     - 1
     - request valid
   * - ``req_ready``
     - out
     - 1
     - request accepted when high together with ``req_valid``
   * - ``req_store``
     - in
     - 1
     - 1 for a store, 0 for a load
   * - ``req_tag``
     - in
     - 4
     - load: load-queue slot, returned on ``resp_tag``. Store: store identifier, quoted by ``commit_tag``
   * - ``req_addr``
     - in
     - 32
     - address of the first byte
   * - ``req_next_frame``
     - in
     - 20
     - page frame of the second half when the access crosses a 4 KB page, ignored otherwise
   * - ``req_size``
     - in
     - 5
     - 1 to 16 bytes
   * - ``req_signed``
     - in
     - 1
     - load only: sign-extend the result
   * - ``req_data``
     - in
     - 128
     - store data, bits 7:0 are the byte at ``req_addr``
   * - ``resp_valid``
     - out
     - 1
     - one cycle per load, no backpressure
   * - ``resp_tag``
     - out
     - 4
     - ``req_tag`` of the load
   * - ``resp_data``
     - out
     - 128
     - load result, bits 7:0 are the byte at the load address
   * - ``resp_status0``
     - out
     - 2
     - status of the first half
   * - ``resp_status1``
     - out
     - 2
     - status of the second half
   * - ``commit_valid``
     - in
     - 1
     - the oldest uncommitted store is committed
   * - ``commit_tag``
     - in
     - 4
     - ``req_tag`` of that store

South edge (``clk``):

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 65

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``fill_req_valid``
     - out
     - 1
     - line fill request
   * - ``fill_req_ready``
     - in
     - 1
     - fill request accepted when high together with ``fill_req_valid``
   * - ``fill_req_addr``
     - out
     - 26
     - line address
   * - ``fill_valid``
     - in
     - 1
     - one fill beat
   * - ``fill_data``
     - in
     - 64
     - beat data, word 0 to 7 of the line in order. In word *w*, bits 8k+7:8k are byte 8w+k of the line.
   * - ``fill_credit``
     - out
     - 1
     - one-cycle pulse, one beat credit
   * - ``evict_valid``
     - out
     - 1
     - eviction beat valid
   * - ``evict_ready``
     - in
     - 1
     - eviction beat accepted when high together with ``evict_valid``
   * - ``evict_addr``
     - out
     - 26
     - line address, constant over the eight beats
   * - ``evict_data``
     - out
     - 64
     - word 0 to 7 of the line in order. In word *w*, bits 8k+7:8k are byte 8w+k of the line.
   * - ``evict_last``
     - out
     - 1
     - high with word 7

West edge:

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 65

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock, 850 MHz (test clock in the test modes)
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, synchronized inside on ``clk``
   * - ``clk_reg``
     - in
     - 1
     - register-port clock, 100 MHz, asynchronous to ``clk``. The register port is specified for ``clk_reg`` at up
       to 100 MHz with ``clk`` at 850 MHz.
   * - ``rst_reg_n``
     - in
     - 1
     - register-port reset, active low, synchronized inside on ``clk_reg``
   * - ``reg_req``
     - in
     - 1
     - four-phase request (``clk_reg``)
   * - ``reg_ack``
     - out
     - 1
     - four-phase acknowledge (``clk_reg``)
   * - ``reg_write``
     - in
     - 1
     - 1 for a write
   * - ``reg_addr``
     - in
     - 8
     - byte address of the register
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid while ``reg_ack`` is high after a read
   * - ``scan_mode``
     - in
     - 1
     - test mode, 0 in functional operation
   * - ``scan_enable``
     - in
     - 1
     - scan shift, 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     - one bit per scan chain
   * - ``scan_out``
     - out
     - 16
     - one bit per scan chain, tied 0 in RTL because the chains are inserted by the flow

The store-queue size is the parameter ``SQ_ENTRIES`` of ``lsu`` (16 by default, 8 to 16 allowed). It changes only
how soon ``req_ready`` falls under a backlog of stores.


Request link
------------

A request is accepted in cycle *c* when ``req_valid`` and ``req_ready`` are both high. The link carries loads and
stores in program order. Every store accepted before a load is older than it, and every store accepted after it is
younger.

``req_ready`` is low in a cycle when any of these holds, and high otherwise:

* the core domain is in reset, or the tag initialization after reset is running
* fewer than two store-queue entries are free at the start of the cycle, counting those that a store accepted in the
  cycle before will take
* an internal operation (a load replay, a victim copy or a store line request) takes the pipeline slot in that cycle

The core keeps to these rules, and a bench that stands in for it must do the same:

* ``req_size`` is 1 to 16.
* A load never uses a ``req_tag`` whose slot is busy. A slot is busy from the load's acceptance cycle up to and
  including its response cycle. A load accepted in the response cycle may reuse it.
* A store never uses a ``req_tag`` that an undrained store still holds. The bench cycles store tags 0 to 15, which
  keeps them unique because the queue never holds more than 16 stores.
* There is no flush. Every accepted store is committed later.

An access crosses a line when ``addr[5:0] + size > 64``. Its first half is the part in line ``addr[31:6]``. Its
second half is the rest, in line ``addr[31:6] + 1``, except when ``addr[11:6]`` is 63 (the last line of a page),
where the second line is ``{req_next_frame, 6'b0}``. Byte *i* of the access (*i* below the size) is at offset
``addr[5:0] + i`` of the first line if that is below 64, and at offset ``addr[5:0] + i - 64`` of the second line
otherwise.

A store takes one store-queue entry, or two when it crosses a line (one per half). The entries are allocated in the
cycle after acceptance, and a load accepted in that cycle or later forwards from the store.

Commits
-------

A commit is one cycle with ``commit_valid`` high. It commits the oldest store that is not yet committed, and
``commit_tag`` must equal that store's ``req_tag``. The unit checks this only with an assertion. A commit is sent
only for a store accepted in an earlier cycle. Commits are never refused, and they are ignored while the core domain
is in reset.

Committed stores drain into the cache in program order, at most one store (both entries of a crossing store
together) per cycle. A store never drains while a load that was accepted before it is still waiting for its
response. Drains are not seen at the ports, except through later loads and evictions.


Load response
-------------

Every accepted load gets exactly one response, unless the core domain is reset first. The response is one cycle with
``resp_valid`` high, and it cannot be refused. Responses of different loads may come in any order.

A load that completes on its first pass responds in cycle *c* + 5 when it was accepted in cycle *c*, whether or not
it forwards store bytes. This holds for every load that completes on its first pass, because the pipeline never
stalls once a request is accepted. A load that does not complete waits in its load-queue slot and is replayed
through the pipeline, and it responds five cycles after the cycle in which its completing replay took the pipeline
slot.

.. list-table:: Load timing when it completes on the first pass
   :header-rows: 1

   * - Cycle
     - *c*
     - *c* + 1
     - *c* + 2
     - *c* + 3
     - *c* + 4
     - *c* + 5
   * - Load
     - accepted (S0)
     - S1
     - S2
     - S3
     - S4
     - ``resp_valid`` high

Result data. For *i* below the size, byte *i* of ``resp_data`` is byte *i* of the access as defined under `Request
link`_. It comes from the youngest store that is older than the load, is still in the store queue, and writes that
byte. If no such store writes it, it comes from the cache. Bytes *i* at or above the size are 0, or copies of bit 7
of byte size - 1 when ``req_signed`` is high. The result is the same whatever the CONTROL register holds.

A pass completes only when both halves hit the cache on that same pass, because the load queue keeps no data. A half
whose bytes all come from stores still needs a cache hit. With forwarding disabled, a load that overlaps any byte of
an older store still in the queue does not complete. It is replayed until every such store has drained.

.. list-table:: Response status, one code per half
   :header-rows: 1
   :widths: 12 88

   * - Code
     - Meaning
   * - 2'b00
     - half not used (``resp_status1`` of a load that does not cross a line)
   * - 2'b01
     - hit: the load completed on its first pass
   * - 2'b10
     - miss: this half missed in the cache on some pass, and the load completed after a fill
   * - 2'b11
     - replay: this half never missed, but the load completed on a later pass (the other half missed, forwarding
       was disabled, no fill buffer or no victim way was free, or an eviction was in the way)

The lines of the oldest load that has not yet responded are never chosen as victims, which lets it always complete.
A load's lines are protected from the cycle in which the load ahead of it responds. A miss that claims a way one
cycle earlier may still take them. The protection is lifted while that load waits for a store to drain with
forwarding disabled, to let the store get its line, and no other load claims a line in that time. Releases 1.0 and
1.1 let them, which is an erratum of those releases (Hondarribia-LSU integration notes, section Register port).

Miss latency. With ``fill_req_ready`` and ``evict_ready`` held high, a load whose half missed responds no later than
100 cycles after the last beat of the latest fill of its lines, unless the load waits for a drain under CONTROL bit
2 or CROSSING bit 0. The bench checks this bound in the workload run.


Fills and evictions
-------------------

Fill requests. ``fill_req_valid`` is held with a constant ``fill_req_addr`` until the request is accepted. The unit
has two fill buffers and sends one request per fill buffer, which allows at most two outstanding fills. It never
sends a request for a line that is valid in the cache or already being filled. It never sends one for a line whose
dirty copy is still inside the unit, either in the eviction buffer (until its ``evict_last`` beat is accepted) or as
a dirty victim that the other fill buffer has claimed but not yet copied out.

Credits and beats. The bus interface holds a credit count, which is zero after ``rst_n`` and goes up by one for each
cycle with ``fill_credit`` high. It may send one beat (``fill_valid`` high for one cycle) for each credit it holds.
The unit returns eight credits for each accepted fill request, at most one a cycle, starting no earlier than the
cycle after that request was accepted, and in the order of the requests. All credits of one fill come before any
credit of the next. Fills are served in request order, each as eight beats carrying words 0 to 7, so beat *n* after
reset belongs to fill *n* / 8 (both counted from 0, rounded down). Beats are never refused. They go into the fill
buffer of their fill and never straight into the cache.

A fill completes when its eight beats are in and its victim has been dealt with. The line is then written into the
cache, and loads waiting on it are replayed. A clean victim is dropped, and a dirty victim is written back.

Evictions. A dirty line is written back as eight beats, words 0 to 7, with ``evict_addr`` constant and
``evict_last`` high with word 7. While ``evict_valid`` is high and ``evict_ready`` is low, ``evict_addr``,
``evict_data`` and ``evict_last`` hold. Between beats ``evict_valid`` may be low for any number of cycles. Only one
eviction is in progress at a time. The evicted data contains every store that drained into the line.

The bus interface must keep to these rules:

* it sends a beat only while it holds a credit
* it serves fills in the order of their requests
* it serves a fill only after any eviction of the same line whose ``evict_last`` beat it accepted earlier
* it raises ``fill_req_ready`` and ``evict_ready`` again after any finite delay
* it is reset with ``rst_n`` and sends no beat while ``rst_n`` is low


Register port
-------------

The port uses a four-phase handshake on ``clk_reg``:

#. The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable.
#. The unit performs the access in the ``clk`` domain and raises ``reg_ack``. For a read, ``reg_rdata`` is valid
   while ``reg_ack`` is high, and holds from the ``clk_reg`` edge in which ``reg_ack`` rises until the next request
   starts. After a write it holds a value that is not defined, and while a transfer waits for ``reg_ack`` it is not
   defined. A register reset sets it to 0.
#. The requester drops ``reg_req``.
#. The unit drops ``reg_ack``.

A new request starts only after ``reg_ack`` is low. With ``clk`` at 850 MHz and the core domain out of reset,
``reg_ack`` rises no later than 6 ``clk_reg`` cycles after the first ``clk_reg`` edge that samples ``reg_req`` high,
and falls no later than 6 ``clk_reg`` cycles after the first edge that samples it low.

.. list-table:: Registers
   :header-rows: 1
   :widths: 10 14 8 16 52

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ID
     - RO
     - 0x4C53_5502
     - identifier, writes are ignored. Release 1.1 reads 0x4C53_5501.
   * - 0x04
     - CONTROL
     - RW
     - 0
     - [0] way 0 disable, [1] way 1 disable, [2] forwarding disable, [31:3] read as 0
   * - 0x08
     - CROSSING
     - RW
     - 0
     - [0] line-crossing forwarding disable, [31:1] read as 0 and writes to them are ignored. Release 1.1 has no
       register here, and the address reads as 0 and ignores writes.
   * - other
     - none
     -
     -
     - read as 0, writes are ignored

CONTROL lives in the ``clk`` domain and is reset by ``rst_n``, not by ``rst_reg_n``. A write has taken effect by the
time ``reg_ack`` rises for it.

* A way disable stops misses from choosing that way as their victim. Lines already in a disabled way still hit, and
  stay until the way is enabled again and they are replaced.
* A write that sets both bit 0 and bit 1 updates bit 2 only and leaves bits 1:0 as they were, because the cache must
  keep one way. A read then returns the old bits 1:0.
* Forwarding disable makes a load that overlaps an older store in the queue wait for that store to drain (see `Load
  response`_).

CROSSING lives in the ``clk`` domain, is reset by ``rst_n`` and not by ``rst_reg_n``, and a write has taken effect by the time ``reg_ack`` rises for it, as for CONTROL.

* With bit 0 set, a load whose access crosses a line and overlaps an older store in the queue waits for that store to
  drain, exactly as every overlapping load does under CONTROL bit 2. A load inside one line is not affected, and
  keeps forwarding at its usual latency.
* CONTROL bit 2 still blocks every overlapping load, whatever CROSSING holds. With both set, a crossing load is
  blocked once, by either.
* Each pass of a load applies the value that CROSSING holds in the cycle of the pass's overlap check (S2 in
  Hondarribia-LSU specification, Pipeline). A write that takes effect while a load is accepted or in the pipeline
  may apply to that pass or not, and the order is free. A load that waits for a drain because of the bit keeps
  waiting after the bit is cleared, until the next drain, and its replay then applies the new value. A load that
  waits for a fill or a resource applies the value held at its replay.
* In the test modes both of its uses see 0 (see `Test modes`_).


Resets
------

The two domains are reset separately. While the logic behind a port is in reset, the port accepts no transfer.

Core domain alone (``rst_n``). ``rst_n`` passes through a two-flop synchronizer on ``clk`` and acts from the third
``clk`` edge after it falls. Transfers in the cycle in which ``rst_n`` falls and in the next two may still take place,
and their effect is lost with everything else. From then until reset ends:

* ``req_ready``, ``resp_valid``, ``fill_req_valid``, ``fill_credit`` and ``evict_valid`` are low
* commits are ignored
* ``reg_ack`` does not rise. A register request that is still high when the core domain leaves reset is then
  performed and acknowledged. A transfer whose ``reg_ack`` was already high finishes its handshake normally.

Every ``clk``-domain register is reset: the load and store queues, the fill buffers, the eviction buffer, the LRU
bits, CONTROL, CROSSING and the pipeline. Accepted stores that have not drained and loads that have not responded are lost,
and so are dirty lines in the cache, because the tags are cleared. The bus interface is reset with ``rst_n`` and
holds no credits afterwards. ``rst_n`` must be held low for at least four ``clk`` cycles with ``clk`` running.

After reset ends, the unit writes all 32 words of both tag macros to zero, which takes 32 cycles with ``req_ready``
low. ``req_ready`` rises at the end of the last of them. Counting the cycle that ends with the first ``clk`` edge that
samples ``rst_n`` high as cycle 1, the synchronizer takes cycles 1 and 2, the tag writes take cycles 3 to 34, and
``req_ready`` is high for the first time in cycle 35.

Register domain alone (``rst_reg_n``). ``rst_reg_n`` passes through a two-flop synchronizer on ``clk_reg``.
``reg_ack`` goes low and a transfer in progress is abandoned. A write that the ``clk`` domain has already performed
stays performed. One that it has not yet performed may or may not be performed, and the order is free. CONTROL keeps
its value, and so does CROSSING. Core traffic is unaffected. ``rst_reg_n`` must be held low for at least four ``clk_reg`` cycles.

First access after each reset:

* A request offered in the first cycle in which ``req_ready`` is high after the tag initialization is accepted and
  served normally.
* A register request that is high when ``rst_reg_n`` rises, or is raised later, is performed and acknowledged
  normally. It may take up to one extra round trip when an abandoned transfer's acknowledge is still being
  withdrawn.


Test modes
----------

In functional operation ``scan_mode`` and ``scan_enable`` are both 0. In the test modes (``scan_mode`` high) ``clk``
carries the test clock, ``clk_reg`` is not used, and the register-port flip-flops are clocked from ``clk``. Nothing
at the functional ports is defined in the test modes. While ``scan_enable`` is high the SRAM macros are neither read
nor written. The chains, their order and their lengths are given by the scan definition that the flow writes. Every
functional flip-flop is on a chain.

CROSSING bit 0 is gated by ``scan_mode`` before both of its uses, the forwarding check and the read data. In the
test modes both of its uses see 0, so capture patterns see a known forwarding check. The ports stay undefined.


Where requests meet
-------------------

These are the cases in which two requests meet on one address or one resource. Each has a fixed outcome unless the
table says that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Load and drain on one word
     - A store drains only when every load accepted before it has responded. A drain that meets a waiting
       load is therefore always of an older store, and the load returns the store's bytes whichever comes
       first. If the load reads the bank in the drain cycle, it forwards them from the entry, which leaves the
       queue at the end of that cycle. If it reads in a later cycle, it reads the new bank data.
   * - Store followed by a load to the same bytes
     - A load accepted one cycle after the store, or later, forwards the store's bytes.
   * - Fill and drain on one bank
     - The drain writes first, and the fill's word waits for a cycle in which no drain uses that bank. The line's
       tag is written only after all eight words. A drain never targets the line being filled, because the line is
       not valid until that tag write.
   * - Replay and new request
     - The replay takes the pipeline slot, and ``req_ready`` is low in that cycle. Their responses may come in any
       order, and a store accepted after the load never forwards to it.
   * - Two misses in one set
     - Misses to the same line share one fill. The first miss to a new line claims a way as described under
       `Cache geometry`_, and the second takes the remaining way if it is eligible. Otherwise the second miss
       waits until a fill buffer frees, a load completes or an eviction ends, and is then replayed.
   * - Fill of a line in the eviction buffer, or of a claimed dirty victim not yet copied
     - The fill request is held until the line's eviction has been accepted up to ``evict_last``. The bus
       interface then serves the fill after the eviction, and the fill returns the written-back data.
   * - Register access during either reset
     - During core reset the access is held and is performed after the reset, on the reset values of CONTROL and
       CROSSING.
       During register reset it is abandoned, and whether a write not yet performed takes effect is free.
   * - Lookup overlapping the end of a fill
     - A lookup that reads the tags in the cycle in which the fill's tag is written sees the new tag. A load that
       still misses on the filled line in that cycle is replayed at once. A store looked up then records the hit.
       The line is never allocated twice.
   * - Younger store committed while an older load waits
     - The store does not drain until the load has responded, and the load never forwards from it. The load
       returns the data without the store. Drains behind that store wait too.
   * - Response and reuse of its tag
     - A load accepted in the cycle of another load's response may use that response's tag.
   * - CONTROL or CROSSING write while accesses are in flight
     - Passes under way may use either the old or the new setting, and the order is free. Results do not depend
       on it, only statuses and timing do.
