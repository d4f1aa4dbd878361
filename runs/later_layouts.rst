Global route and the spread of placed timing
============================================

Runs 5 to 8 followed the first layouts. Each took the flow of its commit at
full size; run 6 and run 8 tried changes that were then dropped.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - Setup WNS / TNS at placement (ps)
     - Global route
   * - 5
     - 21ba3be (RTL of 0168c1f), global route without its incremental repair
     - -38.5 / -203
     - overflow 5,380 (M6 3,266); M6 over the bank rows 1,551, 2,118, 2,274
       and 1,495 of 2,624 tracks
   * - 6
     - run 5 with a fourth timing pass on the issue stage, AXI4 port and
       splitters (not committed)
     - -107.5 / -24,038
     - not run
   * - 7
     - f829ef7 (fence fix in the stream table)
     - -88.6 / -1,954
     - overflow 3,621 (M6 2,158); M6 over the bank rows 1,540, 2,260, 2,421
       and 2,088 of 2,624 tracks (92% at worst)
   * - 8
     - run 7 with the R data registers in a 48 um band beside the west port
       band (not committed)
     - -91.1 / -17,788
     - not run

Global route
------------

Run 4 had stopped in the repair that the flow runs at global route, which
buffered the crossing nets until the overflow rose from 5,994 to 60,570. From
run 5 on, global route runs without that repair and is allowed to finish on
congestion, so that the overflow and the M6 use over the bank rows can be
measured (flow/config.mk says why). Runs 5 and 7 both finished this way. After
global route (run 7) the densities are 66.4% in the west band, 76.0% in the
bank columns with their channels and corridor, and 74.8% in the east band::

  Layer   Resource  Demand   Usage    Overflow
  M2       886687   264878   29.87%     499
  M4      1123957   580823   51.68%     452
  M6      1164557   827568   71.06%    2158
  Total   7477788  3334434   44.59%    3621

The M6 guides across the bank rows reach 92% of the tracks at the third
group's channel. The plan counted about 1,100 wires there. The integrated RTL
puts the RX beat bus (512) and the read data chain (512) past every channel and
the W data (576) and the headers, events and credits across the whole die, about
1,800 wires at a cut, before the router's detours. Setup at global route, with
no repair at that stage, reads -473.5 ps in run 7, on the W data and the RX
beat crossing the die and detouring round the congestion. This stays open:
the crossing must be cut in the RTL or given more horizontal tracks before the
outline is frozen.

The spread of placed timing
---------------------------

Runs 3, 4 and 5 placed the same RTL and reached -31.9, -44.9 and -38.5 ps.
Run 7 changed one compare in the stream table's AR grant and reached -88.6 ps.
The worst endpoints move between three families, each of which is marginal at
this outline:

- the one-cycle credit loop in the issue stage (``pool``, ``pool_nonzero`` and
  the free-tag ready register, 17 logic levels);
- the read beat from the bank columns to the R queue head at the west edge
  (``r_head``), about 250 um of wire and the AND-OR chain in one cycle;
- the W data from the west band to the TX flit register at the east edge
  (``tx_data``), about 300 um of wire in one cycle.

Run 6 (a timing pass on the first family and on the splitters) made the credit
loop worse, because the node add moved in front of the destination decoder.
Run 8 (a wider band for the R data registers) emptied the west band to 26.5%
density and filled the columns to 94.1%. Both were dropped. Placed timing
within 34 ps is therefore reached in one run of four, and is not closed.
Each family needs its own register stage or a different split of the cycle:
a register at the west end of the bank columns for the read beat (the
response bound leaves one cycle), a mid-die register for the W data, and a
credit test moved a cycle ahead of the grant.
