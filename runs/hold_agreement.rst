Agreement of the flow's timing with sign-off, and the hold repair's size
=======================================================================

Up to run 23 the route check judged the slack that the repair on the routed
database recorded, not a timing session of its own. Its earlier session had
read hold misses of over 100 ps on ``cfg_clk`` paths that sign-off did not
see. The hold repair after the tree also landed on about 9,000 or about
18,500 buffers on small changes to its input. Runs 24 and 25 find the causes,
and the route check now times its own extraction at each corner.

The route check's disagreement
------------------------------

The old session was repeated on run 23's final DEF in OpenROAD, with one
corner's libraries loaded, the kit's extraction rules and the functional
constraints, in four variants:

.. list-table::
   :header-rows: 1

   * - Session on run 23
     - SS setup (ps)
     - SS hold (ps)
     - FF setup (ps)
     - FF hold (ps)
   * - extraction handed to the timer directly (the old check)
     - +49.4
     - -86.1
     - +186.5
     - -49.2
   * - extraction written to SPEF and read back, constraints read first
     - +1.0
     - +19.2
     - +119.4
     - +4.8
   * - sign-off (whole run)
     - +6.8
     - +19.2
     - +119.9
     - +4.8

The first cause is that an extraction reaches the timer only through a SPEF
file, which sign-off writes and reads. Without it the timer saw the wires only
in part, and the ``cfg_clk`` tree, whose port net carries the ten delay cells,
came out about 100 ps late against ``core_clk``. The second cause is the
order of the session. The port budgets count from the register that lies
nearest the mean clock arrival when the constraints are read
(``at_mean_arrival``). Read before the wires, they counted from another
register, and the worst path (``s_axi_rready`` into the R head's clock gate)
moved by 5.8 ps.

The candidate of two corners in one session was measured too, on run 23's
database after the tree, before and after the hold repair there, with the
placement estimates. A session with the slow and fast libraries and one with
the fast ones alone read the fast corner's hold within 1 ps of each other
(-33.7 and -33.3 ps before the repair, 9,722 and 9,713 endpoints below 5 ps,
+5.4 ps in both after it), and setup within 2 ps. The design has no divided or
generated clock inside, so no latency is taken from the other corner, and
this is not the cause here.

What changed
------------

- Every timing session of the flow reads the constraints after the wires: the
  tree stage after its estimates (``flow/post_cts.tcl``), the repair on the
  routed database after its extraction.
- Extraction gives the cut layers the kit's via resistance
  (``flow/via_rc.tcl``), as sign-off does. The technology LEF gives them none.
- The repair on the routed database extracts every net exactly, writes and
  reads its SPEF, and records each corner's worst setup and hold.
- The route check makes its own timing session at each corner, one corner a
  session: the slow session extracts in OpenROAD, writes the SPEF and reads it
  back, the fast one times the same SPEF. It fails on negative setup or hold
  at either corner, and on fast-corner hold under 6 ps, the margin that flat
  timing at the top needs (plan, "Clocks"). ``make check-route-timing-bad``
  runs the fast session on a copy whose hold buffers are all SLVT, which must
  fail on hold. On run 23 that copy read +3.0 ps against +4.8 ps.
- The repair on the routed database aims at 8 ps of hold, for that margin.

Run 24 made these changes alone, on the RTL, synthesis and placement of run
23, which it repeated exactly up to global route. The route check then agreed
with sign-off's ``--only slack`` run within 0.1 ps at both corners:

.. list-table::
   :header-rows: 1

   * - Run 24
     - SS setup (ps)
     - FF hold (ps)
   * - the repair's record (its own extraction)
     - +9.1
     - +8.5
   * - the route check (OpenROAD's extraction)
     - +7.7
     - +4.6
   * - sign-off, ``--only slack,electrical``
     - +7.69
     - +4.57

The repair's own extraction still reads the worst fast-corner hold path 3.9 ps
better than sign-off's. That path runs from a scan flop's QN straight into
its neighbour's SI under another clock gate's branch. The place-and-route
tool's extraction gave the QN net 9.4 fF against 7.5 fF, and the capture
clock 3.6 ps less delay. The tool's timer, given OpenROAD's SPEF, read the same
+4.6 ps, so the gap lies in the extraction alone. Its options for resistance
from the LEF, context depth and coupling moved the figure by 1 ps or less. The
repair's margin of 8 ps is kept for that gap, and the route check, which
agrees with sign-off, decides.

The size of the hold repair
---------------------------

Before the repair after the tree, 9,713 endpoints of run 23 missed 5 ps of
hold at the fast corner (a session with that corner alone), by up to 33.3 ps
and 110 ns in all. The port paths account for most of it:

.. list-table::
   :header-rows: 1

   * - Endpoints under 5 ps of hold (fast corner, after the tree)
     - Endpoints
   * - registers behind the RX read ports (``rx_rd_*``)
     - 4,179
   * - registers behind the AXI4 ports (``s_axi_*``)
     - 835
   * - registers behind ``rx_ack_*``
     - 112
   * - scan inputs (SI) fed from the neighbouring flop
     - 3,152
   * - SRAM write data
     - 975
   * - other paths (register to register, AXI4-Lite and scan ports)
     - 460

Every register behind an input port misses by about the same amount. The
port's budget counts from the mean clock arrival taken early (5% derate), and
the register's clock is taken late, so the miss is about 10% of the insertion
delay plus the uncertainty and the register's hold time. The repair pads each
register on its own: 4,179 registers lie behind 540 RX read ports, and one
to four buffers on each of them, or a share of them nearer the port, make a
difference of that order. The two outcomes of about 9,000 and about 18,500
buffers are likely to part there, although the repair's log does not show
where each buffer went.

Run 25 pads each such input port once, behind its input buffer, before the
repair (``flow/port_hold_pads.tcl``): as many BUFx2 as the port's worst hold
needs at 8 ps each, bounded by its setup slack at the slow corner at 20 ps
each with 60 ps kept. It put 5,355 pads on 1,328 ports, held 16 short for
setup, and the failing endpoints fell to 4,549. The repair then inserted
10,997 buffers. A trial of the same padding on run 23's database inserted
7,445, so the repair's own count still varies by about a third.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 23 (before)
     - Run 24 (sessions agree)
     - Run 25 (ports padded)
   * - hold buffers and pads, final layout
     - 22,789
     - 22,790
     - 20,107 (14,752 and 5,355 pads)
   * - cells, routed
     - 179,147
     - 179,146
     - 176,988
   * - cell area, routed (um2)
     - 28,144.6
     - 28,144.5
     - 27,847.5
   * - SS setup WNS, the repair's record / sign-off (ps)
     - +6.0 / +6.8
     - +9.1 / +7.7
     - +11.9 / +16.7
   * - FF hold WNS, the repair's record / sign-off (ps)
     - +6.6 / +4.8
     - +8.5 / +4.6
     - +8.1 / +6.8
   * - route check's own session, SS setup / FF hold (ps)
     - not run
     - +7.7 / +4.6
     - +16.7 / +6.8

Run 23's record mixed both corners in one figure. Its sign-off figures come
from the whole run, those of runs 24 and 25 from ``--only slack,electrical``.
The design thus needs about 20,000 hold cells at this outline and these
constraints, most of them for scan and port paths. What is left open is the
repair's own variation and the scan chains' SI paths under different clock
gate branches, which a chain order by clock arrival could shorten.

Run 25 is the base's layout from here on. Sign-off's ``--only slack,electrical``
on it (``-D flow=`` its build folder, ``-j 4``) printed::

  PASS  electrical   13 of 13 items passed, 2235 s
  PASS  slack        42 of 42 items passed, 2246 s
  figures: period_ns=0.68 setup_slack_ns=0.016747 hold_slack_ns=0.006752
  SIGNOFF PARTIAL rls_initiator (not signed off): 2 passed; not run: ...

and on run 24::

  PASS  electrical   13 of 13 items passed, 1949 s
  PASS  slack        42 of 42 items passed, 1957 s
  figures: period_ns=0.68 setup_slack_ns=0.007688 hold_slack_ns=0.004569

The whole sign-off has not been run on either.
