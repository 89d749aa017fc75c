Store-queue size trials
=======================

The requirements plan about 48,000 cells as placed and accept 8 to 16 store-queue entries after trial synthesis.
Each trial is the committed flow through detailed placement with ``VERILOG_TOP_PARAMS="SQ_ENTRIES N"``, in a tree
of its own. Only the size is compared here. The outline stays the one committed at the time, so utilization rises with N (59.5% placed at 16 entries on the
272.16 x 60.48 µm die).

.. list-table::
   :header-rows: 1

   * - Trial
     - RTL
     - ``SQ_ENTRIES``
     - Cells at synthesis
     - Cells as placed
     - WNS at detailed placement (ps)
   * - place-first
     - first RTL
     - 12
     - 44,841
     - 45,724
     - -231.3
   * - sq14
     - first RTL
     - 14
     - 48,257
     - 49,495
     - -166.5
   * - place-timing
     - current RTL
     - 12
     - 37,960
     - 38,297
     - -18.4
   * - sq16
     - current RTL
     - 16
     - 44,035
     - 44,268
     - 0.0

A trial at 13 entries was started while the RTL was being changed, and its synthesis read a mix of the two; its
detailed placement then failed to legalize 550 cells (DPL-0036). It is discarded.

On the current RTL each entry costs about 1,500 cells, so 16 entries come nearest the planned 48,000. The RTL
default, the bench's store-queue depth check (it measures exactly the default) and the documents were then moved
to 16. The bench passed all 15 items on the 16-entry RTL (``signoff run --only bench``), and the first synthesis
at 16 entries gave 44,228 cells, macros included.
