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

Clocks
------

``core_clk`` has a period of 680 ps. ``cfg_clk`` (1,360 ps) must be divided
from ``core_clk`` in the top, with every rising edge of ``cfg_clk`` aligned
with a rising edge of ``core_clk`` at the block's pins. The block times the
crossings between the two clocks as synchronous single-cycle paths, so deliver
both clocks balanced to the pins, and count any skew between them against the
block's timing views. The AXI4-Lite master must run on ``cfg_clk`` from the
same divider.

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
counter covers a link-layer buffer of up to 63 flits.

Scan
----

The block has 32 scan chains, ``scan_in[31:0]`` to ``scan_out[31:0]``, with one
chain on ``cfg_clk`` and 31 on ``core_clk``. ``scan_en`` selects shift and also
enables every clock gate, so hold it at 0 in functional mode. Shift runs at
100 MHz on both clock ports with both resets inactive, and the scan ports have
3 ns of the 10 ns period outside the block. The chain lengths are given in the
README.

Hand-off views
--------------

The Makefile builds each view for each revision.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the layout with the kit's cells and the SRAM macros
   * - LEF abstract
     - outline, pins and routing blockages, the same for both revisions
   * - Liberty
     - one timing model per corner (SS for setup, FF for hold), each written
       in a session of its own from an SDC without ``set_driving_cell``, so
       that the top's own drivers apply
   * - netlist
     - the routed, scan-stitched Verilog netlist
   * - SPEF
     - the routed block's parasitics
   * - SDC
     - the block's constraints for the functional and shift modes

The SRAM macros are the kit's fakeram models, which are abstract views with
typical-only timing. Every timing figure through a macro in these views is
therefore an estimate.

Power
-----

Static IR drop is limited to 3% per rail from the top's supply to every cell,
and the block's own drop adds to the top's. The block's drop is measured from
its M9 supply pins, and the block's grid aims at about half of the limit. The
top must hold its drop at the block's supply pins to 3% less the block's
measured figure, which the README gives with its run. The block's analysis uses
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
