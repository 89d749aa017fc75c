Hondarribia-LSU bank write test
===============================

Each of the eight data banks has one write port, and ``lsu_data_banks`` chooses its source each cycle: the
store drain first, then fill buffer 0, then fill buffer 1. A source that loses keeps its request and is written
in a later cycle. The macro's write enable is the OR of the three requests, and its address, data and mask
follow the first source in that order. A fill word is always written with a full mask.

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - Source
     - Signals at ``u_data_banks``
     - Requests bank b when
   * - store drain
     - ``drain_write``, ``drain_address``, ``drain_data``, ``drain_mask``
     - the store queue drains a store with bytes in bank b
   * - fill buffer f
     - ``fill_write[f]``, ``fill_address[f]``, ``fill_data[f]``, granted by ``fill_grant[f]``
     - word b of the line is in the buffer and not yet written, and no dirty victim of the buffer is left to
       copy out

Drain writes
------------

A store drain writes the data banks from two sources that are built apart. The store queue
(``lsu_store_queue``) drives the bank write enables from the bank bits that each entry keeps, so they do
not wait for a lane decode. The two lane halves (``lsu_store_lanes`` with ``HALF`` 0 and 1) decode the byte
masks beside the banks from the head entry's offset, enables and pair bit. The top level joins them, and bank
2c + h takes chunk c of lane half h.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Signal in ``lsu``
     - Made in
     - From
   * - ``drain_bank_write[7:0]``
     - store queue
     - the drain, the head's ``banks`` and, for banks 0 and 1 of a crossing store, the second entry's
   * - ``drain_bank_mask[7:0]``
     - both lane halves
     - the head's ``offset`` and ``enable``, the pair bit and the second entry's ``enable``

The fields are written once, at allocation in S1, from ``addr[5:0]`` and the size of the store request.
Nothing else reaches them: the line, the tag, the data and the request kind do not. The pair bit comes from
the crossing flag registered at acceptance from the same two fields. The second entry of a crossing store
takes offset 0, the enables of the lanes in the second line and the banks of those lanes. The 64 offsets
and 16 sizes therefore give every value that these fields can hold in an entry that drains.

Fill writes
-----------

A fill buffer (``lsu_miss``) is granted in S2 to a lookup that misses, and it claims a victim way there. It
holds the line, the way, a beat count and one written bit for each word. A beat is registered beside the south
pins and reaches the buffer in the next cycle, and word k of the line goes to bank k. The request for word k
starts in the cycle after its beat is in the buffer and ends with the grant that sets its written bit. While
a dirty victim of the buffer is not yet copied out, no word is requested, because loads that still hit the
victim must read the old line. With all eight written bits set the buffer requests the tag write, and it frees
in the cycle after that write is accepted.

Invariants
----------

In a cycle in which the store queue drains (``u_store_queue.drain`` high), for each bank b:

- ``drain_bank_write[b]`` equals the OR of ``drain_bank_mask[b]``, so a bank with a mask byte set is
  written, and a written bank has at least one mask byte set
- each mask byte is 8'h00 or 8'hFF
- a written bank's macro port carries the drain's address, data and mask

In a cycle without a drain, ``drain_bank_write`` is 0 and the masks are free. They follow whatever entry
the head points at, valid or not, and in run ``bank-writes`` 1,350 of the 9,409 cycles without a drain in the
setup and the store passes had a mask byte set. The data banks take a drain mask only together with its
bank's write, so such a mask reaches no macro.

The shape argument holds for the field values, with these limits:

- The mask and write multiplexers select by head entry, which the shapes do not cover. The test drains
  each shape from all 16 head entries.
- A store that does not cross also writes the entry after its own, with no enables and no banks, and the
  next allocation overwrites it. Such an entry is read as the second entry only while the head's pair bit is
  low, when its fields are not used, and as the head only while there is no drain.
- Whether a drain takes place (hit, commit, older loads, victim claims, tag port) picks the cycle and not the
  values compared. The check runs in every cycle, but only the drain timings of this traffic are seen.
- Sizes 0 and 17 to 31 are outside the interface and are not driven.

The lifetime of a fill is the run of cycles in which its buffer's ``u_miss.valid`` bit is high. It starts in
the cycle after the grant and ends in the cycle after the tag write. In every cycle, for each bank b:

- the macro's write enable equals ``drain_write[b] | fill_grant[0][b] | fill_grant[1][b]``, and at most one
  of the three is high
- ``fill_grant[f][b]`` is high only inside a lifetime of buffer f, and then the macro port carries the
  line's set and the claimed way as its address, beat b of the fill as its data and a full mask
- a word is written at least two cycles after its beat, and, for a fill with a dirty victim, only after the
  cycle of the victim copy (``copy_done`` for that buffer)
- no drain writes the set and way of a live fill before that fill's tag write

Over each lifetime:

- each of the eight words is written exactly once
- the tag write is accepted exactly once, after the cycle of the eighth word, at the line's set, way and tag,
  and the lifetime ends in the cycle after it
- a fill with a dirty victim makes one victim copy and the victim is evicted once, and a fill with a clean or
  empty victim makes neither
- the line is not resident in the other way, and the two live fills never hold the same set and way

We checked this against the RTL. The request of word k carries ``~written[f][k]``, and the grant sets that
bit at the end of the cycle in which it writes the macro, so no path writes a fill word twice in one
lifetime. A refused request is not a write. It stays up and is granted in a later cycle. The written bits are
cleared only while the buffer is free.

The bench keeps its own directory of the cache. A tag write enters the line at its set and way, a claim
removes the victim, and a drain marks its lines dirty. Drains are checked against the way that the directory
gives, and victims are judged dirty or clean from it. The claimed way itself is read from ``u_miss.way`` at
the start of the lifetime, so victim choice is not modelled, and only the agreement of the eight words, the
tag write and the directory with that way is checked.

Test
----

The testbench (``bank_writes_tb``) drives ``lsu`` at its ports under the rules of the Hondarribia-LSU
interface (sections Request link, Commits, and Fills and evictions), and reads the bank signals by
hierarchical reference at every rising edge of ``clk``. The bus side returns each line as memory holds it,
which is the data of its last eviction or its initial bytes. The run has four parts:

- Setup. Store offset o goes to set o of page frame 0x5A3C1, so a crossing store reaches set o + 1, and
  from set 63 the line of frame 0x5A3C2 in set 0. Loads fill these 65 lines one at a time.
- Store passes. One pass stores the 1,024 shapes one at a time, each draining alone. Sixteen passes store
  them back to back. One-byte stores first move the tail so that pass p starts at entry p, and every shape
  then drains once from each head entry. Offsets are taken in turn, each from 16 bytes down, so a byte
  written in error stays until the read-back. Each store is committed in the cycle after its acceptance,
  and after each pass 16-byte loads read all 65 lines back.
- Fill rounds. Round r misses on the two lines of sets 2(r mod 32) and 2(r mod 32) + 1 in page frame
  0x5A3C3 + r / 32, so 96 rounds sweep the cache three times.
- Final read-back. 16-byte loads read all 257 lines. In run ``bank-writes`` every one of them misses (257
  of the 449 fills after the store passes), so each line comes back as the bus took it at its last
  eviction, and an eviction with wrong data shows as a read-back error.

Each fill round first sends eight stores to the two lines of the round before: 16-byte stores at offsets 0,
16, 32 and 48 of the first line, and at 8, 24 and 40 of the second with an 8-byte store at 56. They write every
bank in the first line and banks 1 to 7 in the second. Even rounds then miss with one 16-byte load at offset 56 of the first line, which
crosses into the second and takes both fill buffers in one lookup. Odd rounds miss with two 8-byte loads. The
stores' commits are held until the round's first fill request is accepted and then released after 0 to 23
cycles, so the drains fall among the fill words. In the later sweeps the victims are lines that earlier
stores made dirty.

After the store passes the bus side varies its timing. Each round takes one beat policy, and the ready
signals drop at random:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Signal
     - Driven
   * - ``fill_valid``
     - only against a credit held, and, by round, on every credit, for a whole line once its credits are
       in, or in a random half of the cycles with a credit
   * - ``fill_req_ready``
     - low for 1 to 8 cycles, starting in one cycle of 16 on average
   * - ``evict_ready``
     - low for 20 to 83 cycles, starting in one cycle of 64 on average

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Check
     - Rule
   * - drain invariant
     - the drain rules above, in each cycle
   * - content
     - drains come in program order, the pair bit matches the store, the written banks are those of the
       store's bytes, and each written bank has the expected mask, data under the mask and address (set and
       the way that the directory gives)
   * - read-back
     - every load returns the program-order image of memory
   * - fill invariant
     - the fill rules above, in each cycle and at the end of each lifetime, and every dirty victim evicted
       once with ``evict_addr`` constant and ``evict_last`` on the eighth beat
   * - run
     - the setup leaves each line in its expected way, all 1,024 shapes drain, all 16,384 pairs of shape and
       head entry drain, drains equal stores, no fill or eviction in the store passes, every fill request
       gets a lifetime, the later parts see both buffers busy, dirty victims, refused eviction beats, fill
       words waiting for a drain on every bank and for the other buffer, and the run ends within 400,000
       cycles

``make bank-write-test`` builds the testbench with Verilator (``--binary --timing``, four jobs) in
``build/bank_writes/rtl`` and runs it. The clock gate and clock multiplexer cells are modelled from the ASAP7
platform under ``$FLOW_HOME`` at run time. The target fails on a missing tool or model, a build error, any
check error, a time-out, a non-zero exit, or a last line other than the pass line.

.. list-table:: Run ``bank-writes``: ``make bank-write-test`` on the RTL of release 1.1
   :header-rows: 1

   * - Figure
     - Value
   * - drains in the store passes (line-crossing pairs)
     - 17,551 (2,040)
   * - shapes drained, fewest drains of one shape
     - 1,024, 17
   * - shape and head entry pairs
     - 16,384
   * - loads checked in the store passes
     - 4,485
   * - stores drained, loads checked and cycles after the store passes
     - 768, 1,172, 11,400
   * - fills (after the store passes, in buffer 0)
     - 514 (449, 303)
   * - cycles with both fill buffers busy
     - 7,023
   * - dirty victims, evictions, cycles with an eviction beat refused
     - 255, 255, 3,173
   * - most credits held
     - 13
   * - fill words written
     - 4,112
   * - fill words that waited for a drain (cycles)
     - 103 (103), on all 8 banks
   * - fill words that waited for the other buffer (cycles)
     - 5 (5)
   * - shortest wait from a beat to its word's write
     - 2 cycles
   * - errors
     - 0
   * - build, simulation
     - 23 to 36 s, 0.5 to 1.2 s

Mutants
-------

The sign-off mutation check leaves two survivors in the bank writes (mutants 29 and 105 in Hondarribia-LSU
verification, section Mutants). ``make bank-write-test-mutant MUTANT=29`` or ``MUTANT=105`` makes the same
change at source level in a copy of the RTL (``build/bank_writes/mutant_29`` or ``mutant_105``) and runs the
test on it. The target passes when the check named for the mutant fails the run. That is the drain invariant for 29
and the fill invariant for 105.

In the netlist, mutant 29 holds the compare ``head_offset[5:4] == 2'(c)`` at 1 where it selects the upper
lanes, for chunk 1 of the odd half and lane 8 only. It sets lane 8 of bank 3's mask when the store uses lane
8 as an upper lane (``offset[3:0]`` at most 8) and starts in chunk 0, 2 or 3. Run ``bank-writes-mutant-29``
reports 6,084 drain invariant errors. Of these, 5,508 come from the store passes, one for each of the 324
such shapes in each of the 17 passes, and 576 from the fill rounds, in which six of the eight stores have
such a shape (offsets 0, 32 and 48 of the first line, 8, 40 and 56 of the second) in each of the 96 rounds.
Bank 3 is never written in those drains, so content, read-back and fill errors stay at 0.

Mutant 105 holds ``~written[f][k]`` at 1 in the word request. In the netlist the mutant select reaches only
the request of word 6 of fill buffer 0, and the copy makes the change there alone. That word is then
requested again in every cycle after its first write up to the buffer's last cycle, and each request that
no drain refuses writes bank 6 again, with the same data at the same address. Run
``bank-writes-mutant-105`` reports 988 fill invariant errors, each a repeated write of word 6 by buffer 0,
and no other error:

- The 65 setup fills all use buffer 0 and meet no drain. Each gives three repeats, in the cycles of word 7's
  write, of the tag write and of the free, which makes 195.
- The 238 later fills of buffer 0 give the other 793. Drains refused 36 more requests, so the cycles in
  which a fill word waited for a drain rise from 103 to 139.

The repeats also hold bank 6 against fill buffer 1. Words of buffer 1 waited for the other buffer 15 cycles,
against 5 on the RTL. No bank content or load result changes, and only the fill invariant sees the mutant.

Not covered
-----------

- ``SQ_ENTRIES`` other than 16
- drains held back by claims, older loads or the tag port, which the traffic may cause but does not count
- fills for stores that miss, since every store of this run hits
- victim choice, way disables in CONTROL, and the drain into a filled line in the last cycle of its lifetime
- core reset or scan shift during a drain or a fill
- netlists, since the test reads RTL signal names
