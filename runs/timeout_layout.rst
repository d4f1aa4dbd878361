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
