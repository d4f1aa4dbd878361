Block plan
==========

``rls_initiator`` is the remote load/store initiator of the GPU's scale-up
fabric endpoint. It takes AXI4 loads and stores from the SM-side crossbar, maps
each global address to a fabric node through a window table, splits every burst
into 256-byte packets and sends them as flits to the link layer. Each packet
holds a read or write tag until the fabric answers. Read responses are
reassembled in SRAM by tag and beat and returned to each AXI ID in its own
order. Writes retire when the fabric acknowledges them, and a fence holds an
ID's later requests until its earlier writes are acknowledged.

The block is hardened flat and placed ten times by the GPU top. It comes in two
revisions with one outline and one pin placement: the base (``rls_initiator``)
and the completion-timeout revision (``rls_initiator_timeout``), which is
specified in the chapter on that revision. The ports and registers are in the
interface specification, and the units and the signals between them in the
microarchitecture chapter.

Data flow
---------

A request enters at the west edge. The stream table maps its AXI ID to a stream
slot, the window table maps its address to a destination node and fabric port,
and a splitter cuts the burst at every 256-byte boundary. The issue stage takes
one packet a cycle, charges its destination's credit pool, gives it a tag and
writes the tag's context into SRAM. The TX framer sends it at the east edge,
with a write packet's beats in consecutive flits.

Responses enter at the east edge. A read beat carries its transaction tag, which
names the tag, the stream and the packet's slot in the stream's arrival window,
so the beat is written into the reassembly buffer and its arrival bit is set
without a context lookup. The releaser picks a stream whose next beat has
arrived, reads it out and returns it on the AXI R channel at the west edge. A
write acknowledge marks its tag, and the write retire unit walks each stream's
writes in order and returns one B per burst.

Sizes and margins
-----------------

The figures below are derived from the requirements. Figures that rest on the
fakeram models, which are abstract views with typical-only timing, are marked
as estimates.

Rate and packets
~~~~~~~~~~~~~~~~

A beat is 512 bits (64 bytes). At one beat per 680 ps cycle in each direction
the rate is 64 B / 0.68 ns = 94.1 GB/s. A packet is at most four beats (256
bytes), and a 4 KB burst is 64 beats in 16 packets. The design round trip of
0.7 us is 0.7 / 0.00068 = 1,029 cycles.

Reassembly buffer and tags
~~~~~~~~~~~~~~~~~~~~~~~~~~

To keep the full rate over one round trip, 94.1 GB/s x 0.7 us = 65.9 KB must be
in flight. The reassembly buffer holds one four-beat entry for each of the 256
read tags: 256 x 256 B = 64 KB, in 16 macros of 256 words of 128 bits. That
covers 1,024 cycles, 0.696 us. A longer round trip lowers the read rate to
64 KB divided by the round trip (65.5 GB/s at 1 us).

The 256 write tags are sized the same way, because a write tag is held from
issue until its acknowledge, one round trip. A tag holds one packet whatever
its length. With single-beat packets, 256 tags carry 256 x 64 B / 0.7 us =
23 GB/s, so the full rate needs full packets.

Stream arrival windows
~~~~~~~~~~~~~~~~~~~~~~

Each stream's read packets take consecutive slots of a 32-packet arrival window
(32 slots x 4 beats = 128 arrival bits). A stream therefore keeps 32 x 256 B =
8 KB in flight, two largest bursts. At the design round trip that is
8 KB / 0.7 us = 11.7 GB/s, 12.4% of the full rate, so about 94.1 / 11.7 = 8
busy streams reach the full rate. The same figure follows from 256 tags /
32 slots. At 64 streams the arrival bits take 64 x 128 = 8,192 flops, and the
per-beat error bits 256 tags x 4 = 1,024 flops.

Queues
~~~~~~

.. list-table::
   :header-rows: 1

   * - Queue
     - Depth
     - Reason
   * - AR queue
     - 8 bursts
     - one waiting burst for each of the eight streams that the full rate
       needs, so that a stream held by a full window or a fence leaves the
       other streams' bursts within reach of the read splitter
   * - W buffer
     - 8 beats
     - two four-beat packets, one leaving while the next fills, because a
       write packet is issued only when all of its beats are buffered
   * - R queue
     - 7 beats
     - ``s_axi_rready`` arrives 340 ps into the cycle, too late to stall the
       release pipeline, so the releaser runs on credits from this queue. Six
       beats are in flight from grant to queue (grant, SRAM read, data
       register, read chain, input register at the west edge, credit return),
       so six credits hold the full rate and the seventh is margin
   * - RX queue
     - 8 flits
     - the block's part of the RX credit loop is about three cycles (input
       register, parse, credit register), so eight entries hold one flit a
       cycle while the link layer takes up to four cycles from a credit to a
       flit, with one entry to spare. No depth covers a wait at the head,
       because a busy link loses a flit for every cycle in which the head
       waits. The head waits only while its bank group's write queue is full
       and may be read in that cycle (microarchitecture chapter, Pipelines)
   * - B queue
     - 2 responses
     - one B a burst at most, returned on credits from this queue

Credits
~~~~~~~

A packet takes one credit of its destination's pool, whatever its length. Each
of the 64 pools is a 6-bit counter loaded with ``CREDIT_INIT`` when the block
starts running. With c credits one destination carries at most c x 256 B per
round trip. The reset value 16 gives 16 x 256 B / 0.7 us = 5.9 GB/s per
destination, so the full rate needs traffic spread over 16 or more
destinations, which a window with 16 or more interleaved nodes gives. The
largest value, 63, gives 23 GB/s per destination. The 64 pools together hold
1,024 credits at the reset value, more than the 512 tags, so tags and not
credits bound the total in flight.

The pool's counter is read, tested, decremented and given any credit returned in
the same cycle within one cycle, so that back-to-back packets to one destination
see the updated count.

TX link credits are counted in a 6-bit counter, which covers a link-layer buffer
of up to 63 flits.

Transaction tag
~~~~~~~~~~~~~~~

The transaction tag is 8 + 7 + 5 + 4 = 24 bits, echoed unchanged by the fabric.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Sized by
   * - tag
     - 8
     - 256 read or 256 write tags
   * - stream
     - 7
     - up to 128 stream slots, which covers the largest ``STREAMS`` of 80
   * - slot
     - 5
     - the 32-packet arrival window
   * - generation
     - 4
     - see below

A response whose generation differs from its tag's current one is dropped. In
the base a tag is freed only after its response is in, and the drain after a
core reset removes every earlier packet, so a stale response can only be a
duplicate from a faulty fabric. With four bits it is accepted only if its tag
has been allocated a multiple of 16 times since, where one bit would accept
every second reuse. The field has four bits from the base on because the
completion-timeout revision needs it and may add no pin. In that revision a tag
can expire while its response is still on its way, and error bursts can take
one tag 16 times in about 0.1 us (about ten cycles a use). The generation alone
then cannot cover the fabric's 2 us packet lifetime, and the revision keeps an
expired tag out of the free list for that time.

Drain after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~

After a core reset the block issues nothing for ``DRAIN_CYCLES`` core cycles and
drops every response in that time. The reset value 3,000 gives
3,000 x 680 ps = 2.04 us against the fabric's longest packet lifetime of 2 us,
a margin of 40 ns (59 cycles). The drain counts from the synchronizer's release,
which adds two cycles, and the time that the reset itself was asserted adds to
the margin. The 2 us figure is taken as the longest time from a request leaving
the block to the last response, acknowledge or credit return that it causes.
The 16-bit register reaches 65,535 cycles (44.6 us).

Stream count
~~~~~~~~~~~~

``STREAMS`` sets the number of stream slots, 64 as planned and 16 to 80
accepted. It scales the stream table, the arrival windows, the head pointers
and the fence counters. The plan took these as about half of the logic, so
that sixteen streams would take about 1/2 x 3/4 = 37% off the cells. The rate
does not change, because about eight busy streams reach it.

The first synthesis of the RTL found otherwise: each stream slot costs about
1,450 cells, and the logic that all streams share is about 95,000 cells
(188,586 cells at 64 streams, 118,830 at 16). ``STREAMS`` is therefore set to
16, the value nearest the planned 83,000 cells, and the outline is derived for
16 streams. A larger ``STREAMS`` needs its own outline, since the final drop
must still fit at 66%.

Clocks
------

``core_clk`` (680 ps at SS, 0.63 V, 100 C) clocks every unit but the AXI4-Lite
slave. ``cfg_clk`` (1,360 ps) is divided from ``core_clk`` outside the block,
and every one of its rising edges is aligned with a rising edge of
``core_clk`` at the pins. The configuration registers sit in the core domain
and are written through a strobe from the ``cfg_clk`` domain that the core side
takes once. Both crossings are synchronous and timed by the static timer as
single-cycle paths of 680 ps, because the two clocks are related. The clock
tree balances ``cfg_clk`` with ``core_clk``, and the skew between the two trees
counts against these paths.

The SRAM clock pins arrive about 50 ps ahead of the registers around them,
which meets the macros' 50 ps input hold with few buffers and gives the read
path 50 ps more. The tree builder takes this lead as a latency of -50 ps on
each SRAM clock pin, builds it as skew and removes it from the constraints
(``flow/pre_cts.tcl``). Timing uses the propagated clock, so the offset is
checked, not assumed.

Clock tree
~~~~~~~~~~

The tree is built of SLVT buffers with its skew bounded to 20 ps
(``flow/config.mk``). After the tree, each scan chain keeps its flops but is
strung again so that flops under one clock leaf follow each other
(``flow/scan_reorder.tcl``), because each SI is fed straight from its
neighbour's QN and the 5% derates on the parts of the tree that two flops do
not share would otherwise need a hold buffer on most of these paths. The small
``cfg_clk`` tree is then delayed by buffers at its port to the mean arrival of
``core_clk`` (``flow/post_cts.tcl``). Every stage's wire estimates are made
from the extraction rules that sign-off extracts with (the tool's settings
in ``tools/``), so that the balance struck after the tree holds on the routed
wires.
``make clock-report`` gives the insertion and skew of each clock, the port
registers and the SRAMs, after the tree and on the routed wires.

.. list-table::
   :header-rows: 1

   * - Run 17, slow corner
     - After the tree, placed wires
     - Routed and extracted
   * - ``core_clk`` insertion, registers and SRAMs
     - 280 to 351 ps
     - 285 to 371 ps
   * - ``cfg_clk`` insertion
     - 337 to 340 ps
     - 339 to 342 ps
   * - ``cfg_clk`` mean less ``core_clk`` mean
     - -2 ps
     - -2 ps
   * - port registers from their clock's mean
     - -6 to +10 ps
     - -8 to +13 ps
   * - SRAM clock pins from the ``core_clk`` mean
     - -60 to -42 ps
     - -58 to -41 ps

Up to run 16 the routed figures of this report, and of the routed stage
report, were read with no wires, because the place-and-route tool's
extraction does not reach its timer unless written to a SPEF file and read
back, as these reports now do. They showed ``cfg_clk``
73 ps after ``core_clk`` and over 100 ps of hold misses on ``cfg_clk`` paths
that sign-off, which reads the extracted parasitics, did not see. The figures
above are read with the wires.

Reset
-----

``core_rst_n`` and ``cfg_rst_n`` are active low, asserted asynchronously and
released through a two-stage synchronizer in their domain. Each unit registers
its domain's reset once more and uses it synchronously, so that the reset's
fan-out meets the period. Ready and credit outputs are gated with the
synchronizers' outputs, so they are low from the first edge of reset. The
AXI4-Lite slave takes ``core_rst_n`` through a synchronizer of its own on
``cfg_clk`` for that.

Either reset can be asserted alone. A core reset clears every tag, stream,
credit, queue and configuration register, and abandons the transactions in
flight. The link layer and the crossbar port are reset with it. After the
release the block accepts requests at once but issues nothing until
``CONTROL.ENABLE`` is set and the drain has ended, and only then loads the
destination pools. You therefore write ``CREDIT_INIT`` and the windows before
you set ``ENABLE``. A configuration reset clears only the AXI4-Lite slave, and
traffic and configuration carry on. The interface specification gives what the
ports do in each case.

Test
----

The design is full scan with the kit's scan flip-flop. The five reset
synchronizers (two on ``cfg_clk``, three on ``core_clk``) are not scanned,
because their flops have an asynchronous reset and no scan twin. Of the other
flops, about 41,000 in the base, the AXI4-Lite slave's (about 110) form one
chain on ``cfg_clk`` and the rest form 31 chains of equal length on
``core_clk``, the last one shorter, 32 chains in all. No chain mixes clocks.
The chains are stitched by location after the first global placement. Every
clock gate takes ``scan_en`` on its test enable, so that all clocks run while
the chains shift.

In shift mode both clock ports run at 100 MHz with ``scan_en`` at 1 and both
resets held inactive. A ``core_clk`` chain holds about 41,000 / 31 = 1,320
flops, so a pattern takes about 13.2 us to shift. The integration notes give
the chains of each revision's layout (section "Scan"). The macros are not
scanned.

Gate-level checks
~~~~~~~~~~~~~~~~~

Two simulations run on the stitched netlist. ``make gatesim-netlist`` writes
the Verilog netlist from the placed DEF. To check a later stage, you set
``GATESIM_DEF`` to its DEF, or ``GATESIM_NETLIST`` to a netlist, and
``GATESIM_CHAINS`` to its chain file. Both runs use the kit's cell models with
their timing turned off and the behavioural SRAM views of the testbench, so
every cell is a zero-delay model and neither run says anything about timing.
The flops start at X, with no initial or random values.

``make scan-sim`` first traces each chain in the netlist from ``scan_in`` to
``scan_out`` through buffers and inverters, and compares its flops, in order,
with the chain file written by the stitching. It also checks that every scan
flop and clock gate takes ``scan_en`` on its test enable. The testbench then
holds ``scan_en`` at 1 and both resets inactive, runs both clocks at 100 MHz
and shifts a pseudo-random pattern into all 32 chains for the longest chain's
length plus 1,300 clocks. A chain of L flops must show X at its ``scan_out``
for L - 1 clocks and then its input delayed by L clocks, inverted when L is
odd, because every scan flop has only QN. A chain fails when its first known
bit does not come after exactly as many clocks as the chain file gives, when a
bit is wrong, and when an X follows that point. A chain missing from the chain
file fails too. ``make scan-sim-bad`` swaps the scan inputs of flops 300 and 900 of
chain 7, which cuts 600 flops out of the chain, and passes only when the
simulation fails.

``make xsim`` holds both resets for 16 ``core_clk`` cycles with ``core_clk``
at 680 ps, ``cfg_clk`` at 1,360 ps, ``scan_en`` at 0 and every functional
input at 0. It then applies the configuration reset alone and the core reset
alone, each for 16 cycles, and samples the outputs at every falling edge of
``core_clk`` for 400 cycles after each release and through the later resets.

.. list-table::
   :header-rows: 1

   * - Outputs
     - Must be known (neither X nor Z)
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
       ``s_axi_bvalid``, ``s_axi_rvalid``, ``tx_valid``, ``tx_hdr_valid``,
       ``tx_data_valid``, ``rx_credit``, ``s_axil_awready``,
       ``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid``,
       ``s_axil_rvalid``
     - at every sample after the first release
   * - ``s_axi_bresp``, ``s_axi_rresp``, ``s_axi_rlast``, ``tx_data_last``,
       ``s_axil_bresp``, ``s_axil_rresp``
     - while their valid is high, or at every sample with ``XSIM_ARGS=+strict``
   * - ``s_axi_bid``, ``s_axi_rid``, ``s_axi_rdata``, every ``tx_hdr_`` field,
       ``tx_data``, ``tx_strb``, ``s_axil_rdata``
     - while their valid is high

The run also requires 8 RX credits after each core reset, so that a block
that never leaves reset cannot pass with its outputs held low. The response
and last outputs come from registers without a reset and stay X while their
valid is low, which AXI allows, so the strict run fails on the present netlist.
``make xsim-bad`` ties the D input of the AXI4 port's local reset register to
its inactive level and passes only when ``s_axi_awready`` is found unknown.
Tying the reset term of the ready register alone would not do, because that
register is recomputed each cycle from state that the local reset clears.

These runs do not check capture with ``scan_en`` at 0 between shifts, any
timing, the SRAM macros' own views, ``scan_out`` in functional mode, or any
traffic. With idle inputs no valid output rises, so the checks made while a
valid is high are not exercised.

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle about 1.4:1, wider than tall. Its area is set at RTL
freeze so that the scan-inserted netlist's cell area is 61% of the free area,
where the free area is the core area less the macros and the keep-outs around
them. The revision must then fit at 66% or less, so its cells may grow by at
most 66 / 61 - 1 = 8.1% over the base's measured figure.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
     - Note
   * - 16 x ``fakeram_256x128``, 16.72 x 84 um
     - 22,472
     - abstract view
   * - 2 x ``fakeram_256x64``, 16.72 x 42 um
     - 1,404
     - abstract view
   * - 2 x ``fakeram7_256x34``, 8.93 x 42 um
     - 750
     - abstract view
   * - 2 x ``fakeram7_256x32``, 8.36 x 42 um
     - 702
     - abstract view
   * - keep-outs, 2 um on the pin side of each macro
     - 3,192
     - 16 x 2 x 84 + 6 x 2 x 42
   * - cells, scan-inserted
     - 12,000 to 15,000
     - estimate from about 83,000 cells, set at RTL freeze
   * - free area at 61%
     - 19,700 to 24,600
     - cells / 0.61
   * - core
     - 48,200 to 53,100
     - set at RTL freeze

At 1.4:1 that core is 186 by 260 um to 195 by 273 um. The macro rows need at
least 2 x 84 um plus a corridor of 12 to 20 um, about 185 um. If the outline at
1.4:1 comes out shorter, the aspect moves toward 1.3:1 and the macros stay
upright.

The RTL was frozen at commit 2b90c05, with ``STREAMS`` = 16. Its
scan-inserted netlist has 23,857 um2 of cells, and the outline derived from
it is fixed from then on:

.. list-table::
   :header-rows: 1

   * - Item
     - Frozen value
   * - core
     - 307.746 x 220.050 um (aspect 1.40), 67,720 um2
   * - die
     - 312.066 x 224.370 um, 70,018 um2
   * - corridor between the macro rows
     - 52.05 um
   * - free area
     - 39,199 um2
   * - scan-inserted netlist of the base
     - 60.86% of the free area
   * - limit for the completion-timeout revision
     - 66% of the free area, 25,871 um2 of cells

The cell area is 60 to 100% above the plan's estimate of 12,000 to 15,000
um2, so the corridor comes out at 52 um rather than 12 to 20 um, and it holds
logic of the west band.
From the freeze on, an RTL change needs a reason from a report, a review or a
failing test.

Placement
~~~~~~~~~

::

                               north edge: no pins
       +--------------+------------------------------------+----------+
       | context      |  G0       G1       G2       G3     |          |
       | SRAMs (6)    | M c M    M c M    M c M    M c M   |          |
       |              | M c M    M c M    M c M    M c M   |  TX      |
   W   | AXI4 queues  |------------------------------------|  framer  |   E
  AXI4 | splitters    |  corridor: W data, TX headers -->  |          | flits
       | issue        |------------------------------------|  RX      |
       | stream table | M c M    M c M    M c M    M c M   |  parser  |
       | releaser     | M c M    M c M    M c M    M c M   |          |
       | write retire |  G0       G1       G2       G3     |          |
       +--------------+------------------------------------+----------+
                 south edge: AXI4-Lite, clocks, resets, scan

       M   reassembly macro column, upright, pin side toward its channel
       c   bank-group channel: address, write-data and read-data registers
           (groups are drawn apart but abut in the layout)

The 16 reassembly macros stand upright in eight columns, one row against the
north edge and one against the south edge. Each bank group (beat offset 0 to
3) takes two adjacent columns, four macros, whose pin sides face a channel
between them. The channel holds that group's address, write-data and read-data
registers. Columns of neighbouring groups abut on their pinless sides, and
keep-outs stand on pin sides. A channel is 13.5 um wide with its keep-outs:
at 10.8 um the router could not finish the north end of one channel (run
records, "Routing the full design"). The rows stop 0.216 um short of the
pinless sides too, so that the M1 and M2 rails keep the end-of-line spacing to
the macros' obstructions.

The corridor between the two macro rows carries the W data and TX headers from
west to east with their pipeline registers. The west band holds the AXI4
queues, splitters, issue stage, stream table, releaser, write retire and
configuration registers, with the six context macros against the north edge.
The east band holds the TX framer and RX parser with its queue. Band widths are
set at RTL freeze from the synthesized area of each unit. Because the channels
and corridor fill to only about half, the west band runs somewhat above 61%,
and the run record gives each band's density.

Routing and pins
~~~~~~~~~~~~~~~~

Signals use M2 to M7, and M8 and M9 carry only supply. The macros block M1 to
M4, and M5 and M7 run north and south, so only M6 crosses the macro rows from
east to west. The RX beat runs on one 512-bit bus past all four channels, and
read data returns on one 512-bit bus that each channel joins in turn through an
AND-OR chain (zero from a group that is not read). A cut across the columns
was planned to carry about 1,100 signal wires on the 2,625 M6 tracks of the
two macro rows (168 um at 64 nm), less about 7% for supply straps, with the
rest of the W data in the corridor. The integrated RTL puts about 1,800 wires
across each cut. Global route therefore keeps 90% of the M6 tracks, against
75% on the other layers, because M6 carries only long straight runs over the
macros (``flow/fastroute.tcl``). The widest cut then holds 2,641 guides on
2,624 tracks in run 12, and detailed routing finishes.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Interface
   * - west
     - about 1,260
     - AXI4 slave (``s_axi_``)
   * - east
     - about 1,240
     - TX and RX flit links (``tx_``, ``rx_``)
   * - south
     - about 180
     - AXI4-Lite (``s_axil_``), clocks, resets, ``scan_en``, ``scan_in``,
       ``scan_out``
   * - north
     - none
     -

West and east pins sit on the horizontal layers M4 and M6. At about 1,260 pins
in about 185 um they are 0.15 um apart, three M4 tracks, so each interface is
spread over both layers and grouped beside the unit it feeds. South pins sit on
M5.

Power grid
~~~~~~~~~~

The grid has rails on M1 and M2, straps on M5 and M6 over the logic, M5 straps
over the macros to reach their M4 supply pins, and M6 straps across the macro
rows (about 7% of their tracks) that join M5 to M7. A mesh on M7, M8 and M9
carries the supply to the block's supply pins on M9; M7 strap pairs stand
every 10.8 um, and M8 and M9 pairs, 1.6 um wide, also every 10.8 um, since
those two layers carry no signals. The M8 pattern's last pair leaves only its
VSS strap above its VDD strap near the north edge, so one more VDD strap on M8
stands 5.25 um below that edge (run 23). Static IR drop is limited
to 3% per rail, split with the top as the integration notes describe. The
analysis uses 2.0 mW for each 256x128 macro, 1.2 mW for each 256x64 and 0.8 mW
for each 256x34 or 256x32, 37.6 mW in all. At 0.7 V one reassembly macro draws
2.86 mA.

Timing budgets
--------------

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV, 20 ps
setup and 8 ps hold uncertainty. Placed timing at SS must come within about 5%
of the period (34 ps) before routing starts.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Note
   * - AXI4 ports
     - 340 ps outside, 680 - 340 - 20 = 320 ps inside
     - registers at the west edge, every ready output from a register
   * - TX and RX inputs
     - 250 ps outside, 410 ps inside
     - registers at the east edge
   * - TX and RX outputs
     - 260 ps outside, 400 ps inside
     - registers at the east edge
   * - AXI4-Lite
     - 600 ps outside, 1,360 - 600 - 20 = 740 ps inside
     - on ``cfg_clk``
   * - SRAM read to register
     - 218 ps clock to output plus 10% = 240 ps, leaving
       680 - 240 - 20 - about 50 (OCV and register setup) = 370 ps, 420 ps with
       the early SRAM clock
     - estimate: the fakeram view is typical only
   * - register to SRAM
     - 50 ps setup and 50 ps hold at every corner
     - estimate, the early SRAM clock covers the hold and costs 50 ps of
       setup
   * - scan flop
     - about 18 ps on each register path
     - kit figures at SS: setup 12 to 17 ps more, clock to output 2 ps more

Verification
------------

.. list-table::
   :header-rows: 1

   * - Item
     - What it checks
   * - reference model
     - a transaction-level model written from the interface specification
       before the RTL, against which the testbench compares every R and B
       response, every TX flit and every register read
   * - message model (Murphi)
     - streams, tags, fences, credits and the drain as messages at the
       smallest size at which requests collide, in which an unexpected
       message is an error. It checks order, data ownership and deadlock
   * - release pipeline model (Murphi)
     - the release pipeline cycle by cycle with its tables and only the stalls
       and bypasses that the microarchitecture states
   * - testbench runs
     - ``workload``, ``core_reset``, ``cfg_reset``, ``lite_reset``,
       ``stale``, ``streams_full``, ``errors``, ``quick_error``, ``same_id``,
       ``write_gaps``, ``rready``, ``read_rate``, ``read_rate_ordered``,
       ``exhaustion``, ``latency``, ``fence`` and ``fence_order``
       (``+test=NAME``). A
       ``+test`` value may name several tests, separated by commas, which run
       one after the other, each from its own reset, so that the sign-off
       command's twelve runs hold them all (the design description groups
       them). The fabric model returns responses out of
       order with bounded random latency and holds remote memory. ``workload``
       prints ``FIGURE read_gbps`` and ``FIGURE write_gbps`` over a
       steady-state window. ``read_rate`` (16 IDs, responses 50 cycles after
       the header, one flit in five carrying a beat other than the oldest)
       and ``read_rate_ordered`` (8 IDs, responses in order 200 cycles after
       the header) check the R rate against 94.0 GB/s over 20,000 cycles.
       ``quick_error`` checks the error log of reads whose error beat returns
       while their context still waits to be written
   * - coverage and mutants
     - sign-off runs both, and a surviving mutant gets a better test
   * - scan shift simulation
     - a pattern shifted through every chain of the netlist arrives intact
   * - four-state simulation
     - a short netlist run from unknown state in which no control output is
       unknown after reset

The placed netlist, and each later one, is also proved equal to the RTL by a
sequential equivalence check (``make equivalence``, or
``make equivalence NETLIST=path``) with ``scan_en`` held at 0 and ``scan_out``
left out of both designs. The SRAM macros are compared at their pins. Because
the block has two clocks, the check does not look for glitches on clocks and
resets or at the crossings between them, and the RTL's unknown values from
reads past an array's end may take any value in the netlist. Only a proof
passes, and a check that ends without an answer fails.
``make equivalence-bad`` makes one gate of a copy of the netlist wrong and
passes only when the check finds a counterexample.

Each finding of the design review names its run in the design review table.
The model-checking results and what the models leave out are in the chapter
on the ordering models.
