Sixteen store-queue entries, eviction chains and layer adjustments
==================================================================

The run ``place-sq16`` is ``make place`` on the RTL with ``SQ_ENTRIES`` = 16 and the eviction buffer split into
two chains, on the outline derived from its own synthesis (279.45 × 62.10 µm die, 51.8% at the start). It decided
the store-queue size, one RTL change and the global-route layer settings.

Size
----

The first synthesis at 16 entries gave 44,228 cells with the macros. Detailed placement gave 44,282 cells (8,486
flops, 241 clock gates), 6,870 µm² of cell area and 56.7% utilization. Every setup endpoint is met at the slow
corner. The worst path is ``scan_enable`` to the group 3 gate enable at +2.3 ps, and the worst register path is
+81.9 ps (``u_store_queue.head`` to ``u_pipeline.slot``, 18 stages). Sixteen entries is the largest size that the
specification allows, so no other size comes nearer the planned 48,000.

Congestion cause
----------------

A five-pass global route of the 12-entry placement (scratch run, platform adjustment 0.25) left 14,950
gcells over capacity, all horizontal (M2 5,715, M4 6,890, M6 2,277), between x = 110 and 200 µm. The nets named in
the overflowed gcells were mostly bank read data, led by the even banks::

    4545 u_data_banks.g_bank[6].u_bank.read_data
    3396 u_data_banks.g_bank[4].u_bank.read_data
    3209 u_data_banks.g_bank[0].u_bank.read_data
    3069 u_data_banks.g_bank[2].u_bank.read_data

The even banks stand west of the tag macros, and these nets reached east of them. The eviction buffer shifted its
eight words down one place a beat (word k from word k+1), and words 0 to 7 alternate between the west and east
halves of the row, so each of the seven 64-bit links crossed the row's centre. ``lsu_evict`` now keeps the even
words and the odd words in two chains that follow the bank row and shift toward the centre on alternate beats,
with the port data in a register of its own. Only the two chain heads and bank 0's word cross to the port
register. The beats at the port are unchanged, and the bench passed all 15 items on the new RTL.

With the change, the same five-pass route of ``place-sq16`` left 7,597 (M2 1,511, M4 4,947, M6 1,120) in spite of
the 15% more cells, now between x = 160 and 210 µm. A placement of the units by their flops showed the store
queue's data in the east block (median x = 222 µm) and its forwarding search crossing back to the merge above
the tag macros::

    u_store_queue.data     2048 flops, x 55.5 / 222.1 / 265.5 µm (10%, median, 90%)
    u_evict.even_words      192 flops, x 51.1 /  74.8 / 111.8 µm
    u_evict.odd_words       256 flops, x 131.4 / 195.5 / 225.4 µm
    u_miss.buffer          1024 flops, x 57.9 / 152.3 / 221.6 µm

A count of the nets that cross x = 190 µm by their source and sink registers gives 1,618, led by the store
queue's search (128), the fill data to the fill-buffer words (98), the claims to bank 5 (74) and the store data
(64). Over the macro row only M6 runs east to west, so the cut at x = 190 µm offers about 1,500 horizontal tracks
at the platform's 0.25 adjustment.

Layer adjustments
-----------------

``flow/fastroute.tcl`` keeps 0.25 on M2 for pin access, 0.20 on M3 and 0.10 on M4 to M7. The five-pass route
then left 1,641 (M2 221, M4 996, M6 424), with M4 at 46% and M6 at 48% of their capacity over the block.

.. list-table::
   :header-rows: 1

   * - Placement
     - Adjustment
     - Overflow after five passes
     - M2 / M4 / M6
   * - 12 entries, shifting eviction buffer
     - 0.25
     - 14,950
     - 5,715 / 6,890 / 2,277
   * - ``place-sq16``
     - 0.25
     - 7,597
     - 1,511 / 4,947 / 1,120
   * - ``place-sq16``
     - 0.25 M2, 0.20 M3, 0.10 M4 to M7
     - 1,641
     - 221 / 996 / 424

Not done here: moving the store queue back over the tag macros, where the floorplan places it, which would shorten
its search and drains. The full route of the first pass is in its own record.
