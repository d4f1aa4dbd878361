First layouts at full size
==========================

Runs 1 to 4 took the integrated RTL of commit 0168c1f (``STREAMS`` = 16)
through synthesis, the floorplan and placement, and runs 1 and 4 on through the
clock tree to global route. Synthesis gave 129,395 cells and 39,220 registers
(20,230 um2 of standard cells, 23,089 um2 once the scan flops are in), with
8.4% SLVT cells. The outline then follows the 61% rule: 304.8 by 217.9 um of
core (aspect 1.40), 37,899 um2 of free area, and the scan netlist at 60.92%.
Because the netlist is 1.6 times the planned size and the aspect comes first,
the corridor between the bank rows is 49.9 um instead of the planned 12 to 20.

Run 1: port registers away from their pins
------------------------------------------

The worst paths were port paths, not logic::

  -217.8 ps  s_axi_wdata[370] -> u_axi_slave_port.w_in[434]   (340 ps outside, then five buffers of wire)
  -173.0 ps  u_axi_slave_port.r_head[456] -> s_axi_rdata[456]  (six repeaters to the west edge)

Of the 300 worst endpoints, 206 were in ``u_axi_slave_port``. The placer had
put the registers behind the AXI4 and flit ports in the middle of the die, so
the budget inside each port went on wire. Run 2 puts the registers that the
``s_axi_`` ports reach into a 12 um region along the west edge (1,237
registers) and those of the ``tx_`` and ``rx_`` ports into one along the east
edge (4,541).

Global route of run 1 finished with a total overflow of 9,271 after the first
pass (M6 6,750, M4 1,229, M2 1,106). M6, the only horizontal layer over the
bank rows, carried 1,318, 2,045, 2,181 and 1,636 of its 2,624 tracks at a cut
through each bank group's channel: 83% at worst, against the plan's 1,100
wires (42%).

Runs 2 to 4: port bands and scan paths
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
     - Run 3
     - Run 4
   * - setup WNS at placement (ps)
     - -217.8
     - -204.6
     - -31.9
     - -44.9
   * - setup TNS at placement (ps)
     - -17,529
     - -14,686
     - -375
     - -984
   * - hold WNS, ideal clocks (ps)
     - -14.5
     - -14.6
     - -14.9
     - -16.4
   * - cells
     - 144,361
     - 149,717
     - 142,510
     - 142,564
   * - SLVT share
     - 9.6%
     - 8.9%
     - 7.8%
     - 7.5%
   * - density west / columns / east
     - 64.9 / 65.3 / 58.4%
     - 59.5 / 69.0 / 67.4%
     - 59.5 / 66.5 / 65.6%
     - 59.5 / 66.5 / 65.6%

The bands brought ``s_axi_rdata`` from -173.0 to -4.0 ps in run 2. Two
problems remained: the chains had been stitched after the first global
placement, before the bands moved 5,778 registers, so scan paths such as
``w_in[348]/SI`` lost 30 ps; and the scan outputs carried the AXI4 budget in
functional mode, where nothing samples them. Run 3 makes the bands before the
first global placement, so the chains are stitched where the registers stay,
and cuts the scan outputs' paths in functional mode (they are timed in shift
mode). Run 3 also cut the scan inputs, which left the first flop of each chain
unconstrained; the floorplan check failed on it ("There are 32 unconstrained
endpoints"), and run 4 times the scan inputs with a nominal outside delay
instead. Runs 3 and 4 differ only in that constraint, so the 13 ps between them
is the placer's spread: placed timing is within the 34 ps target in run 3 and
11 ps beyond it in run 4.

Worst setup paths at placement in run 4::

  -43.8 ps  u_issue_stage.pool_nonzero[21] -> g_tags[1].ready_valid[0]   credit test into the free-tag ready register (17 levels)
  -38.0 ps  u_axi_slave_port.w_head[67] -> u_tx_framer.tx_data[3]       W data across the die in one cycle (wire)
  -36.4 ps  u_axi_slave_port.r_count[1] -> r_head[17]                    R queue count selecting 512 bits (fan-out)
  -27.6 ps  u_rx_parser.head[53] -> u_reassembly_buffer.g_bank[0].first[39]   RX beat to bank group 0 (wire)
  -27.0 ps  u_write_splitter.map_window[2] -> burst[14]                  window compare into the burst (logic)

The floorplan check passed on run 4 (60.92% of the free area, 22 keep-outs on
pin sides, 22 macros upright, 2,677 pins on their edges, signals on M2 to M7,
supply pins on M9, 32 chains over 39,212 scan flops with one clock each). It
failed, as it must, on copies with ``s_axi_awvalid`` moved north, with one bank
turned R90, with a constraint naming a port that does not exist, and on run 3's
constraints.

Run 4: global route stopped
---------------------------

The clock tree was built; global route stopped with GRT-0232 ("Routing
congestion too high") after the flow's repair at global route. The first pass,
before repair, was better than run 1's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 4
   * - total overflow
     - 9,271
     - 5,994
   * - M6 overflow, usage
     - 6,750, 71.0%
     - 3,647, 71.0%
   * - M4 overflow, usage
     - 1,229, 55.3%
     - 1,051, 51.1%
   * - M2 overflow, usage
     - 1,106, 34.3%
     - 792, 30.2%

The repair at global route then raised the overflow to 60,570 during
incremental routing, and the router gave up. M6 is the only horizontal layer
across the bank rows, and the integrated RTL puts about twice the plan's 1,100
wires across them. This is open and must be settled before the outline is
frozen: fewer wires across the columns in the RTL (the read and RX beat buses,
the W data) or a floorplan that gives the crossing more horizontal tracks.

Not checked in these runs: detailed route, extraction, hold at FF after
repair, IR drop.
