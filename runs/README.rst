Run records
===========

Each row is one run of the flow at full size on the commit named. Setup and
hold are at the SS corner with scan flops, clock gates, 5% derates and 20 ps
(setup) or 8 ps (hold) uncertainty, by ideal clocks up to placement. From run
9 on, the global route figures are those after the repair at that stage where
the run had one, and a routed run gives the figures of the repair on the
routed database, at the slow and fast corners together, on its own
extraction. Cells and area are those of the placed database (scan flops,
taps, buffers; cell area without the macros), or of the last stage named.
Overflow is the global router's total after its congestion passes, before
any repair at that stage. Figures that rest on the fakeram views, which have
a typical corner only, are estimates.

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
   * - 9, R head source in registers, 90% of M6
     - not committed (3328004 with the R head change of 2b90c05)
     - detailed route, 1,276 router markers
     - -210.8 (place), -281.5 (grt)
     - -18,255 (place), -33,669 (grt)
     - -15.6 (grt)
     - 243
     - 27,433 (grt)
     - 180,171 (grt)
     - 16
   * - 10, two-cycle crossings, bounded skew, cfg_clk delay
     - not committed (RTL of 2b90c05, clock tree settings of d0fcafa)
     - global route (no repair at that stage)
     - -361.0 (grt)
     - -22,229 (grt)
     - -36.5 (grt)
     - 380
     - 28,120 (grt)
     - 182,448 (grt)
     - 16
   * - 11, chains restrung by clock leaf, repair at global route
     - d0fcafa, 10.8 um channels
     - detailed route stopped at 392 markers
     - -47.1 (place), -218.6 (grt)
     - -2,147 (place), -16,373 (grt)
     - -2.3 (grt)
     - 207
     - 27,710 (grt)
     - 177,229 (grt)
     - 16
   * - 12, 13.5 um channels
     - d0fcafa
     - GDS, 2 router markers
     - -53.4 (place), -143.1 (grt), -12.0 (routed)
     - -2,669 (place), -1,994 (grt), -28.8 (routed)
     - +4.4 (grt), +4.3 (routed)
     - 169
     - 28,125 (routed)
     - 182,286 (routed)
     - 16
   * - 13, SLVT clock tree, repair aimed 5 ps above zero
     - 9e0a5fb without the port buffers
     - GDS, 2 router markers
     - +5.4 (routed)
     - 0 (routed)
     - +6.0 (routed)
     - 185
     - 27,973 (routed)
     - 179,692 (routed)
     - 16
   * - 15, input port buffers, chain tail restrung safely
     - c943e4b
     - GDS, 2 router markers
     - -53.4 (place), -81.1 (grt), +2.3 (routed)
     - -2,669 (place), -703 (grt), 0 (routed)
     - +5.1 (grt), +5.2 (routed)
     - 220
     - 27,992 (routed)
     - 178,602 (routed)
     - 16
   * - 16, port buffers kept, scan_en buffered for its loads
     - 6a6562e
     - GDS, 2 router markers
     - -53.4 (place), -40.7 (grt), +13.7 (routed)
     - -2,669 (place), -189 (grt), 0 (routed)
     - +7.1 (grt), +5.3 (routed)
     - 213
     - 28,084 (routed)
     - 179,379 (routed)
     - 16
   * - 17, estimates from the extraction rules, SRAM clock lead, context gap
     - 230eb37, before its tool settings moved to ``tools/``
     - GDS, no router marker
     - -308.9 (place), -44.3 (grt), +7.0 (routed)
     - -16,755 (place), -124 (grt), 0 (routed)
     - +7.2 (grt), +7.2 (routed)
     - 211
     - 27,262 (routed)
     - 170,485 (routed)
     - 16
   * - 18, run 17's settings in the tool's hooks
     - 230eb37
     - GDS, the same databases as run 17
     - as run 17
     - as run 17
     - as run 17
     - 211
     - 27,262 (routed)
     - 170,485 (routed)
     - 16
   * - 19, M8 and M9 straps every 10.8 um
     - cfbd24f
     - GDS, no router marker
     - -268.6 (place), -70.3 (grt), +5.7 (routed)
     - -9,504 (place), -1,278 (grt), 0 (routed)
     - -5.8 (grt), +5.1 (routed)
     - 226
     - 27,137 (routed)
     - 168,728 (routed)
     - 16
   * - 20, outputs buffered before the repair after the tree
     - 10c8e26 and an output pass ahead of the repair (not committed), on run 19's placement
     - GDS, not judged
     - +7.1 (routed)
     - -712.7 (grt), 0 (routed)
     - +8.0 (grt), +5.1 (routed)
     - 504
     - 28,043 (routed)
     - 178,851 (routed)
     - 16
   * - 21, outputs buffered after that repair
     - c9bb94f on run 19's placement, from its reordered chains
     - detailed route, stopped
     - -75.6 (grt)
     - -969.6 (grt)
     - +6.7 (grt)
     - 391
     - 28,064 (grt)
     - 178,572 (grt)
     - 16
   * - 22, tx_valid buffered
     - 2bac557; CI on 4881ce0 wrote the same final DEF
     - GDS, no router marker
     - -268.6 (place), -64.2 (grt), +5.6 (routed)
     - -9,504 (place), -1,442 (grt), 0 (routed)
     - +5.0 (grt), +5.1 (routed)
     - 260
     - 27,240 (routed)
     - 169,648 (routed)
     - 16
   * - 23, a VDD strap on M8 below the north edge
     - 468aeaa; CI on 1d96b7e wrote the same final DEF
     - GDS, no router marker
     - -156.9 (place), -52.3 (grt), +6.0 (routed)
     - -8,353 (place), -435 (grt), 0 (routed)
     - +8.5 (grt), +6.6 (routed)
     - 645
     - 28,145 (routed)
     - 179,147 (routed)
     - 16
   * - 24, timing sessions as sign-off's, hold aimed 8 ps
     - 7af508d
     - GDS, no router marker
     - -156.9 (place), -52.3 (grt), +9.1 (routed; sign-off +7.7)
     - -8,353 (place), -435 (grt), 0 (routed)
     - +8.5 (grt), +8.5 (routed; sign-off +4.6)
     - 645
     - 28,145 (routed)
     - 179,146 (routed)
     - 16
   * - 25, input ports padded for hold
     - 93d7c71
     - GDS, no router marker
     - -156.9 (place), +11.9 (routed; sign-off +16.7)
     - -8,353 (place), 0 (routed)
     - +8.1 (routed; sign-off +6.8)
     - 246
     - 27,848 (routed)
     - 176,988 (routed)
     - 16
   * - T1, completion-timeout revision on run 23's base
     - e438e6b, patch of ea563c5
     - GDS, 43 router markers
     - -176.2 (place), -254.0 (grt), -167.1 (routed; sign-off -164.8)
     - -11,991 (place), -18,910 (grt), -4,530 (routed)
     - -16.5 (place), -7.9 (grt), +3.0 (routed; sign-off +1.1)
     - 7,545
     - 28,896 (routed)
     - 183,902 (routed)
     - 16
   * - T2, the revision on run 25's base
     - patch of b86f626, run 25's flow (93d7c71)
     - GDS, no router marker
     - -11.3 (routed)
     -
     - +8.1 (routed)
     - not kept
     - 27,899 (routed)
     - 175,295 (routed)
     - 16
   * - T3, the revision with hold pads on the loads that miss hold
     - 2b47a3b, patch of b86f626, on run 25's base
     - detailed route, 58 router markers
     - -119.1 (place), -101.5 (grt)
     - -4,739 (place), -2,051 (grt)
     - -16.2 (place), -7.0 (grt)
     - 2,275
     - 28,060 (grt)
     - 176,255 (grt)
     - 16
   * - T4, the revision with whole-net pads, as T2
     - 2b47a3b with ``PORT_HOLD_PAD_SCOPE = port``, patch of b86f626, on run 25's base
     - GDS, no router marker
     - -159.9 (grt), -11.3 (routed), -9.3 (closing repair on a copy)
     - -7,798 (grt), -287 (routed), -19 (closing repair)
     - -7.9 (grt), +8.1 (routed)
     - 2,446
     - 27,899 (routed)
     - 175,295 (routed)
     - 16
   * - T5, channel screens
     - not committed, on T3's settings
     - placement, stopped
     - -124.8 (place)
     - -18,426 (place)
     - -14.7 (place)
     -
     - 26,079 (place)
     - 157,955 (place)
     - 16
   * - T6, the revision with the closing stages, from make
     - 1c60643, patch of b86f626, on run 25's base
     - GDS, no router marker
     - -159.9 (grt), +5.3 (routed; sign-off +3.4)
     - -7,798 (grt), 0 (routed)
     - -7.9 (grt), +8.1 (routed; sign-off +5.9)
     - 2,446
     - 27,915 (routed)
     - 175,502 (routed)
     - 16
   * - T7, the revision with the last closing repair's hold aim, from make
     - 1646d0f, patch of b86f626, on run 25's base
     - GDS, no router marker
     - -159.9 (grt), +5.3 (routed; route check +3.4)
     - -7,798 (grt), 0 (routed)
     - -7.9 (grt), +10.0 (routed; route check +6.7)
     - 2,446
     - 27,918 (routed)
     - 175,571 (routed)
     - 16
   * - 26, the mended RTL on run 25's grid
     - 4f140f6, RTL of c430c83
     - GDS, no router marker
     - -74.2 (grt), +5.6 (routed; route check +8.0)
     - -2,240 (grt), 0 (routed)
     - -11.0 (grt), +8.3 (routed; route check +6.1 at FF)
     - 154
     - 27,091 (routed)
     - 168,573 (routed)
     - 16
   * - grid trial 1 on the base, M5 every 3.6 um and M7 every 5.4 um
     - b6c2019, RTL with the fence and reset mends only
     - GDS, no router marker
     - -72.7 (grt), -19.0 (routed)
     - -1,144 (grt), -21.1 (routed)
     - +7.9 (grt), +6.6 (routed)
     - 235
     - 27,801 (routed)
     - 176,467 (routed)
     - 16
   * - T8, the revision on the mended RTL, from run 26
     - 4f140f6, patch of d4a97ff
     - detailed route, 59 router markers
     - -198.6 (grt)
     - -11,497 (grt)
     - +7.2 (grt)
     - 866
     - 28,965 (grt)
     - 182,697 (grt)
     - 16
   * - T9, T8 with screens over the bank channels' south ends in global placement
     - ccd2307, patch of d4a97ff
     - GDS, no router marker
     - -40.7 (grt), +18.7 (routed; route check +25.4)
     - -228 (grt), 0 (routed)
     - +7.8 (grt), +10.0 (routed; route check +7.8 at FF)
     - 336
     - 28,112 (routed)
     - 175,749 (routed)
     - 16
   * - grid 4 on the base, extra straps only where the drop is high
     - 378f2e9, RTL of c430c83
     - GDS, no router marker; sign-off's ``ir`` 1.62% on VDD, 1.46% on VSS
     - -1.2 (route check)
     -
     - +4.3 (route check, FF)
     -
     -
     - 179,811 (routed)
     - 16
   * - T10, the revision with every mend and T9's screens
     - 0ead6a9, patch of b5d4a6d, from run 26
     - GDS, no router marker
     - -122.9 (grt), +6.1 (routed; route check +7.6)
     - -4,713 (grt), 0 (routed)
     - +8.3 (grt), +10.1 (routed; route check +7.7 at FF)
     - 482
     - 28,791 (routed)
     - 184,398 (routed)
     - 16
   * - T11, T10 with the scan enable's transition repaired
     - 976d4fe, patch of b5d4a6d, from run 26
     - GDS, no router marker
     - -122.9 (grt), +6.1 (routed; route check +7.6)
     - -4,713 (grt), 0 (routed)
     - +8.3 (grt), +10.1 (routed; route check +7.7 at FF)
     - 482
     - 28,791 (routed)
     - 184,402 (routed)
     - 16

``signoff.csv`` is written by the sign-off command's ``--record`` option
(``make signoff-base``, ``make signoff-timeout``), not by hand: it holds the
main figures of the base's recorded whole run on run 25, which a later whole
run's ``record`` check compares within 2% (all 23 items equal in the release
run on run 25). It has no row of the revision yet, as no whole run of the
revision has ended.

The records, by title:

- "Sizing STREAMS at the first synthesis": the synthesis sweep
- "First layouts at full size": runs 1 to 4
- "Global route and the spread of placed timing": runs 5 to 8
- "Routing the full design": runs 9 to 23
- "Agreement of the flow's timing with sign-off, and the hold repair's size": runs 24 and 25
- "Layout of the completion-timeout revision": runs T1 to T7 of the revision and the closing repair
- "Repairs of both revisions": the RTL and testbench repairs with their runs, the power grid trials, runs 26 and T8 to T10, grid 4, the skew between the clock pins on run 26 and T10, the whole sign-off of run 26 and of T10 (SIGNOFF FAIL on T10's electrical check, with ``ir`` open), run T11 with the scan enable's transition repaired and its whole sign-off (SIGNOFF OPEN, only ``ir`` open), and ``timeout_restart``, which catches mutant 109
- "Whole sign-off": the sign-off command whole on the base (runs 23 and 25, SIGNOFF PASS, and run 25 again under the release bars, SIGNOFF PASS; runs 15, 18, 19 and 22, not ended) and twice on the revision's run T7 (killed for memory, and stopped before its constraint audits ended), with the measure of two whole runs side by side
- "Function checks on the RTL": the sign-off command's function checks, and the answers to the mutants that survived them
- "Trial synthesis of the completion-timeout revision": the revision's cell area against the base's
- "Scan shift and four-state simulations": the gate-level checks on the placed netlist of 3328004
- "Equivalence of the placed and global-routed netlists": the equivalence proofs and their bad case
