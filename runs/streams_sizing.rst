Sizing STREAMS at the first synthesis
=====================================

The first synthesis of the complete RTL (all twelve units at full size,
commit e975a5c) was run at the SS corner with LVT cells and SLVT where timing
needed it, registers kept by name, before scan insertion. ``STREAMS`` was then
set to the value whose cell count comes nearest the planned 83,000.

.. list-table::
   :header-rows: 1

   * - ``STREAMS``
     - Cells
     - Registers
     - Cell area (um2)
     - Worst slack, synthesis estimate (ps)
   * - 64
     - 188,586
     - 45,930
     - 51,654
     - -347
   * - 32
     - 142,461
     - 38,058
     - 45,579
     - -244
   * - 16
     - 118,830
     - 34,122
     - 42,452
     - -288

Each stream slot costs about 1,450 cells, and the part that does not scale
with ``STREAMS`` is about 95,000 cells, against the plan's estimate of about
42,000. ``STREAMS`` = 16, the lowest legal value, is therefore the nearest,
and it leaves the block about 43% over the planned size. The excess is in
the parts that every stream shares: the RX queue (8 flits of 566 bits), the W
buffer (8 beats of 576 bits), the R queue (6 beats of 523 bits), two copies of
each tag's generation (issue and RX sides, 2 x 2,048 bits), the per-tag beat
masks and error flags, and the logic that sets and clears them. No function was
cut or padded to move the count. The second pass on the RTL units aims at the
waste in that shared logic; its counts are recorded in the run table.

At 16 stream slots the block still reaches the full rate, because each slot
keeps up to 8 KB in flight and 16 slots hold 128 KB against the 64 KB of the
reassembly buffer.
