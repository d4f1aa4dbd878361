Run records
===========

Each row is one run of the flow at full size on the commit named. Setup and
hold are at the SS corner with scan flops, clock gates, 5% derates and 20 ps
(setup) or 8 ps (hold) uncertainty, by ideal clocks up to placement. Cells and
area are those of the placed database (scan flops, taps, buffers; cell area
without the macros). Overflow is the global router's total after its first
pass. Figures that rest on the fakeram views, which have a typical corner only,
are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Cell area (um2)
     - Cells
     - ``STREAMS``
   * - synthesis sweep
     - e975a5c
     - synthesis
     - -347 / -244 / -288 (estimates)
     -
     -
     -
     -
     - 188,586 / 142,461 / 118,830
     - 64 / 32 / 16
   * - 1, first layout
     - 0168c1f
     - global route
     - -217.8 (place), -181.6 (grt)
     - -17,529 (place)
     - -14.5 (place), -2.5 (grt)
     - 9,271
     - 24,114 (place), 27,861 (grt)
     - 144,361 (place)
     - 16
   * - 2, port bands
     - 0168c1f
     - placement
     - -204.6
     - -14,686
     - -14.6
     -
     - 24,482
     - 149,717
     - 16
   * - 3, bands before the first placement
     - 0168c1f
     - placement
     - -31.9
     - -375
     - -14.9
     -
     - 24,008
     - 142,510
     - 16
   * - 4, scan inputs timed in func
     - 0168c1f
     - clock tree; global route stopped (GRT-0232)
     - -44.9
     - -984
     - -16.4
     - 5,994
     - 24,006
     - 142,564
     - 16

   * - 5, global route measured
     - 21ba3be
     - global route (no repair at that stage)
     - -38.5 (place), -438.8 (grt)
     - -203 (place)
     - -16.7 (place)
     - 5,380
     - 23,999 (place)
     - 142,400 (place)
     - 16
   * - 6, timing pass on issue and splitters (dropped)
     - not committed
     - placement
     - -107.5
     - -24,038
     - -14.6
     -
     - 24,221
     - 143,405
     - 16
   * - 7, fence fix
     - f829ef7
     - global route (no repair at that stage)
     - -88.6 (place), -473.5 (grt)
     - -1,954 (place)
     - -16.7 (place), -19.0 (grt)
     - 3,621
     - 24,050 (place), 27,153 (grt)
     - 143,161 (place), 176,808 (grt)
     - 16
   * - 8, wider R data band (dropped)
     - not committed
     - placement
     - -91.1
     - -17,788
     - -16.9
     -
     - 23,966
     - 141,792
     - 16

The records, by title:

- "Sizing STREAMS at the first synthesis": the synthesis sweep
- "First layouts at full size": runs 1 to 4
- "Global route and the spread of placed timing": runs 5 to 8
- "Function checks on the RTL": the sign-off command's function checks
- "Trial synthesis of the completion-timeout revision": the revision's cell area against the base's
- "Scan shift and four-state simulations": the gate-level checks on the placed netlist of 3328004
- "Equivalence of the placed and global-routed netlists": the equivalence proofs and their bad case
