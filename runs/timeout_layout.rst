Layout of the completion-timeout revision
=========================================

The completion-timeout revision (``rls_initiator_timeout``) takes the base's
place in the top's floorplan, so its layout starts from the base's final
layout instead of from the outline, macro, pin and grid scripts. Its first
run used the base's run 23 (final DEF sha256 6c54ed1c22d2...), the RTL of
2b90c05 with the patch of ea563c5, and the flow of 6241edb, with the checks
and the GDS of e438e6b. It reached a final database and GDS, but the route
is not clean and the revision misses setup by 165 ps at SS, so it is not
signed off.

How the floorplan is taken
--------------------------

``make timeout-floorplan`` builds in ``build/flow_timeout`` with the flow
variant ``timeout`` and the settings of ``flow/config_timeout.mk``, which
reads the base's settings first. It depends on the base's final DEF and
database, so a new base lays the revision out again.

.. list-table::
   :header-rows: 1

   * - Part
     - Taken from
     - How
   * - die, core, rows and tracks
     - the base's final DEF
     - ``scripts/base_floorplan.py`` cuts a floorplan DEF from it, which the
       floorplan stage reads as ``FLOORPLAN_DEF``. The platform's track
       script would add a second pattern on every layer, so
       ``flow/tracks_from_base.tcl`` takes its place and only checks the
       tracks
   * - 2,677 signal pins
     - the base's final DEF
     - placed fixed, with their shapes and layers. The pin stage copies the
       database unchanged when a floorplan DEF is given
   * - 22 macros, 22 keep-outs and the gap between the context rows
     - the base's final DEF
     - under the base's instance names, places and orientations.
       ``flow/macros_from_base.tcl`` checks that all are fixed, so that the
       macro placer leaves them
   * - 8,496 end caps and 2,099 taps
     - the stock tap step on the base's rows
     - the same cells, names and places as the base's
   * - VDD and VSS with straps, vias and 29 M9 pins each
     - the base's final database
     - ``flow/base_supply.tcl`` records the 153,333 shapes of the two nets,
       and ``flow/supply_from_base.tcl`` builds them again in place of the
       grid step

From there on, the revision runs the base's stages, hooks and settings:
the scan swap, the first placement with the port regions, the chain
stitching, placement, the clock tree and its post-tree scripts, global
route with its repair, detailed route, the repair on the routed database,
fill, the final report and the GDS. One hook differs. The stage of the
first placement leaves that placement out when a floorplan DEF is given,
so ``flow/first_placement.tcl`` runs it, with the base's arguments, after
the port regions. The chains are then stitched on placed flops, as in the
base.

``make timeout-check-floorplan`` runs the floorplan check on the placed DEF
and compares the outline, rows, tracks, macros, taps, pins, keep-outs and
supply nets of any DEF with the base's (``scripts/compare_floorplan.py``).
On the placed, routed and final DEFs all eight parts equal the base's.

Commands
--------

You lay the revision out and check it with the targets of
``tools/timeout_layout.mk``. The run used these commands::

  make timeout-synth
  make timeout-final FLOW_THREADS=4
  make timeout-check-floorplan timeout-check-floorplan-bad FLOW_THREADS=2
  make timeout-check-route FLOW_THREADS=4
  make timeout-equivalence
  signoff run signoff/rls_initiator_timeout.toml --only frozen,slack,electrical -j 4 \
    -D flow=build/flow_timeout -D base=build/flow --out build/so_timeout_quick

The first ``make timeout-final`` stopped at the routed stage report, and a
second one at the final report, both on the extraction (below). The final
report writes the final DEF, database and netlist before it extracts, so
the GDS was written by hand with the flow's own GDS step. Since e438e6b the
route target writes the routed DEF last, so that a failed report leaves the
route to run again.

On four threads, with other runs beside it, the floorplan took 1 min, the
placement 4 min, the clock tree 6 min, global route 5.5 min, detailed route
29 min and the repair on the routed database 32 min.

Utilization
-----------

The free area is the core less the macros and the keep-outs. The outline
script counts the keep-outs from the macros' heights, and the floorplan
check from the DEF, where the gap between the context rows adds 12.3 um2.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Cells (um2)
     - Base, run 23
     - Revision
   * - floorplan
     - ``flow/outline.tcl`` on the synthesized netlist, flops at their scan
       size, free area 39,199.0 um2
     - scan-inserted netlist
     - 23,857.2, 60.86%
     - 25,060.3, 63.93%
   * - placement
     - ``scripts/check_floorplan.tcl`` on the placed DEF, free area
       39,186.7 um2
     - scan-inserted netlist
     - 23,857.2, 60.88%
     - 25,060.3, 63.95%, passes the limit of 66%
   * - placement
     - the same
     - placed cells
     - 24,848.9, 63.41%
     - 26,197.9, 66.85%
   * - route
     - the routed database's cells over the same free area
     - routed cells
     - 28,144.6, 71.82%
     - 28,895.6, 73.74%

The outline script stops the revision's floorplan above 66%, and the
floorplan check holds the revision to 66% (``UTILIZATION_RULE = limit``)
and the base to 61% within half a point. ``make
timeout-check-floorplan-bad`` passes only when both checks fail: the
floorplan check on the outline record of a netlist of 25,900 um2 (66.09%,
``tests/cases/timeout_outline_over.mk``), and the comparison on a copy with
one bank macro moved one site east (``tests/cases/move_macro.py``)::

  FAIL utilization: scan netlist 25900.0 um2 over free area 39186.7 um2 is 66.09% (limit 66%); placed cells 26197.9 um2, 66.85%
  FAIL macros: 22 entries against the base's 22

The floorplan check does not run on the routed DEF. Its chain rule takes an
odd count of inverters before ``scan_out`` as a break, and the chains that
the tree stage strings again have such an ending on three chains of run 23
as well.

Stage figures
-------------

Setup and hold are at SS with the stage reports' estimates at placement and
global route. The routed figures are those of the repair on the routed
database at the slow and fast corners together.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, run 23
     - Revision
   * - synthesized cells, cell area without the macros
     - 133,801, 20,869.7 um2
     - 141,607, 21,971.8 um2
   * - placed cells, cell area
     - 148,551, 24,848.9 um2
     - 158,603, 26,197.9 um2
   * - placed setup WNS, TNS
     - -156.9 ps, -8,352.5 ps
     - -176.2 ps, -11,991.0 ps
   * - placed hold WNS, TNS
     - -20.1 ps, -12,214.7 ps
     - -16.5 ps, -16,881.2 ps
   * - density of the west band, columns and east band at placement
     - 59.2%, 66.8%, 64.5%
     - 62.3%, 71.3%, 66.6%
   * - hold buffers after the tree, at global route
     - 18,832, 4,019
     - 17,143, 230
   * - global route overflow
     - 645
     - 7,545
   * - M6 guides at the worst cut of the bank rows
     - 2,790 of 2,624 tracks
     - 2,996 of 2,624 tracks
   * - global route cells, cell area
     - 179,129, 28,143.5 um2
     - 183,811, 28,889.8 um2
   * - global route setup WNS, TNS
     - -52.3 ps, -435.4 ps
     - -254.0 ps, -18,910.2 ps
   * - global route hold WNS
     - +8.5 ps
     - -7.9 ps
   * - router markers after detailed route
     - 0
     - 52
   * - markers on the filled routed database
     - 0
     - 43
   * - routed cells, cell area
     - 179,147, 28,144.6 um2
     - 183,902, 28,895.6 um2
   * - routed setup, TNS, hold
     - +6.0 ps, 0, +6.6 ps
     - -167.1 ps, -4,530 ps, +3.0 ps
   * - hold buffers in the repair on the routed database
     - 0
     - 39

The revision places 6.8% more cells than the base, and the bands are 2 to
4.5 points denser. Global route then overflows by 7,545 tracks against
645, and the worst cut of the bank rows holds 114% of its M6 tracks. The
worst 40 endpoints at global route are all in the AXI4 port's W buffer
entries and W and R head registers and in the TX framer's data and strobe
registers, on the paths that cross the die.
The read releaser's arrival window, the revision's own path at synthesis,
is not among them.

Detailed route stopped after seven rounds with 52 markers, as the count no
longer fell. The repair on the routed database kept three of its eleven
rounds, and 43 markers are left on the filled database. All lie at the
pin sides of bank group 1's channel, 42 at its south end (x 148 to 150 um
and 163 um, y 2 to 17 um) and one at its north end, and all but one are on
M6::

  [WARNING DRT-9910] 52 violations are left after 7 rounds; this call does not close the route.
  [INFO RCX-0911] Round 9 kept: setup slack -167.060, total -4370.576, hold slack 2.995, pins at or over limits 168.
  route markers: 43 design rule markers in .../5_route_markers.rpt, 0 wiring faults in 5_route.odb

39 of the 43 are shorts, which is why the stage reports' extraction stops::

  [ERROR RCX-0577] 77 faults of the layout; no parasitics are kept.

Checks and sign-off
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make timeout-check-floorplan``
     - Passes on the constraints, macros, keep-outs, utilization (63.95%),
       SLVT share (8.4%), pins, layers and 32 chains. The placed DEF has the
       base's floorplan.
   * - ``make timeout-check-floorplan-bad``
     - Passes, as both checks failed on their bad inputs.
   * - ``make timeout-check-route``
     - Fails on 43 markers and -167.1 ps of setup. The SLVT share (12.4%),
       the routing of every signal net, both supply nets and +3.0 ps of
       hold pass.
   * - ``make timeout-equivalence``
     - Passes. The final netlist is proved equal to the patched RTL in 90 s
       on four threads, with 1,246 outputs and 2,550 macro pins compared.
   * - floorplan comparison of the routed and final DEFs
     - Passes, with all eight parts equal to the base's.

The sign-off command ran for 44 min on four jobs. Its verdict lines::

  PASS  frozen       4 of 4 items passed, 809 s
  FAIL  electrical   7 of 13 items passed, 2612 s
          fail slew/func/SS: 129 pins over; worst rebuffer5836/A 0.8005 ns (at most 0.32), rebuffer5835/A 0.7839 ns (at most 0.32)
          fail slew/func/TT: 71 pins over; worst rebuffer5836/A 0.7909 ns (at most 0.32), rebuffer5835/A 0.7728 ns (at most 0.32)
          fail slew/func/FF: 60 pins over; worst rebuffer5836/A 0.7971 ns (at most 0.32), rebuffer5835/A 0.7768 ns (at most 0.32)
          fail slew/shift/SS: 129 pins over; worst rebuffer5836/A 0.8005 ns (at most 0.32), rebuffer5835/A 0.7839 ns (at most 0.32)
          fail slew/shift/TT: 71 pins over; worst rebuffer5836/A 0.7909 ns (at most 0.32), rebuffer5835/A 0.7728 ns (at most 0.32)
          fail slew/shift/FF: 60 pins over; worst rebuffer5836/A 0.7971 ns (at most 0.32), rebuffer5835/A 0.7768 ns (at most 0.32)
  FAIL  slack        41 of 42 items passed, 2623 s
          fail setup/func/SS: -0.16483 ns (at least 0), u_axi_slave_port.w_read_ptr[0]$_DFFE_PP_/QN to u_axi_slave_port.w_head[498]$_DFF_P_/D; 144 of 87357 endpoints miss, by 2.631 ns in all
  SIGNOFF FAIL rls_initiator_timeout (not signed off): 1 passed; failed: slack, electrical; not run: lock, design, ...

``frozen`` compared the final DEF with run 23's and passed on ports, pins,
pin order and outline. Hold passes at every corner (+1.1 ps at FF) and
setup passes at TT and FF. The worst path runs from the W buffer's read
pointer through the entry select to the W head, whose last two gates drive
about 30 fF each with 240 ps of slew at the register. The two worst slews
are at the inputs of two inverters that the repair put in the east band.

What failed and what was not run
--------------------------------

- The route is not clean (43 markers), and the routed and final stage
  reports cannot extract the design. The routed stage record
  (``records/route.txt``) was therefore not written, and the routed figures
  above come from the repair's record and the routed database.
- Setup misses by 165 ps at SS and 129 pins break the slew limit, so the
  revision is not signed off. The base's settings were not changed for the
  revision, and no setting was tried against the congestion.
- The router suggested another detailed route call from the wires it left,
  which the flow does not make. A trial of one such call on the repaired
  database, outside the flow and not kept, ended after 7 min with 43
  violations again, as the count no longer fell. The markers therefore come
  from too many wires over bank group 1's south macros, not from too few
  router rounds.
- Not run: the whole sign-off, the scan shift and four-state simulations
  of the revision's final netlist, its clock report and its views.

Second run, on run 25's base (T2)
---------------------------------

The second run took the base of run 25 (flow of 93d7c71, with the timing
sessions as sign-off's and the input ports padded for hold) and the patch
of b86f626, whose arrival-window fix leaves the releaser's path off the
worst ones. It was built by ``make timeout-final`` on eight threads in 52 min.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision, run T2
   * - router markers on the filled routed database
     - 0
   * - routed cells, cell area
     - 175,295, 27,899 um2
   * - utilization of the scan-inserted netlist by the outline script
     - 63.73%
   * - routed setup at SS (repair on the routed database)
     - -11.3 ps
   * - routed setup at SS (routed stage report)
     - -28.1 ps
   * - routed hold at FF (repair on the routed database)
     - +8.1 ps

The two setup figures differ because the routed stage report read the
constraints before the wires, where every other session of the flow reads
them after; since 2b47a3b it reads them after. Among the worst paths of
the stage report were two that end at clock gates' enables: from ``rx_rd_valid`` at the RX
parser's entry gate (-20 ps) and from ``s_axi_rready`` at the R head's gate
(-28 ps). Both ports were padded for hold on their whole net behind the
input buffer, and the pads delayed the gate enables as well, although a
gate's clock comes from the middle of the tree and its enable has no hold
miss. That is the cause that the next run mends.

The session that ran the route check and sign-off's frozen, slack and
electrical checks on T2 ended with the machine before either reported, so
T2 has no sign-off figures and its databases are gone.

Hold pads on the loads that miss hold (T3) against whole-net pads (T4)
----------------------------------------------------------------------

Runs T3 and T4 took the same base (run 25's layout, rebuilt by the CI
rehearsal on eff8561 with run 25's routed figures) and the same patch, on
the flow of 2b47a3b, on eight threads each. T3 ran with
``PORT_HOLD_PAD_SCOPE = load`` (26417bb): a port's pads drive only the
load pins that miss hold at FF, as a staircase, and a load without a hold
miss stays on the port's net. T4 ran with ``PORT_HOLD_PAD_SCOPE = port``
on the make command line, the padding of the base and of T2.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run T3, load scope
     - Run T4, port scope
   * - port hold pads after the tree
     - 3,859 on 2,400 loads of 954 ports; 443 loads left unpadded
     - 3,586 on 949 ports
   * - hold buffers of the repair after the tree
     - 6,385
     - 6,306
   * - global route setup WNS, TNS (stage report)
     - -101.5 ps, -2,051.3 ps
     - -159.9 ps, -7,797.6 ps
   * - global route hold WNS
     - -7.0 ps
     - -7.9 ps
   * - global route overflow
     - 2,275
     - 2,446
   * - M6 guides at the worst cut of the bank rows
     - 2,954 of 2,624 tracks (113%)
     - 3,021 of 2,624 tracks (115%)
   * - router markers after detailed route
     - 58 (46 shorts), after 8 rounds
     - 0
   * - routed setup WNS, TNS at SS (repair and stage report)
     - not reached
     - -11.3 ps, -296.4 ps
   * - routed hold WNS at FF
     - not reached
     - +8.1 ps
   * - routed cells, cell area
     - not reached
     - 175,295, 27,899.0 um2

T4 repeats T2's routed figures exactly. The load scope left the gate
enables on the ports' nets and gave a better placement and global route,
but it did not reduce the hold cells (10,244 against 9,892), and it did
not change the congestion: both runs overflow at the south ends of the
bank-group channels (x 140 to 220 um, y 0 to 30 um), about 1,550
congested gcell edges each in the final congestion report against 192 in
the base, most of them vertical in bank group 2's channel and horizontal
along the bottom row of gcells. The nets there are the banks' data
registers, their macro pins and their fan-out towards the AXI4 port's R
path. T3's detailed route left 58 markers there, on M6 at the pin sides
of the channels' south macros, where run T1 left its 43; T2's and T4's
routed clean. The repair on T3's routed database then stopped on the
extraction of the shorted wires::

  [WARNING DRT-9910] 58 violations are left after 8 rounds; this call does not close the route.
  [ERROR RCX-0577] 89 faults of the layout; no parasitics are kept.

The revision therefore keeps the whole-net pads (``flow/config_timeout.mk``).

T4's worst path is not a padded one. It runs from ``s_axi_rready``
through the input buffer at the west edge (x 14 um) to a NAND and an AND
in bank group 0's channel (x 105 um), where the revision's R head enable
meets the reassembly state, and back to the R head's clock gate at x 14
um, whose clock arrives 150 ps before the registers' mean::

  Startpoint: s_axi_rready (input port clocked by core_clk)
  Endpoint: u_axi_slave_port.u_r_head_gate.u_cell (rising clock gating-check end-point clocked by core_clk)
      1   24.71   31.07  800.82 ^ remap43807/Y (AND2x6_ASAP7_75t_SL)
                  25.44  826.25 ^ u_axi_slave_port.u_r_head_gate.u_cell/ENA (ICGx1_ASAP7_75t_L)
                         -11.34   slack (VIOLATED)

The next 99 failing endpoints miss by 4.6 ps or less, in the read and
write splitters, the AR entries and the RX parser.

Channel screens (T5, stopped at placement)
------------------------------------------

Run T5 put partial placement blockages of 50% over the bottom 30 um of each
bank channel's south end, to spread its cells up the channel. Placement
moved only about 10% of the cells out of the screened ends (954 against
1,077 in bank group 2's), and the placed setup TNS grew from -4,739 ps
to -18,426 ps. The soft partial blockages also made the placed DEF
unreadable to OpenROAD's reader (a blockage may be soft or partial, not
both), which the picture step and sign-off need. The screens were not
kept.

Closing repair on T4's routed database
--------------------------------------

The repair on the routed database ends its rounds when a round gains less
than its threshold. A closing repair (``tools/hooks/eco_close.tcl``) on a
copy of T4's repaired database, which routes every round that gains
anything, took three minutes on eight threads::

  [INFO RCX-0910] Routed: setup slack -11.314, total -287.101, hold slack 8.126, pins at or over limits 0.
  [INFO RCX-0911] Round 1 kept: setup slack -9.325, total -28.603, hold slack 8.126, pins at or over limits 0.
  [INFO RCX-0911] Round 2 kept: setup slack -9.324, total -22.966, hold slack 8.125, pins at or over limits 0.
  [INFO RCX-0972] New ways for late nets that went round (1): setup slack -9.319, total -18.743, hold slack 8.125, pins at or over limits 0.

Only the R head gate's enable is left missing, by 9.3 ps.

Late clock gate enables on T4's routed database
-----------------------------------------------

The R head gate's enable path turns back from bank group 0's channel to
the gate at the west edge (above): its NAND and AND serve that enable
alone, and were placed before the tree showed the gate's clock 150 ps
early. The stage of ``tools/hooks/eco_enables.tcl`` takes each clock gate
enable that still misses setup, walks back over the gates whose output
drives only the next gate of the path, moves them onto the clock gate,
legalises them with every other cell locked, routes their nets again
incrementally and times the result. It fails if that route leaves a
marker or if the worst setup or hold slack gets worse by more than 0.5
ps. On the copy of T4 after the closing repair it moved the two gates,
routed five nets with no marker and took three minutes on eight
threads, and a second closing repair closed the rest::

  enables: before, setup -9.3 ps, hold 8.1 ps
  enables: u_axi_slave_port.u_r_head_gate.u_cell/ENA misses by 9.3 ps; 2 gates to move: remap43807 remap43806
  enables: 5 nets to route again
  [INFO DRT-0199]   Number of violations = 0.
  enables: after, setup -1.9 ps, hold 8.1 ps
  [INFO RCX-0910] Routed: setup slack -1.915, total -9.614, hold slack 8.126, pins at or over limits 0.
  [INFO RCX-0911] Round 1 kept: setup slack 5.331, total 0.000, hold slack 8.107, pins at or over limits 0.

Since 1c60643 the revision's route target runs the repair, the closing
repair, this stage and the closing repair again, in that order (run T6).

Run T6: the revision from make, with the closing stages
-------------------------------------------------------

Run T6 is ``make timeout-final`` on 1c60643 (whole-net pads, the repair on
the routed database, the closing repair, the stage for late clock gate
enables and the closing repair again), on eight threads, from 17:08 to
17:54 UTC beside a CI rehearsal and the base's whole sign-off. Its base is
run 25's final DEF (SHA-256 071ae12dc591...). Up to the repair on the
routed database it repeats T4 exactly, and its closing stages repeat the
trials above exactly:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS, TNS at SS
     - Hold WNS at FF
   * - global route (stage report)
     - -159.9 ps, -7,797.6 ps
     - -7.9 ps
   * - detailed route, before the repair
     - -53.9 ps, -3,206.8 ps
     - -2.6 ps
   * - repair on the routed database, three rounds
     - -11.4 ps, -286.9 ps
     - +8.1 ps
   * - closing repair
     - -9.3 ps, -18.7 ps
     - +8.1 ps
   * - late clock gate enables: 2 gates moved, 5 nets routed again
     - -1.9 ps, -9.6 ps
     - +8.1 ps
   * - closing repair
     - +5.3 ps, 0
     - +8.1 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Run T6
   * - router markers on the filled routed database
     - 0, and no wiring fault
   * - routed cells, cell area
     - 175,502, 27,914.5 um2 (71.2% of the free area)
   * - utilization of the scan-inserted netlist
     - 63.73% by the outline script, 63.75% by the floorplan check
   * - SLVT share
     - 10.6% of cells
   * - routed stage report (constraints read after the wires)
     - setup +5.1 ps at SS, hold +8.1 ps at FF
   * - repair's record per corner
     - SS setup +5.3 ps, hold +12.0 ps; FF setup +123.2 ps, hold +8.1 ps

Checks on run T6
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make timeout-check-route``
     - Fails on one item: FF hold +5.9 ps in the check's own session on
       OpenRCX parasitics, 0.1 ps short of the top's margin of 6 ps (the
       repair read +8.1 ps). It passes the floorplan comparison (all parts
       equal to the base's), the router markers (none), the SLVT share
       (10.6%), the routing of every signal net, both supply nets, SS setup
       +3.4 ps (the repair read +5.3 ps), SS hold +11.3 ps and FF setup
       +125.3 ps
   * - ``make timeout-equivalence``
     - Passes: the final netlist is proved equal to the patched RTL in 70 s
       on four threads, 1,246 outputs and 2,550 macro pins compared
   * - ``make views-timeout``, ``views-check``
     - Written and read back; the check passes on the abstract, the three
       timing models, the netlist, the constraints and the SPEF files
   * - ``make views-interchange`` against run 25's views
     - Passes: the revision's abstract and models replace the base's with
       nothing else changed; its bad copy still fails with its two faults
   * - ``signoff run signoff/rls_initiator_timeout.toml --only
       frozen,slack,electrical -j 2``, with ``-D`` naming T6's build and
       run 25's, from 17:55 to 18:45 UTC
     - Passes its three checks: ``frozen`` 4 of 4 items (ports, pins, pin
       order and outline equal to run 25's), ``electrical`` 13 of 13,
       ``slack`` 42 of 42, with setup +3.4 ps at SS and hold +5.9 ps at FF
       (below)

Until 36fda42, ``make timeout-equivalence`` passed the patched RTL to the
proof's make call as ``RTL_FILES``, which also names the base's synthesis
inputs, so the call found the base's synthesis stamp changed and began to
synthesize and lay out the base again with the revision's RTL. That was seen
on this run's first try, stopped, and the base's build copied back from its
rebuilt copy; the proof now takes its RTL as ``EQ_RTL_FILES``.

Sign-off's verdict lines on T6::

  PASS  frozen       4 of 4 items passed, 549 s
  PASS  electrical   13 of 13 items passed, 2972 s
  PASS  slack        42 of 42 items passed, 2984 s
  figures: period_ns=0.68 setup_slack_ns=0.003414 hold_slack_ns=0.005933
  SIGNOFF PARTIAL rls_initiator_timeout (not signed off): 3 passed; not run: lock, design, ...

Setup and hold are met at every corner, but FF hold, +5.93 ps, is 0.07 ps
short of the 6 ps that the block keeps for flat timing at the top, as the
route check found.

A last closing repair with a hold aim of its own
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The route check's session, on the OpenRCX extraction that sign-off reads,
found 2.2 ps less hold at FF than the repair's own extraction (+5.9 against
+8.1 ps); on run 25 the two differed by 1.3 ps. On a copy of T6's repaired
database, one more closing repair aiming at 10 ps of hold
(``ECO_HOLD_MARGIN=10`` for that call alone) took one round, then the
flow's fill and routed stages and the route check ran by their own targets
on the copy:

.. list-table::
   :header-rows: 1

   * - Figure
     - T6
     - T6 with the last closing repair (copy)
   * - repair's record, SS setup, FF hold
     - +5.3 ps, +8.1 ps
     - +5.3 ps, +10.0 ps
   * - route check, SS setup, FF hold
     - +3.4 ps, +5.9 ps (fails the 6 ps margin)
     - +3.4 ps, +6.7 ps (passes)
   * - routed cells
     - 175,502
     - 175,571
   * - markers on the filled routed database
     - 0
     - 0

Since 13862a5 the route target ends with that repair
(``do-eco-close-hold``, ``ECO_CLOSE_HOLD_MARGIN = 10``). The copy is not a
layout of record; run T7 below is make's run with it.

Picture of run T6
~~~~~~~~~~~~~~~~~

``runs/layout_timeout_route.png`` draws the cells of T6's routed DEF with
``scripts/placement_picture.py`` (generated, committed with its
generator), coloured as the README's picture of the base. Beside the base's,
it shows cells of the AXI4 port (red) at the south ends of the bank-group
channels, among the banks' own (green), where the global route overflows
(above); in the base those ends hold mostly the banks' cells. The nets of
the congested gcells there are chiefly the banks' data registers, their
macro pins and the AXI4 port's R input and R entry registers.

Run T7: the revision's layout of record
---------------------------------------

Run T7 is ``make timeout-final`` on 1646d0f in the main checkout's build, on
eight threads, from 21:03 to 21:50 UTC, beside the base's whole sign-off
run under the release bars. Its base is run 25's final DEF (SHA-256
071ae12dc591...). The revision's placement was already built from the same
inputs, so the run started at the clock tree. Up to the last closing
repair it repeats T6 exactly (global route: setup -159.9 ps, hold -7.9 ps,
175,203 cells, M6 worst cut 115%; closing repairs: setup -9.3 ps, then +5.3
ps), and the last closing repair repeats the trial on the copy of T6
exactly:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run T7
   * - final DEF
     - SHA-256 b8f6d4abf3c1...
   * - router markers on the filled routed database
     - 0, and no wiring fault
   * - routed cells, cell area
     - 175,571, 27,918.4 um2
   * - utilization of the scan-inserted netlist
     - 63.73% by the outline script (the netlist is T6's)
   * - SLVT share
     - 10.6% of cells
   * - routed stage report (constraints read after the wires)
     - setup +5.1 ps at SS, hold +10.0 ps at FF
   * - repair's record per corner
     - SS setup +5.3 ps, hold +12.0 ps; FF setup +123.2 ps, hold +10.0 ps
   * - ``make timeout-check-route``, from 21:56 UTC beside both whole
       sign-offs
     - Passes every item: the floorplan comparison (outline, rows, tracks,
       22 macros, 10,595 taps, 2,679 pins, 23 blockages and both supply
       nets equal to the base's), no router marker, SLVT 10.6%, every signal
       net routed, both supply nets connected, SS setup +3.4 ps and hold
       +11.3 ps, FF setup +126.1 ps and hold +6.7 ps, which keeps the top's
       margin of 6 ps

Checks on run T7
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make timeout-equivalence``
     - Passes: the final netlist is proved equal to the patched RTL
       (verdict EQUIVALENT) in 73 s on four threads and 4.1 GB, 1,246
       outputs and 2,550 macro pins compared, the 22 SRAMs as boxes
   * - ``make timeout-gatesim`` (941981e), 1 min 50 s
     - Passes: the chain trace finds all 42,407 scan flops on the 32
       chains of the chain file (longest 1,365), and the simulation
       shifts a pattern through every chain with no mismatch and no
       unknown bit (``SCAN PASS``); the four-state run from X finds no
       unknown control output after either reset (``XSIM PASS``). Both
       bad inputs fail as they must: two swapped scan inputs break chain 7
       (600 flops on no chain), and the AXI4 port's reset register tied
       inactive leaves ``s_axi_awready`` unknown
