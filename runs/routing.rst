Routing the full design
=======================

Runs 9 to 19 took the design from placement to a routed database and a GDS.
Each fixed what the run before it showed. Run 12 was the first to route with
only two router markers left, run 15 is the first whose final netlist is
proved equal to the RTL, and run 17 the first with no router marker.

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - What it showed
   * - 9
     - R head source one-hot in registers, read data cleared after use, 90%
       of M6 kept in global route
     - overflow 3,621 down to 243; 31,829 hold buffers; global route at
       -281.5 ps on the R beat and the W data; detailed route in 105 s with
       1,276 markers, all but two on the supply
   * - 10
     - read beat and TX flit registered halfway, R queue of 7, tree skew
       bounded to 20 ps, cfg_clk tree delayed to core_clk
     - skew 20.7 ps but still 32,220 hold buffers; global route at -361 ps
       on the TX flit, whose first register had gone west and drove 250 um
       through five INVx1
   * - 11
     - chains restrung by clock leaf after the tree, repair at global route,
       rails kept off the macros' pinless sides, M8 and M9 straps spaced
       1.2 um
     - 20,876 hold buffers; global route at -218.6 ps after repair; detailed
       route stopped at its tenth iteration with 392 markers, M6 shorts at
       the north end of one bank channel
   * - 12
     - bank channels 13.5 um wide instead of 10.8
     - global route at -143.1 ps after repair with hold met; detailed route
       in about four minutes with two markers; -12.0 ps setup and +4.3 ps
       hold after the repair on the routed database. Sign-off found
       cfg_rst_n without a port buffer, one setup miss of 4.8 ps at SS
       (``s_axi_wvalid`` to the W input register's clock gate), 19 registers
       whose next state differed from the synthesized netlist, and a
       workload that failed on the final netlist
   * - 13
     - SLVT clock buffers, repair on the routed database aimed 5 ps above
       zero
     - +5.4 ps setup and +6.0 ps hold after that repair
   * - 14
     - buffers on the bare input ports
     - stopped in detailed route once run 12's equivalence failure was
       traced to the scan reorder
   * - 15
     - the scan reorder leaves a buffer that also drives functional loads on
       its old flop
     - +2.3 ps setup and +5.2 ps hold after the repair on the routed
       database; the final netlist is proved equal to the RTL in 87 s
   * - 16
     - lone input buffers kept through the repairs, scan_en buffered for its
       loads
     - +13.7 ps setup and +5.3 ps hold after the repair on the routed
       database; the final netlist is proved equal to the RTL
   * - 17
     - estimates from the extraction rules at every stage, SRAM clock pins
       50 ps ahead, write context row 0.288 um below the read context row
     - no router marker; 170,485 routed cells (179,379 in run 16) with 17,151
       hold buffers (24,956) and 2,394 clock tree cells (4,112); +7.0 ps setup
       and +7.2 ps hold after the repair on the routed database
   * - 18
     - run 17's settings moved into the tool's hooks in ``tools/``
     - the same databases as run 17, byte for byte
   * - 19
     - M8 and M9 strap pairs every 10.8 um instead of 21.6 um
     - static drop 2.93% on VDD and 2.00% on VSS (sign-off on run 18:
       3.82% and 3.55%); no router marker; +5.7 ps setup and +5.1 ps hold
       after the repair on the routed database, 168,728 routed cells with
       12,630 hold buffers

Hold buffers
------------

Every scan flop's SI is fed straight from its neighbour's QN. With 70 ps of
skew in run 9 and about 380 ps of insertion, on which the 5% derates apply
apart wherever two flops part in the tree, these short paths needed 31,829
hold buffers, a fifth of the cells. Bounding the skew alone did not help
(run 10). Stringing each chain again after the tree, flops under one clock
leaf next to each other and the leaves in a nearest-neighbour walk
(``flow/scan_reorder.tcl``), cut the endpoints that missed hold from 21,487 to
9,530 and the buffers to 20,876. About 12,400 of those buffers sit in chains
of several, on paths between flops whose clocks part near the root, such as
the W buffer's input register and its entries. Clock buffers of the SLVT
flavour give about 50 ps less insertion (337 to 356 ps against 386 to 408 ps
in a trial of the tree alone on run 11's placement); this has not been taken
into a run yet.

The cfg_clk tree arrived 240 ps before core_clk's, so every path from the
configuration slave into the core needed that much hold padding. Buffers at
the cfg_clk port (``flow/post_cts.tcl``) bring its mean arrival to within
15 ps of core_clk's on the placed wires, ten of them in run 11 and seven on
the SLVT tree of run 15::

  clock balance: core_clk 326.1 ps, cfg_clk 145.4 ps before the delay
  clock balance: cfg_clk 314.3 ps after 7 delay cells

The project's clock report read run 15's routed tree as 130 ps faster than
the placed estimate, with cfg_clk 73 ps after core_clk. That reading had no
wires in it: the place-and-route tool's extraction reached its timer only
through a SPEF file, which the report did not write. Run 17's report, read
through one, has cfg_clk 2 ps before core_clk on the routed wires. The SLVT tree was tried first on run 11's
placement alone, where its insertion was 337 to 356 ps against 386 to 408 ps
in LVT; runs 13 and 15 built it, with 24,591 hold buffers in run 15.

The scan reorder and the equivalence failure
---------------------------------------------

Sign-off's equivalence check on run 12 found 19 registers whose next state
differed from the synthesized netlist, among them ``u_issue_stage.pool[300]``
to ``pool[305]``, and its power check could not run because the workload
failed on the final netlist::

  fail registers: 19 of 40989 registers' next states differ from the synthesised netlist
  ERROR workload: ID 74 beat 2: resp 0 or data differs from what the fabric returned

The reorder strung each chain's new last flop to scan_out by moving the input
of the first buffer before the port. Where placement had already buffered the
old last flop's output for its functional loads too, those loads moved with
it and took the new flop's value. Run 15 stops the walk at the first net with
other loads and splices the chain there. Its final netlist is proved equal to
the RTL (``make equivalence``, 87 s on 4 threads), and sign-off's own
equivalence check passes on it.
Congestion at the bank channels
-------------------------------

With the 10.8 um channels of run 11, the router could not finish the north
end of the third channel, where the pins of two macros face each other on M4
and the wires across the bank rows pass above on M6. Run 12 widened every
channel to 13.5 um, which moved 2,700 um2 of free area from the bands into
the columns; its detailed route converged in four rounds. The widest cut of
the bank rows still carries 2,641 guides on M6 against 2,624 tracks.

Router markers and power
------------------------

Run 9's markers were all on the supply. The M1 and M2 rails reached the
pinless sides of the two outer bank macros, which broke the end-of-line rule
against their obstructions (1,248 markers), and the M8 and M9 straps stood
0.8 um apart where 1.6 um wide metal needs 1.0 um (24 markers). The two
markers that remain in run 12 are M4 spacing faults at the pins of two
write-context macros (``u_write_retire.u_context_high`` and
``u_write_retire.u_link``), on the lower edge of the context block.

The final report's own drop analysis of run 12 reads 7.88% on VDD and 6.27%
on VSS, against the specification's 3%. It feeds the grid at the M9 pins with
its own power estimate, not with the sustained workload that sign-off uses,
so sign-off's figure decides.

Sign-off's drop on run 16 was 3.71% on VDD and 3.56% on VSS, and on run 18
3.82% and 3.55%, at about 196 mW of the sustained workload at TT. The worst
cells stood in the north band, above the last M8 strap pair, which the
21.6 um pitch left 20 um short of the core's north edge, and at the context
and link macros in the north-west. M8 and M9 carry no signals, so run 19
halves their pitch to 10.8 um, which doubles the block's M9 pins (29 a net
instead of 14 and 15): the drop falls to 2.93% on VDD and 2.00% on VSS, at
197.9 mW. VDD's margin is 0.5 mV; its worst cell is a clock buffer at the
north edge.

Estimates, the SRAM clock lead and the context gap
--------------------------------------------------

Run 17 made three changes at once, each judged on its own stage.

Up to run 16 every stage before detailed route estimated wires with the
platform's average resistance and capacitance. In a trial from run 16's
placement with the SRAM clock lead below, estimates from the kit's extraction
rules (the tool's settings in ``tools/``) raised the setup slack after the repair that follows the tree
from -49.4 ps to -15.1 ps, and at global route from -40.7 ps to -4.8 ps with
2,661 fewer cells. With the same estimates from the first placement on, run
17's placed design reads -308.9 ps (run 16: -53.4 ps on the old
estimates), global route -44.3 ps after repair, and the routed design +7.0 ps.
The clock insertion after the tree now agrees with the routed one within
3 ps, so the cfg_clk delay chain, set on the placed wires, holds after
routing (plan, "Clock tree").

The SRAM clock pins get a latency of -50 ps before the tree
(``flow/pre_cts.tcl``), which the tree builder builds as skew. They arrive 41
to 58 ps ahead of the core_clk mean on run 17's routed wires.

The two router markers of runs 12 to 16 were at the lowest pins of the two
read context macros, 60 nm above their lower edge, where the write context
and link macros stood flush below: the M4 wire into the pin came within the
wide-metal spacing of the lower macro's obstruction. ``flow/macros.tcl`` now
leaves 0.288 um between the two rows and takes the rows out of that gap; run
17 routes with no marker.

A buffer behind each output port
--------------------------------

Sign-off's electrical check found ``tx_valid`` meeting logic on run 19: it
left placement behind an inverter, which the repair after the tree merged
into an AND2. ``flow/output_buffers.tcl`` puts a buffer behind every output
whose driver is logic. Run 20 did so ahead of that repair, from run 19's
placement: the repair then took another road, with 18,385 hold buffers
against run 19's 9,039, and 178,851 routed cells. After the repair, as
committed, the buffer changes nothing before it.

Run 21 put it after the repair, but from a copy of run 19's folder, and the
tree stage inserted 18,339 hold buffers all the same. Its log parts from run
19's at the scan reorder (47 unused scan buffers removed against 37): the
reorder wrote the chains' new order over the file that placement had
stitched them into, so a second run of the stage began from the first run's
order. The order after the tree now goes to a file of its own, and the
stitched chains stay as placement wrote them.

Run 22 ran the flow from the floorplan on the synthesized netlist of runs 17
to 19: the tree stage inserts run 19's 9,039 hold buffers, ``tx_valid`` is
driven by a BUFx2 from then to the final database, and the route is clean at
+5.6 ps of setup and +5.1 ps of hold on the routed repair's extraction, with
169,648 cells (run 19: 168,728).

A VDD strap at the north edge
-----------------------------

Sign-off read 3.33% of static drop on VDD on run 22, at the same clock buffer
in the top rows as on run 19 (2.93%). The M8 pattern's last pair ends 9.25 um
below the core's north edge with its VDD strap, and only that pair's VSS
strap fits above it, so the top rows drew VDD through the M7 straps alone.
``flow/pdn.tcl`` adds one VDD strap on M8, 5.25 um below the edge. Run 23
reads 2.27% on VDD and 2.37% on VSS (sign-off ``--only`` run, below).

The strap changed the placement as well: run 23's placed design reads
-156.9 ps (run 22: -268.6 ps), the scan reorder removes 45 unused buffers
instead of 37, and the tree stage's hold repair again takes the longer road
of run 20, with 18,832 hold buffers; the run inserts 22,851 in all (run 22:
13,666) and routes 179,147 cells (run 22: 169,648). The hold repair after
the tree thus lands on about 9,000 or about 18,500 buffers on small changes
to its input; both routes are clean.
