Interface specification
=======================

``rls_initiator`` takes AXI4 loads and stores, sends them as packets on the TX
flit link, and returns read data and write responses from the RX flit link.
This chapter gives everything that can be seen at its ports and registers.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - 680 ps; clocks every port but ``s_axil_*``
   * - ``cfg_clk``
     - in
     - 1,360 ps, divided from ``core_clk`` outside the block; every rising
       edge is aligned with a rising edge of ``core_clk``
   * - ``core_rst_n``
     - in
     - active low, asynchronous assertion; resets the core domain
   * - ``cfg_rst_n``
     - in
     - active low, asynchronous assertion; resets the AXI4-Lite slave only

Both resets are released inside the block through a two-stage synchronizer,
and each unit registers its reset once more. The ready outputs and
``rx_credit`` are low while the reset is asserted. The first edge at which a
port can accept a transfer is the fourth rising edge of its clock after the
reset input rises, and a transfer presented from the first cycle after the
release is accepted at that edge if the port has room.

AXI4 slave (``s_axi_``)
-----------------------

The port is an AXI4 slave with 512-bit data, a 48-bit address and an 8-bit ID.
Only the signals below exist. AxLOCK, AxCACHE, AxPROT and AxQOS are not
ports and are taken as normal, non-exclusive accesses.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Notes
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - 1, 1
     - in, out
     -
   * - ``s_axi_awid``
     - 8
     - in
     - the stream is selected by ID
   * - ``s_axi_awaddr``
     - 48
     - in
     - byte address
   * - ``s_axi_awlen``
     - 8
     - in
     - beats minus one
   * - ``s_axi_awsize``
     - 3
     - in
     - only 6 (64-byte beats) is served
   * - ``s_axi_awburst``
     - 2
     - in
     - only INCR (1) is served
   * - ``s_axi_awuser``
     - 1
     - in
     - fence bit
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - 1, 1
     - in, out
     -
   * - ``s_axi_wdata``, ``s_axi_wstrb``, ``s_axi_wlast``
     - 512, 64, 1
     - in
     -
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - 1, 1
     - out, in
     -
   * - ``s_axi_bid``, ``s_axi_bresp``
     - 8, 2
     - out
     -
   * - ``s_axi_ar*``
     - as AW
     - in, out
     - ``s_axi_aruser`` is the fence bit
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - 1, 1
     - out, in
     -
   * - ``s_axi_rid``, ``s_axi_rdata``, ``s_axi_rresp``, ``s_axi_rlast``
     - 8, 512, 2, 1
     - out
     -

Every ready output comes from a register. It is low while ``core_rst_n`` is
asserted and rises no earlier than the fourth rising edge after the release.

TX flit link (``tx_``)
----------------------

One flit leaves in each cycle with ``tx_valid`` high. A flit may leave only
when the block holds a TX credit. The credit counter is zero after a core reset
and counts one for each cycle with ``tx_credit`` high; the link layer returns
its buffer depth after reset. A flit has a header slot and a data slot, each
with its own valid bit, and ``tx_valid`` is their OR.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``tx_valid``
     - 1
     - a flit is present
   * - ``tx_credit``
     - 1
     - input: one TX credit returned
   * - ``tx_hdr_valid``
     - 1
     - the header slot holds a packet header
   * - ``tx_hdr_type``
     - 2
     - 0 read request, 1 write; 2 and 3 are not sent
   * - ``tx_hdr_node``
     - 6
     - destination node
   * - ``tx_hdr_port``
     - 2
     - fabric port, from the window
   * - ``tx_hdr_addr``
     - 48
     - remote byte address of the packet's first beat; bits 5 to 0 are zero
   * - ``tx_hdr_beat``
     - 2
     - first beat of the packet within its 256-byte block
   * - ``tx_hdr_count``
     - 2
     - beats in the packet minus one
   * - ``tx_hdr_tag``
     - 24
     - transaction tag, echoed by the fabric
   * - ``tx_data_valid``
     - 1
     - the data slot holds a write beat
   * - ``tx_data``, ``tx_strb``
     - 512, 64
     - write beat and byte enables, as received on W
   * - ``tx_data_last``
     - 1
     - last beat of the write packet

A write packet's beats leave in consecutive flits, the first with the header.
No other flit comes between them, but cycles without a flit can occur while
the TX credits run out. A read request header rides in any flit whose header slot is
free, so a flit can carry a read header with a beat of another write packet.

RX flit link (``rx_``)
----------------------

A flit arrives in each cycle with ``rx_valid`` high, and may only be sent when
the link layer holds an RX credit. The block returns one credit a cycle on
``rx_credit`` as it frees entries of its 8-entry RX queue. After each core reset
it returns 8 credits, one a cycle, all within 12 cycles of the release. A
flit has three slots with their own valid bits. A flit may carry no valid
slot, and it uses an RX credit like any other.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``rx_valid``
     - 1
     - a flit is present
   * - ``rx_credit``
     - 1
     - output: one RX credit returned
   * - ``rx_rd_valid``
     - 1
     - the read slot holds a read response beat
   * - ``rx_rd_tag``
     - 24
     - transaction tag of the read packet
   * - ``rx_rd_beat``
     - 2
     - beat offset within the 256-byte block (the same numbering as
       ``tx_hdr_beat``)
   * - ``rx_rd_error``
     - 1
     - the beat is in error; it is returned with SLVERR
   * - ``rx_rd_data``
     - 512
     - read data
   * - ``rx_ack_valid``
     - 1
     - the acknowledge slot holds a write acknowledge
   * - ``rx_ack_tag``
     - 24
     - transaction tag of the write packet
   * - ``rx_ack_error``
     - 1
     - the write failed; the burst's B carries SLVERR
   * - ``rx_cr_valid``
     - 1
     - the credit slot returns one destination credit
   * - ``rx_cr_node``
     - 6
     - the node whose credit returns

Each response beat of a read packet arrives once, in any order with other
beats and packets. Each write packet is acknowledged once.

Transaction tag
---------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7 to 0
     - tag
     - read or write tag, by header type
   * - 14 to 8
     - stream
     - stream slot of the packet's ID
   * - 19 to 15
     - slot
     - position in the stream's 32-packet arrival window (reads); zero for
       writes
   * - 23 to 20
     - generation
     - advances by one each time the tag is allocated

A response whose generation differs from the tag's current one, or which
arrives for a tag that is not outstanding, is dropped and counted in
``DROPPED``.

An acknowledge is matched to its write by the tag and generation alone, so
the block does not read bits 19 to 8 of ``rx_ack_tag``.

Inputs that are not read
~~~~~~~~~~~~~~~~~~~~~~~~

Some inputs of the port list carry nothing that the block uses:

- ``s_axi_araddr`` and ``s_axi_awaddr`` bits 5 to 0. Every burst moves whole
  64-byte beats, and a burst starts at the beat that holds its address.
- ``s_axi_wlast``. The block counts a burst's W beats from its AWLEN.
- ``rx_ack_tag`` bits 19 to 8, the stream and slot fields.
- ``s_axil_araddr`` and ``s_axil_awaddr`` bits 1 and 0, because every
  register is 32 bits wide.

AXI4-Lite slave (``s_axil_``)
-----------------------------

A 32-bit AXI4-Lite slave with 12-bit addresses, clocked by ``cfg_clk``. Its
ready outputs are low while either domain is in reset. It serves one
transaction at a time, and takes a write first when AW and AR are both
presented. A write's B response is sent after the register in the core domain
holds the new value.
A write changes only the bytes that ``s_axil_wstrb`` selects.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x524C5301
     -
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``ENABLE``
   * - 0x008
     - ``STATUS``
     - RO
     - 1
     - bit 0 ``DRAINING``, bit 1 ``RUNNING`` (``ENABLE`` is 1 and the drain
       has ended)
   * - 0x00C
     - ``DRAIN_CYCLES``
     - RW
     - 3000
     - bits 15 to 0: core cycles of the drain
   * - 0x010
     - ``CREDIT_INIT``
     - RW
     - 16
     - bits 5 to 0: credits of each destination pool. With 0 no packet can
       take a credit, so no flit is sent and each channel stops at its first
       packet that needs one. In the completion-timeout revision with
       ``TIMEOUT_TICK`` set, the first packet that waits for a destination
       expires and marks it failed, and later packets to it return SLVERR at
       once
   * - 0x014
     - ``STREAMS``
     - RO
     - ``STREAMS``
     - bits 6 to 0: stream slots
   * - 0x018
     - ``DROPPED``
     - RO
     - 0
     - responses dropped, saturating at 0xFFFFFFFF
   * - 0x020
     - ``TIMEOUT_TICK``
     - reserved
     - 0
     - completion-timeout revision
   * - 0x024
     - ``RD_TIMEOUTS``
     - reserved
     - 0
     - completion-timeout revision
   * - 0x028
     - ``WR_TIMEOUTS``
     - reserved
     - 0
     - completion-timeout revision
   * - 0x030
     - ``ERR_LOG``
     - RO, W1C
     - 0
     - bit 0 ``VALID`` (write 1 to clear); bits 13 to 8 ``NODE``; bits 23
       to 16 ``TAG``. Clearing ``VALID`` leaves ``NODE``, ``TAG``,
       ``ERR_ADDR_LO`` and ``ERR_ADDR_HI`` until the next error is logged
   * - 0x034
     - ``ERR_ADDR_LO``
     - RO
     - 0
     - remote address bits 31 to 0 of the logged packet
   * - 0x038
     - ``ERR_ADDR_HI``
     - RO
     - 0
     - bits 15 to 0: remote address bits 47 to 32
   * - 0x100 + 0x20 w
     - ``WIN_BASE_LO`` (w = 0 to 15)
     - RW
     - 0
     - bits 31 to 8: base address bits 31 to 8
   * - 0x104 + 0x20 w
     - ``WIN_BASE_HI``
     - RW
     - 0
     - bits 15 to 0: base address bits 47 to 32
   * - 0x108 + 0x20 w
     - ``WIN_SIZE_LO``
     - RW
     - 0
     - bits 31 to 8: size bits 31 to 8
   * - 0x10C + 0x20 w
     - ``WIN_SIZE_HI``
     - RW
     - 0
     - bits 15 to 0: size bits 47 to 32
   * - 0x110 + 0x20 w
     - ``WIN_CTRL``
     - RW
     - 0
     - bit 0 ``VALID``; bits 11 to 8 ``GRANULE`` (log2 of bytes less 8, 0 to
       12); bits 18 to 16 ``NODES`` (log2 of the node count, 0 to 6); bits 29
       to 24 ``NODE_BASE``; bits 31 and 30 ``PORT``

Reserved addresses read 0 and ignore writes, with OKAY. Writes to RO
registers are ignored with OKAY. Addresses outside 0x000 to 0x03F and 0x100
to 0x2FF return SLVERR, and a read answered with SLVERR returns 0. Fields not
listed read 0.

The error log holds the first read packet, since ``ERR_LOG.VALID`` was last
cleared, that returned a beat with ``rx_rd_error``: its destination node, its
read tag and its remote address, as sent in its header. A packet is logged
when its error beat enters the R queue, so the log follows the order of R
data. An error beat that waits in the reassembly buffer because
``s_axi_rready`` is low is logged only when it moves into the queue. Later
errors are not logged until software clears ``VALID``. Error bursts, which
never reach the fabric, are not logged.
``core_rst_n`` resets every register; ``cfg_rst_n`` resets none.

Address map
-----------

A burst is mapped by the lowest-numbered valid window that holds its first
byte: ``BASE <= addr < BASE + SIZE``. BASE + SIZE is not wrapped at 48 bits,
so a window whose sum exceeds 2^48 holds every address from BASE to the top
of the address space. With offset = addr - BASE, granule bits g = 8 +
``GRANULE`` and node bits n = ``NODES``:

- node index = offset bits g + n - 1 to g; destination node =
  (``NODE_BASE`` + node index) mod 64;
- remote address = (offset >> (g + n)) << g, plus offset bits g - 1 to 0.

A burst is split at every 256-byte boundary of its address into packets of up
to four beats. Because the granule is at least 256 bytes, all beats of a packet
go to one node.

Error responses
---------------

A burst is checked when it is looked up. If its form is not served it is
refused with SLVERR, and otherwise, if it is not held by one window, with
DECERR. Such an error burst sends no flit and takes no credit. The fabric can
also report an error on a single read beat or write packet.

.. list-table::
   :header-rows: 1

   * - Case
     - Response
     - Where it appears
   * - AxSIZE other than 6, or AxBURST other than INCR
     - SLVERR
     - every beat of the read burst, or the write's B
   * - the burst crosses a 4 KB boundary (AXI4 forbids it)
     - SLVERR
     - every beat of the read burst, or the write's B
   * - no valid window holds the first byte
     - DECERR
     - every beat of the read burst, or the write's B
   * - the last byte lies outside the window that holds the first
     - DECERR
     - every beat of the read burst, or the write's B
   * - a read beat arrives with ``rx_rd_error``
     - SLVERR
     - that beat alone
   * - a write packet is acknowledged with ``rx_ack_error``
     - SLVERR
     - the B of the burst that the packet belongs to

A read error burst returns AxLEN + 1 beats with the error response, zero data and
RLAST on the last. A write error burst consumes its AxLEN + 1 W beats and
returns one B. The data of a beat returned with SLVERR because of
``rx_rd_error`` is not specified.

Ordering
--------

Responses of one ID
~~~~~~~~~~~~~~~~~~~

Read bursts of one ID return in the order of their AR handshakes, and the B
responses of one ID in the order of their AW handshakes. Beats of different IDs
can interleave, and where they do is free. B responses of different IDs are
returned in any order. A read and a write of one ID are not ordered against
each other unless a fence orders them.

Requests to one address
~~~~~~~~~~~~~~~~~~~~~~~

The block sends write packets in the order of their AW handshakes across every
ID, and a write packet's beats in consecutive flits. It waits for no
acknowledge before it sends the next write, and it sends a read without waiting
for the writes before it. The order in which the fabric then applies packets
to remote memory is the fabric's own. Therefore, for two requests to one
address without a fence between them, the outcome is free:

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - a write, then a read of the same ID
     - the read returns the data before or after the write
   * - two writes of one ID
     - the memory holds either write's data
   * - a write and a read, or two writes, of different IDs
     - either order, unless the master waits for the first response
   * - a write, then a read or write of the same ID with the fence bit
     - the second request is applied after the first, as below

Fences
~~~~~~

A request with the fence bit (``s_axi_awuser`` or ``s_axi_aruser``) waits, and
so does every later request of its ID, until every write of that ID accepted
before the fenced request has been acknowledged. A write counts as acknowledged
when its B response has been formed. It may still wait for ``s_axi_bready``.
The fenced request itself waits, not only the requests after it. Fences wait
on writes only, so a fenced request never waits for an earlier read.

An AW and an AR of one ID accepted in the same cycle are ordered AW first. A
fenced AR therefore waits for a write accepted in its own cycle, and an AR
accepted in the same cycle as a fenced AW waits with it.

Writes stay in AW order across every ID, because W beats follow AW order. A
write held by a fence therefore holds the later writes of every other ID. A
read held by a fence in the AR queue never stops the reads of other IDs,
because the read splitter takes the oldest burst in the AR queue whose stream
can proceed.

Two cases hold a request at lookup, ahead of the AR queue or the write
splitter, and stop its channel for every ID. A second fenced request of an ID,
presented while that ID's first fence still holds, waits until the first fence
is released. A request also waits while a request of its ID on the other
channel, accepted before it, has not been looked up yet, if either of the two
carries the fence bit, so that requests of one ID meet a fence in the order of
their handshakes. Because an AW can wait ahead of lookup for the W beats of
earlier writes, a read accepted after a fenced write of its ID, or a fenced read
accepted after any write of its ID, can stop the AR channel until that write is
looked up.

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - Resource
     - When it runs out
   * - destination credits, one a packet
     - the packet waits at issue, and every later packet of its channel waits
       behind it, whatever its ID or destination. The other channel goes on.
       A read and a write that compete for the last credit of one
       destination are served in either order
   * - read tags (256) or write tags (256)
     - packets of that channel wait at issue in their order. The other channel
       goes on. A read tag is freed once its last beat has been read out
       toward the R queue, so ``s_axi_rready`` held low holds read tags
   * - a stream's arrival window (32 read packets)
     - that ID's next read burst waits in the AR queue, and the read splitter
       takes the oldest burst of another ID that can proceed
   * - AR queue (8 bursts)
     - ``s_axi_arready`` is low
   * - W buffer (8 beats)
     - ``s_axi_wready`` is low. W beats may arrive ahead of their AW
   * - stream slots (``STREAMS``)
     - see below

A destination's credit is taken in the cycle the packet issues, and a credit
returned in that cycle is added in the same cycle, so back-to-back packets to
one destination see the updated count. No packet is sent without a credit.

One allocator serves both channels. A burst holds its ID's stream slot from
the cycle it is looked up until it completes, and a slot is freed only when its
ID has no burst queued or outstanding and no fence hold. An AR and an AW of one
new ID in the same cycle take one slot. When every slot is busy and a request
with a new ID is looked up, both channels stop accepting, for every ID, until a
slot frees. The busy IDs then drain, so the new ID never waits forever. When
an AR and an AW of two different new IDs are presented in the same cycle, the
AW takes a slot first and the AR is looked up a cycle later.

An error burst takes one tag and one slot of its ID's arrival window like any
packet, waits for them like any packet, and keeps its place in its ID's order.
A read error burst returns all of its AxLEN + 1 beats (up to 256) from that one
tag, and it can hold the R channel for all of them.

Configuration while running
---------------------------

.. list-table::
   :header-rows: 1

   * - Write
     - Effect
   * - a window register
     - bursts looked up after the write's B use the new value. A burst
       accepted before the B may be mapped with the old or the new value, so
       change a window only while no burst that it maps is queued
   * - ``CREDIT_INIT``
     - none until the pools are next loaded, after the next core reset
   * - ``DRAIN_CYCLES``
     - during the drain it moves the drain's end. The drain ends in the first
       cycle whose count of cycles since the release reaches the register,
       and once ended it stays ended until the next core reset
   * - ``CONTROL.ENABLE`` to 0
     - window lookup and issue stop. Packets in flight complete and their
       responses are returned
   * - ``CONTROL.ENABLE`` to 1 again
     - lookup and issue resume, without loading the pools again

AXI4-Lite transactions are served one at a time, so a read that follows a
write's B returns the written value.

Start of operation
------------------

After ``core_rst_n`` is released, the block accepts requests at once but
issues no packet until both of these hold: ``CONTROL.ENABLE`` is 1, and
``DRAIN_CYCLES`` core cycles have passed since the release. Until then every
RX response is dropped and counted. When both hold, every destination pool is
loaded with ``CREDIT_INIT`` and ``STATUS.RUNNING`` rises. The fabric's longest
packet lifetime is 2 us, counted from a request flit leaving the block to the
last response beat, acknowledge or destination credit that it causes arriving
back; the fabric discards what it cannot deliver within that time. The reset
value of ``DRAIN_CYCLES`` (3,000 cycles of 680 ps, 2.04 us) covers it.

To start the block, write the windows and ``CREDIT_INIT``, then set
``CONTROL.ENABLE``. Requests accepted before that wait in the block's input
queues, and once these are full the ready outputs stay low. Window lookup waits
for ``STATUS.RUNNING``, so error bursts also get no response before it.

Resets
------

Core reset alone
~~~~~~~~~~~~~~~~

While ``core_rst_n`` is asserted, every ready, valid and credit output of
``s_axi_``, ``tx_`` and ``rx_`` is low, and the inputs of those ports are
ignored. The crossbar port and the link layer are reset with the block. Every
transaction in flight is abandoned: a read or write accepted before the reset
gets no R or B response, and no flit of it is sent after the reset. Every tag,
stream slot, credit, queue and register returns to its reset value, so
``CONTROL.ENABLE`` is 0 and ``DROPPED`` is 0.

The ports accept transfers again from the edge given under clocks and resets,
and ``tx_credit`` is counted from that edge on. The block returns its 8 RX
credits, one a cycle, starting at that edge. The AXI4-Lite slave accepts a
transfer no later than the fourth rising edge of ``cfg_clk`` after
``core_rst_n`` rises. An AXI4-Lite transaction accepted before the core reset
completes after the core domain leaves reset, and a write may then land on the
reset values. Read your configuration back after a core reset before you set
``CONTROL.ENABLE``.

The drain after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``STATUS.DRAINING`` is 1 from the reset until ``DRAIN_CYCLES`` core cycles
after the release. Abandoned packets may still be in the fabric, and their
responses may arrive during that time. Every read beat and every write
acknowledge that arrives during the drain is dropped, and ``DROPPED`` advances
by one for each (by two for a flit that carries both). A destination credit
returned before the pools are loaded has no effect and is not counted. Because
the drain outlasts the fabric's packet lifetime, no response to an abandoned
packet arrives after it, and the pools are loaded with the remote buffers
empty. A response that arrives outside the drain for a tag that
is not outstanding, or with a stale generation, is dropped and counted in the
same way.

Configuration reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~

``cfg_rst_n`` resets only the AXI4-Lite slave. The registers keep their values,
and traffic, the drain and the counters carry on. The slave's ready outputs are
low during the reset and until the fourth rising edge of ``cfg_clk`` after the
release. A transaction in flight when
the reset is asserted gets no response. A write whose AW and W handshakes were
both done may or may not have taken effect, so read the register back.
