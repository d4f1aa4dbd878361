Chip integration
================

``rls_initiator`` is hardened flat as one level and placed ten times in the GPU
top, once for each pair of scale-up links. It is delivered in two revisions,
the base (``rls_initiator``) for bring-up silicon and the completion-timeout
revision (``rls_initiator_timeout``). Both have the same outline, the same pin
placement and the same supply pins, so you can plan the top with the base's
abstract and take the revision's views later without moving anything. The
outline size, pin coordinates and every other figure that comes from layout
are given in the README with the run that produced them.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Prefix
     - Interface
     - Clock
   * - west
     - ``s_axi_``
     - AXI4 slave, 512-bit data, from the SM-side crossbar
     - ``core_clk``
   * - east
     - ``tx_``, ``rx_``
     - TX and RX flit links, abutting the link layer
     - ``core_clk``
   * - south
     - ``s_axil_``
     - AXI4-Lite configuration slave
     - ``cfg_clk``
   * - south
     - ``core_clk``, ``cfg_clk``, ``core_rst_n``, ``cfg_rst_n``
     - clocks and resets
     -
   * - south
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 32 scan chains
     - both
   * - north
     - none
     -
     -

The signal pins sit on M4 and M6 at the west and east edges and on M5 at the
south edge. The supply pins are on M9.

Placing the ten copies
----------------------

The block's die is 312.066 by 224.370 um, with its core 2.16 um inside each
edge; both revisions have the same outline, pins and supply pins, so a top
planned with the base's abstract takes the revision's without a move.

- Orientations: ``R0`` (AXI4 port west, flit links east) and ``MY``
  (mirrored about the vertical axis: AXI4 port east, flit links west). Both
  keep the AXI4-Lite, clock, reset and scan pins on the south edge and nothing
  on the north edge. ``MX`` and ``R180`` would put the south pins on the north
  edge, and the rows are horizontal, so no other orientation serves. Place
  mirrored copies on the placement grid with the top's own macro placement
  command, as for any block.
- Halo: keep the top's cells and rows at least 2.16 um from the block's edges,
  the block's own core inset, so that the top's rails and cells stand as far
  from the block's edge pins as the block's own cells do, and leave room on
  the west, east and south sides for the top's wires to reach the pins on M4
  and M6 (west and east) and M5 (south). The block's abstract blocks M1 to M8
  over the whole die, so the top routes no signal across it. This figure is
  the project's reasoning; no top has placed the block yet.
- Supply: the block's ``VDD`` and ``VSS`` pins are 29 vertical M9 straps each,
  1.6 um wide, from y 2.151 to 222.219 um. In an ``R0`` copy the ``VSS``
  straps start at x 3.36 um and the ``VDD`` straps at 6.16 um from the
  block's west edge, every 10.8 um; in an ``MY`` copy the ``VDD`` straps start
  at 1.906 um and the ``VSS`` straps at 4.706 um, every 10.8 um. Inside, M9
  joins the block's M8 straps (1.6 um pairs every 10.8 um) and through M7 and
  M6 the rest of its grid. Land the top's mesh on those M9 straps: the top's
  own M9 straps over each copy at the pins' places, or the layer above joined
  down to them by vias. The block's static drop figure (Power, below)
  was measured with every M9 pin fed.

When the top takes the revision's views in place of the base's, the
floorplan, the placement of the copies, their orientations, halos and the
grid stay as they are. The top runs its own timing again, with the
revision's timing models (its clock tree latencies and input hold differ:
Clock latency, below), and its own IR drop analysis again, with the
revision's power. ``make views-interchange`` checks that the revision's
abstract and models differ from the base's in nothing else that the top
reads.

Clocks
------

``core_clk`` has a period of 680 ps. ``cfg_clk`` (1,360 ps) must be divided
from ``core_clk`` in the top, with every rising edge of ``cfg_clk`` aligned
with a rising edge of ``core_clk`` at the block's pins. The AXI4-Lite master
must run on ``cfg_clk`` from the same divider.

The block times the paths between the two clocks as single-cycle paths with
both clock pins at one instant: ``cfg_req`` and its fields into the
configuration registers, and ``cfg_ack`` and the read-back into the
configuration slave. These paths lie inside the block, and the timing models
have arcs at the ports only, so your timing of the top cannot see them. Keep
``cfg_clk`` less ``core_clk`` at the block's pins within the window below. A
later ``cfg_clk`` takes setup slack from the paths into the core and hold
slack from the paths into the slave, and an earlier one the reverse, so the
window's ends are the worst slacks of those paths (``make clock-report``, on
the routed and extracted layout, with the block's clock uncertainty
included).

.. list-table::
   :header-rows: 1

   * - Corner
     - Base, run 26
     - Revision, run T11
   * - slow
     - -92.6 to +50.5 ps
     - -87.5 to +28.7 ps
   * - fast
     - -19.6 to +43.6 ps
     - -17.4 to +23.5 ps

A top that is to take either revision in the same place keeps within both
windows, -87.5 to +28.7 ps at the slow corner and -17.4 to +23.5 ps at the
fast one.

In shift mode both clock ports run at 100 MHz.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are active low. You can assert them
asynchronously and release them at any time, because each is synchronized
inside the block. Keep both clocks running while a reset is asserted, because
the registers take it synchronously, and hold each reset for at least four
cycles of its clock.

The link layer and the crossbar port must be reset with ``core_rst_n``. The
block returns its RX credits after each core reset and expects the link layer
to return its TX credits, and a link layer that kept its state across the
block's reset would count credits twice. The AXI4-Lite master should be reset
with ``cfg_rst_n``. A configuration reset alone leaves traffic running.

After every core reset, software writes the windows and ``CREDIT_INIT`` and then
sets ``CONTROL.ENABLE``, as the interface specification describes under start
of operation. The block issues nothing for ``DRAIN_CYCLES`` core cycles
(2.04 us) after the release in any case.

Link layer
----------

The link layer's retry sizing may rely on these bounds, which hold without
contention and which the testbench measures:

.. list-table::
   :header-rows: 1

   * - Path
     - Bound
   * - AXI4 request accepted to its first flit at ``tx_``
     - 8 cycles
   * - head-of-stream response beat at ``rx_`` to its AXI4 R beat
     - 10 cycles

The block's RX queue has 8 entries. To keep one flit a cycle, the link layer
must send a flit within four cycles of taking an RX credit. The TX credit
counter covers a link-layer buffer of 1 to 63 flits.

Scan
----

The block has 32 scan chains, ``scan_in[31:0]`` to ``scan_out[31:0]``. Chain 0
holds the AXI4-Lite slave's flops on ``cfg_clk``, and chains 1 to 31 hold the
rest on ``core_clk``. Each of chains 1 to 30 holds a 31st of those, rounded
up, and chain 31 holds what remains. ``scan_en`` selects shift and also
enables every clock gate, so hold it at 0 in functional mode. Shift runs at
100 MHz on both clock ports with both resets inactive, and the scan ports have
3 ns of the 10 ns period outside the block. A pattern takes one 10 ns cycle
for each flop of the longest chain. The layouts have these chains:

.. list-table::
   :header-rows: 1

   * - Chains
     - Base, run 26
     - Revision, run T11
   * - 0 (``cfg_clk``)
     - 113
     - 113
   * - 1 to 30 (``core_clk``)
     - 1,319 each
     - 1,375 each
   * - 31 (``core_clk``)
     - 1,317
     - 1,361
   * - scan flops
     - 41,000
     - 42,724
   * - shift of one pattern
     - 13.19 us
     - 13.75 us

The figures are each layout's chain file, which the scan shift simulation
traces through its final netlist (``make scan-sim``, ``make
timeout-gatesim``).

Hand-off views
--------------

The block's views are written from its final routed database by ``make
views`` into ``build/views/``, and each is read back in OpenROAD before the
target passes. The views are for the functional mode only.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How it is made
   * - LEF abstract
     - ``rls_initiator.lef``
     - outline, every signal pin on its own layer (M4 and M6 at the west and
       east edges, M5 at the south edge), ``VDD`` and ``VSS`` on M9, and
       blockages over the whole die on M1 to M8 and on the threshold-voltage
       layers. M9 holds nothing but the supply pins, which the flow checks, so
       it is left unblocked for the top's straps to land on.
   * - Liberty
     - ``rls_initiator_slow.lib``, ``rls_initiator_fast.lib``,
       ``rls_initiator_typ.lib``
     - one cell, ``rls_initiator``, in a library named after its corner. Each
       model is written in a router session of its own with only that
       corner's libraries loaded, on that session's extracted parasitics,
       with propagated clocks and the functional constraints less their
       ``set_driving_cell`` lines.
   * - netlist
     - ``rls_initiator.v``
     - the routed, scan-stitched netlist without taps, fillers and decaps
   * - SPEF
     - ``rls_initiator_slow.spef``, ``rls_initiator_fast.spef``,
       ``rls_initiator_typ.spef``
     - extracted in each corner's session with the platform's extraction
       rules. The rules hold a single model, so the three files carry the same
       values and differ only in their internal node numbers.
   * - SDC
     - ``rls_initiator_func.sdc``
     - the full functional constraints, driving cells included, written by
       the slow session, with every port budget tied to the reference register
       that the constraints chose on this layout

The corners are those of the cell libraries. The SRAM macros have one
typical view, which every corner uses.

.. list-table::
   :header-rows: 1

   * - Corner
     - Cell libraries
     - Voltage, temperature
     - Use
   * - ``slow``
     - SS
     - 0.63 V, 100 C
     - setup
   * - ``fast``
     - FF
     - 0.77 V, 0 C
     - hold
   * - ``typ``
     - TT
     - 0.70 V, 25 C
     - estimates only

Load each model into a corner of its own at the top (``define_corners`` and
``read_liberty -corner``), and time setup on ``slow`` and hold on ``fast``.

Clock latency
^^^^^^^^^^^^^

Every arc of the models is measured from the block's clock pins, so the arcs
contain the block's own clock tree. The models also give that tree's delay as
``min_clock_tree_path`` and ``max_clock_tree_path`` on ``core_clk`` and
``cfg_clk``. Build the top's tree so that it reaches the block's clock pins
earlier than the top's own registers by about the ``core_clk`` tree's delay,
so that the registers on both sides of the pins are clocked together. Give
``cfg_clk`` the same advance as ``core_clk``, not its own tree's delay: the
block delays its ``cfg_clk`` tree to the mean arrival of its ``core_clk``
tree, so the two clock pins must be reached at one instant, within the
window given under Clocks. A top that reaches
the block's pins together with its own registers misses hold at the block's
inputs by about the tree's delay. The figures below are from the models of
the base's run 26 (final database SHA-256 ``ac88066e1bbe``, ``make views``)
and of the revision's run T11 (SHA-256 ``4b7ae4a6af9b``, ``make
views-timeout``), rising edge, from ``min_clock_tree_path`` at the smallest
clock pin transition of the models' tables to ``max_clock_tree_path`` at the
largest.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk`` tree (ps), base
     - ``core_clk`` tree (ps), revision
     - ``cfg_clk`` tree (ps), base
     - ``cfg_clk`` tree (ps), revision
   * - slow
     - 266 to 382
     - 244 to 354
     - 343 to 401
     - 311 to 373
   * - fast
     - 171 to 261
     - 162 to 234
     - 201 to 239
     - 183 to 219
   * - typ
     - 204 to 303
     - 191 to 274
     - 254 to 299
     - 230 to 275

Balance the top's tree to the views of the revision that you place, and
time the top again when you take them.

On run 23's database, over the models' transitions and loads,
``s_axi_wvalid`` needed 146 to 187 ps of hold after the clock edge at the
block's pin at the fast corner, and 206 to 266 ps at the slow corner.
``tx_valid``, behind a buffer since run 22, changed 376 to 503 ps after that
edge at the fast corner and 586 to 792 ps after it at the slow corner.

In the fast models, the largest hold an input needs after the clock edge at
its pin, over every entry of its hold tables, is 202.5 ps in the base
(``s_axil_wdata[21]``) and 192.6 ps in the revision (``scan_in[0]``). Pin by
pin, the revision needs up to 5.7 ps more than the base (``scan_in[25]``,
170.2 to 175.9 ps) and up to 4.2 ps more at some ``rx_rd_data`` bits, so a
top that met hold at those pins with the base's models has to be timed again
with the revision's.

Hold inside the block
^^^^^^^^^^^^^^^^^^^^^

Flat timing at a top reads a block's own hold paths 4 to 6 ps worse than the
block alone. The block therefore keeps at least 6 ps of hold at the fast
corner on its own: its route check fails below that, and the repair on the
routed database aims at 8 ps (the revision's last repair at 10 ps). Run 26
reads +6.1 ps in sign-off's slack check, and the revision's run T11 reads
+7.7 ps in its route check and in sign-off's slack check, so you need no margin of your own for the
block's inner paths with either revision's views. Paths across the block's pins are timed by your own constraints
against the models.

What the models leave out
^^^^^^^^^^^^^^^^^^^^^^^^^

- The models have no driving cell at any input, so your own drivers set the
  transition at the block's pins.
- The timing model writer drops path exceptions given with ``-to`` or
  ``-through``. ``scan_out`` therefore has clock-to-output arcs in the
  functional models, although the block's constraints cut those paths. Cut
  them again in the top's functional constraints.
- The resets have a setup check and no hold check. ``scan_en`` has no arc,
  because it is held at 0 in the functional mode.
- The inputs that drive nothing in this netlist have no arc: ``s_axi_araddr``
  and ``s_axi_awaddr`` bits 5 to 0, ``s_axil_araddr`` and ``s_axil_awaddr``
  bits 1 and 0, ``rx_ack_tag`` bits 19 to 8 and ``s_axi_wlast``.
- Early times stand in a second group of each arc, marked with
  ``sdf_cond : "1'b1"``. OpenSTA reads both groups. Check that the reader
  of your own timing tool does too.
- There is no model of the shift mode. Time shift at the top flat, with the
  netlist, the SPEF and the shift-mode constraints.

The SRAM macros are the kit's fakeram models, whose timing is typical only.
Every timing figure through a macro in these views, and every figure of the
slow and fast models that rests on one, is therefore an estimate.

Views of the final database
^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make views`` writes the base's views into ``build/views/`` and ``make
views-timeout`` the revision's into ``build/views_timeout/``, each from its
final database, one session a corner for the timing models. The views below
are those of the base's run 26 (final database SHA-256 ``ac88066e1bbe``,
whose views passed ``views-check``) and of the revision's run T11 (SHA-256
``4b7ae4a6af9b``). On T11 and run 26, ``views-interchange`` found that the revision's abstract and timing models
replace the base's with nothing else changed: the same class, size, site and origin, 2,679 pins with the same
directions, uses, layers and shapes, the same 12 blockage shapes, and in each
corner's model the same 40 bus types, 2,677 pins and 5,297 arcs with their
related clocks. The slack in each session is measured against the
constraints without driving cells, so it is not the block's sign-off figure.
No top has read these views yet.

.. list-table::
   :header-rows: 1

   * - File
     - Base, run 26
     - Revision, run T11
   * - ``rls_initiator.lef``
     - 0.4 MB
     - 0.43 MB
   * - ``rls_initiator_slow.lib``, ``_fast.lib``, ``_typ.lib``
     - 7.2, 7.0 and 7.1 MB
     - 6.8, 6.7 and 6.7 MB
   * - ``rls_initiator.v``
     - 22.6 MB
     - 24.3 MB
   * - ``rls_initiator_CORNER.spef``
     - 299 MB each
     - 399 MB each
   * - ``rls_initiator_func.sdc``
     - 1.2 MB
     - 1.2 MB

.. list-table::
   :header-rows: 1

   * - Corner
     - Base setup, hold WNS (ps)
     - Revision setup, hold WNS (ps)
   * - slow
     - +5.6, +15.7
     - +6.1, +4.9
   * - fast
     - +138.1, +7.8
     - +26.6, +4.7
   * - typ
     - +98.9, +11.3
     - +20.3, +9.2

Without driving cells the inputs switch in no time, so the hold figures
above are lower than the block's own. With the constraints' driving cells
the worst hold of the revision at the fast corner is +7.7 ps (route check).
Paths across the block's pins are decided by your own drivers, against the
hold that the models give (above).

Checking the views
^^^^^^^^^^^^^^^^^^

The check links the netlist, whose ports every other view must have. It
fails if the abstract lacks a pin, has a pin off M4 to M6, has its supply
pins off M9 or a blockage on M9, or lacks the blockages on M4 to M6. It fails
if a timing model does not parse, lacks a pin in its file, lacks a clock tree
path on either clock, or lacks a setup or hold check at a loaded input or a
clock-to-output arc at an output against the clock of that pin's interface.
It fails if a SPEF file does not parse or leaves a driver with loads
unannotated, and if the constraints do not read, lack a clock or lack their
driving cells. ``make views-bad`` runs the check on four bad copies (a model
with one pin dropped, a model without the hold checks of ``cfg_clk``, a
truncated model and an abstract with one pin dropped) and passes only where
the check fails with each copy's own fault.

Power
-----

Static IR drop is limited to 3% per rail from the top's supply to every cell,
and the block's own drop adds to the top's. The block's share is 1.5% per
rail, measured from its M9 supply pins with every pin fed, which leaves the
top 1.5% at the block's supply pins. The delivered grid does not meet that
share: sign-off reads 2.22% on VDD and 2.53% on VSS on the base's run 26,
and 2.20% and 1.97% on the revision's run T11, on the same grid. Hold the
top's drop at the block's supply pins to 3% less the block's figure: 0.78%
on VDD and 0.47% on VSS with run 26, 0.80% and 1.03% with run T11, and so
0.78% and 0.47% for a top that may take either revision. The README gives the current figure of each
revision with its run. The block's analysis uses
these macro powers:

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Power
   * - ``fakeram_256x128``
     - 16
     - 2.0 mW each
   * - ``fakeram_256x64``
     - 2
     - 1.2 mW each
   * - ``fakeram7_256x34``
     - 2
     - 0.8 mW each
   * - ``fakeram7_256x32``
     - 2
     - 0.8 mW each

That is 37.6 mW of macro power in each block, 376 mW for ten.

Signals inside the block use M2 to M7. M8 and M9 carry only supply, with the
block's supply pins on M9, so the top routes no signal across the block and
joins its supply to those pins.
