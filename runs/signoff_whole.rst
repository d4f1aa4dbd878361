Whole sign-off
==============

The sign-off command ran whole on run 15 (flow of c943e4b, RTL frozen at
2b90c05), from 13:32 on 15 cores with ``-j 6``, while CI and run 16 shared the
machine. Memory stayed below 31 GB in all. The checks that had ended when the
work landed are below; the rest had not ended, and stand open in
``signoff/pending``. The timing, electrical and structure checks then ran
again on run 16 (6a6562e), which mends what run 15 failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 15
     - Run 16
   * - lock, design, size, placement, grid, macros
     - pass
     - not run again
   * - bench, coverage
     - pass (12 runs; 98.8% of lines, 97.6% of branches)
     - not run again
   * - equiv, rtl
     - pass; the final netlist equals the synthesized one and the RTL
     - not run again
   * - crossings
     - pass; the reset inputs listed with a reason
     - not run again
   * - lvs
     - pass; the SRAMs as black boxes, the kit has no LVS deck
     - not run again
   * - parasitics, corners
     - pass; one set of RC rules for both corners
     - not run again
   * - slack
     - pass, 42 of 42: func SS setup +5.7 ps, func FF hold +4.7 ps
     - pass, 42 of 42: func SS setup +14.9 ps, func FF hold +4.8 ps
   * - electrical
     - fail: cfg_rst_n without a port buffer; 7 pins of the scan_en tree at
       0.361 ns of slew against 0.32 ns, in both modes at SS
     - pass, 13 of 13
   * - structure
     - fail: 29 inputs that drive nothing
     - pass, 7 of 7, with the 29 inputs listed
   * - clocks
     - not ended when the work landed
     - not ended when the work landed; the project's clock report on run 15
       gives 66 ps of skew on core_clk's routed tree
   * - mutants, routing, power, ir, gatesim
     - not ended when the work landed
     - not run
   * - drc
     - not ended; 39 of 148 windows run (below)
     - not run
   * - goals, record
     - not reached
     - not run

Worst slack at each mode and corner, in ps, from the reports of the slack
check::

           corner   run 15 setup   hold    run 16 setup   hold
  func     SS           +5.7      +17.2         +14.9     +17.0
  func     TT          +82.4      +12.1         +94.1     +11.2
  func     FF         +120.3       +4.7        +136.1      +4.8
  shift    SS         +359.9      +17.2        +481.5     +17.0
  shift    TT         +450.5      +12.1        +531.0     +11.2
  shift    FF         +500.3       +4.7        +557.9      +4.8

The 29 inputs are the byte offset bits of the AXI4 and AXI4-Lite addresses,
``s_axi_wlast`` and the stream and slot fields of ``rx_ack_tag``. The
interface specification now says that the block does not read them, and the
configuration lists them under ``[[allow]]`` with that reason.

The port buffer of ``cfg_rst_n`` was put in at placement and taken out again
by the repairs after the tree, and ``scan_en``'s tree was never repaired for
slew because the functional constraints hold it constant. Run 16 keeps every
lone input buffer through the later repairs and repairs the nets of ports
under case analysis as well (``flow/port_buffers.tcl`` with the tool's hook
in ``tools/hooks/``).

DRC
---

The kit's deck cuts the GDS into 148 windows. It had finished 39 of them
after about 65 minutes on a loaded machine, so the whole deck needs about
four hours here and did not end before the work landed. The 39 windows
held these markers, of which the most frequent are on the via enclosure
rules at the power straps and on M4 spacing beside the macros::

  V5.M6.AUX.2   13,648
  V4.M5.AUX.2    6,272
  M4.S.5         3,930
  LIG.S.4-5      3,660
  V7.M8.AUX.2    3,586
  V2.M3.AUX.2    3,144
  M5.S.5         1,096
  GATE.S.1         291

Whether each class is one that a stock block also shows has not been
checked yet.
