Whole sign-off
==============

The sign-off command ran whole three times, each time on the RTL frozen at
2b90c05:

- on run 15 (flow of c943e4b), from 13:32 with ``-j 6``; the session ended
  before DRC, IR drop, power, gate-level simulation, routing, clocks and the
  record had finished;
- on run 18 (flow of 230eb37), from 18:04 with ``-j 8`` and ``--record``,
  beside other runs; every check but the
  constraint audits had ended when the work landed;
- on run 19 (flow of cfbd24f, the M8 and M9 straps at half the pitch), from
  19:48 with ``-j 6`` and ``--record``, beside CI's own run; every check but the
  mutants and the constraint audits had ended when the work landed.

Between them, ``--only`` runs judged single checks: slack, electrical and
structure on runs 16 and 17, DRC on run 16, power and IR drop on runs 16 and
19. The constraint audits behind the ``clocks``, ``sdc``, ``constrained``
and ``exceptions`` checks walk every port twice in one single-threaded
session a mode; on run 18 they had run for over three hours at SS when the
work landed, and ``levels``, ``goals``, ``faults`` and ``record`` wait for
them. No run has therefore written ``runs/signoff.csv`` yet.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 18
     - Run 19
   * - lock, design, size, placement, grid, macros, structure
     - pass
     - pass
   * - bench, coverage
     - pass: 12 runs; 98.8% of lines, 97.6% of branches
     - pass: 12 runs; 98.8% of lines, 97.6% of branches
   * - mutants
     - pass: 29 of 30 caught, and 19 of 20 in control logic; the two
       survivors are argued equivalent in "Function checks on the RTL"
     - not ended
   * - equiv, rtl, crossings, lvs, parasitics, corners
     - pass
     - pass
   * - slack
     - pass, 42 of 42 (below)
     - pass, 42 of 42 (below)
   * - electrical
     - pass, 13 of 13
     - fail: ``tx_valid`` is driven straight by an AND2 that the repair after the
       tree rebuilt from its port buffer; the other 12 items pass
   * - gatesim
     - every test passes on the synthesized and the final netlist from
       three random starts and from all ones; failed only because
       ``signoff/pending`` still listed it
     - pass: every test on the synthesized and the final netlist
   * - power
     - 195.5 mW at TT on the sustained workload, 100% of the pins annotated;
       failed only on its stale pending row
     - pass: 197.9 mW at TT, 100% of the pins annotated
   * - ir
     - open: 3.82% on VDD, 3.55% on VSS, against 3%
     - pass: 2.93% on VDD, 2.00% on VSS
   * - routing
     - no router marker, open, short or net above M7; failed only on its
       stale pending row
     - pass: no router marker, open, short or net above M7
   * - drc
     - no marker outside the 15 rules that stock blocks also break (99,555
       markers in those); failed only on its stale pending row
     - pass: no marker outside the 16 rules that stock blocks also break
       (108,723 markers in those)
   * - clocks, sdc, constrained, exceptions, levels, faults
     - not ended (the audits above)
     - not ended
   * - goals, record
     - not reached
     - not reached

Run 18 read ``signoff/pending`` as it stood when it started, with rows for
checks that the ``--only`` runs had by then seen pass; the command fails a
row under which nothing fails, so those rows failed run 18 and were taken
out before run 19.

Timing
------

Worst slack at each mode and corner, in ps, from the reports of the slack
check::

           corner   run 18 setup   hold    run 19 setup   hold
  func     SS          +13.8      +19.9         +3.8      +11.2
  func     TT          +98.6      +12.7        +82.2       +7.6
  func     FF         +135.2       +6.2       +126.1       +0.7
  shift    SS       +6,694.0      +19.9     +6,638.7      +11.2
  shift    TT       +6,782.5      +12.7     +6,736.0       +7.6
  shift    FF       +6,823.5       +6.2     +6,794.4       +0.7

Run 18's worst setup path at SS runs from ``rx_rd_data[201]`` to the RX
parser's head register, and its worst hold at FF is a scan path in the TX
framer. Run 19's worst setup path at SS runs from ``s_axi_rready`` to the
enable of the R head's clock gate (+3.8 ps), and its worst hold at FF is a
scan path between two W buffer entries (+0.7 ps): both meet, with little
margin. Paths that touch the SRAMs rest on their typical-only views and are
estimates.

IR drop
-------

The drop is static, at the sustained workload's power at TT, with each
supply fed over its M9 pins. Run 16 and run 18 have M8 and M9 strap pairs
every 21.6 um (14 pins on VDD, 15 on VSS)::

  run 16   fail drop/VDD: 3.7096 % (at most 3), 26 mV at u_read_releaser.u_link_ram.u_macro (69.61, 159.36)
           fail drop/VSS: 3.5591 % (at most 3), 24.9 mV at u_read_releaser.u_link_ram.u_macro (69.61, 158.976)
  run 18   fail drop/VDD: 3.8191 % (at most 3), 26.7 mV at load_slew19270 (44.172, 221.13)
           fail drop/VSS: 3.5511 % (at most 3), 24.9 mV at u_read_releaser.u_link_ram.u_macro (69.61, 158.688)

Run 19 halves that pitch (29 pins on each net)::

  run 19   pass drop/VDD: 2.9329 % (at most 3), 20.5 mV at clkbuf_12_5__f_core_clk (113.778, 221.67)
           pass drop/VSS: 1.998 % (at most 3), 14 mV at clkbuf_12_36__f_core_clk (199.368, 221.94)

VDD keeps 0.5 mV of margin. Its worst cells stand at the core's north edge.
The SRAMs' power is what their Liberty states plus the specification's
figures for analysis (129.3 mW of the 197.9 mW in run 19), so the drop is an
estimate.

DRC
---

ASAP7 has no sign-off deck; the command runs the flow's KLayout deck on 148
of the die's 736 windows of 10 um and judges only the rules that a stock
block does not break. Runs 16, 18 and 19 found no marker outside those
rules (run 16 with ``-j 10`` in 28 minutes; run 19 in its whole run, where
V7.M8.AUX.2 doubles with the denser M8 straps, and GATE.ACTIVE.S.4 is
found again as on run 16).
The markers in them, on run 18's windows::

  V5.M6.AUX.2   30,102
  V4.M5.AUX.2   18,667
  M1.S.2        11,983
  LIG.S.4-5     11,916
  V7.M8.AUX.2   10,992
  V2.M3.AUX.2    7,801
  M4.S.5         5,974
  M5.S.5         1,862
  V0.S.1            78
  M4.S.3            60
  LIG.LISD.S.7      52
  M4.S.4            42
  GATE.S.1          11
  V1.S.4            10
  LIG.SDT.S.8        5

Run 15
------

The first whole run, on run 15, passed lock, design, bench, coverage, size,
equiv, rtl, crossings, placement, grid, macros, lvs, parasitics, corners and
slack (func SS setup +5.7 ps, func FF hold +4.7 ps). It failed electrical
(``cfg_rst_n`` without a port buffer; seven pins of the ``scan_en`` tree at
0.361 ns of slew against 0.32 ns) and structure (29 inputs that drive
nothing). Run 16 keeps every lone input buffer through the later repairs and
repairs the nets of ports under case analysis as well
(``flow/port_buffers.tcl`` with the tool's hook in ``tools/hooks/``), and the
29 inputs, which the interface specification now says the block does not
read, are listed under ``[[allow]]`` with that reason. Run 16 passed slack,
electrical and structure.
