Hondarribia-LSU drain mask test
===============================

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

Invariant
---------

In a cycle in which the store queue drains (``u_store_queue.drain`` high), for each bank b:

- ``drain_bank_write[b]`` equals the OR of ``drain_bank_mask[b]``, so a bank with a mask byte set is
  written, and a written bank has at least one mask byte set
- each mask byte is 8'h00 or 8'hFF

In a cycle without a drain, ``drain_bank_write`` is 0 and the masks are free. They follow whatever entry
the head points at, valid or not, and in run ``drain-masks`` 1,350 of 9,409 cycles without a drain had a mask
byte set. The data banks take a drain mask only together with its bank's write, so such a mask reaches no
macro.

The shape argument holds for the field values, with these limits:

- The mask and write multiplexers select by head entry, which the shapes do not cover. The test drains
  each shape from all 16 head entries.
- A store that does not cross also writes the entry after its own, with no enables and no banks, and the
  next allocation overwrites it. Such an entry is read as the second entry only while the head's pair bit is
  low, when its fields are not used, and as the head only while there is no drain.
- Whether a drain takes place (hit, commit, older loads, victim claims, tag port) picks the cycle and not the
  values compared. The check runs in every cycle, but only the drain timings of this traffic are seen.
- Sizes 0 and 17 to 31 are outside the interface and are not driven.

Test
----

The testbench (``drain_masks_tb``) drives ``lsu`` at its ports under the rules of the Hondarribia-LSU
interface (sections Request link, Commits, and Fills and evictions), and reads the drain signals by
hierarchical reference at every rising edge of ``clk``. Store offset o goes to set o of page frame
0x5A3C1, so a crossing store reaches set o + 1, and from set 63 the line of frame 0x5A3C2 in set 0. Loads
first fill these 65 lines. Each store is committed in the cycle after its acceptance.

- One pass stores the 1,024 shapes one at a time, each draining alone.
- Sixteen passes store them back to back. One-byte stores first move the tail so that pass p starts at
  entry p, and every shape then drains once from each head entry.
- After each pass the drains are waited for, and 16-byte loads read all 65 lines back.

Offsets are taken in turn, each from 16 bytes down, so a byte written in error stays until the read-back.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Check
     - Rule
   * - invariant
     - the rule above, in each cycle
   * - content
     - drains come in program order, the pair bit matches the store, the written banks are those of the
       store's bytes, and each written bank has the expected mask, data under the mask and address (set and way)
   * - read-back
     - every load returns the program-order image of memory
   * - run
     - all 1,024 shapes drain, all 16,384 pairs of shape and head entry drain, drains equal stores, no fill
       or eviction after the lines are filled, and the run ends within 400,000 cycles

``make drain-mask-test`` builds the testbench with Verilator (``--binary --timing``, four jobs) in
``build/drain_masks/rtl`` and runs it. The clock gate and clock multiplexer cells are modelled from the ASAP7
platform under ``$FLOW_HOME`` at run time. The target fails on a missing tool or model, a build error, any
check error, a time-out, a non-zero exit, or a last line other than the pass line.

.. list-table:: Run ``drain-masks``: ``make drain-mask-test`` on the RTL of release 1.1
   :header-rows: 1

   * - Figure
     - Value
   * - drains (line-crossing pairs)
     - 17,551 (2,040)
   * - shapes drained, fewest drains of one shape
     - 1,024, 17
   * - shape and head entry pairs
     - 16,384
   * - loads checked
     - 4,485
   * - errors
     - 0
   * - build, simulation
     - 20 to 25 s, 0.4 s

Mask mutant
-----------

The sign-off mutation check leaves one survivor in the drain masks (mutant 28 in Hondarribia-LSU
verification, section Mutants). In the netlist it holds the compare
``head_offset[5:4] == 2'(c)`` at 1 where it selects the upper lanes, for chunk 1 of the odd half and lane 8
only. ``make drain-mask-test-mutant`` makes the same change at source level in a copy of the RTL
(``build/drain_masks/mutant``) and runs the test on it. The target passes when the invariant check fails
the run.

The mutant sets lane 8 of bank 3's mask when the store uses lane 8 as an upper lane (``offset[3:0]`` at most
8) and starts in chunk 0, 2 or 3. These are 324 shapes, and run ``drain-masks-mutant`` (``make
drain-mask-test-mutant``) reports 5,508 invariant errors, one for each of them in each of the 17 passes. Bank
3 is never written in those drains, so content and read-back errors stay at 0. The mutant changes no bank
contents and no load result in this run, and only the white-box check sees it.

Not covered
-----------

- ``SQ_ENTRIES`` other than 16
- drains that meet a fill word on their bank, and drains held back by claims, older loads or the tag port
- core reset or scan shift during a drain
- netlists, since the test reads RTL signal names
