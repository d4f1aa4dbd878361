Microarchitecture
=================

This chapter fixes the units of ``rls_initiator`` and every signal between
them. Signals inside a unit are the unit's own. The port-level behaviour is in
the interface specification, and the sizes in the package ``rls_pkg``.

Conventions
-----------

Every unit runs on ``core_clk`` except ``cfg_slave``. A ``*_valid`` signal is a
one-cycle event unless the table says it is a level, and an event is never
back-pressured unless a ready or credit signal is listed with it. Outputs
between units come from registers where the table marks them ``reg``.

Each unit takes ``rst_n``, the output of its domain's ``reset_sync``, and
registers it once more before use, so that the reset fan-out meets the
period. Functional registers use this reset synchronously. Data registers that
are always written before they are read carry no reset.

The handshake outputs at the pins are also gated with synchronizer outputs
directly, which fall with their reset inputs, so that no port takes or offers a
transfer at the first edge of a reset. The AXI4 and link ports use two
synchronizers of ``core_rst_n`` of their own, one at the west and one at the
east edge. The three AXI4-Lite readies are gated with the configuration
synchronizer and with a synchronizer of ``core_rst_n`` on ``cfg_clk``
(``core_rst_cfg_n``), and BVALID and RVALID with the configuration
synchronizer alone. The core domain's synchronizer would leave 80 ps to the
AXI4-Lite pins after a ``core_clk`` edge between two ``cfg_clk`` edges.

Each unit takes ``test_enable`` (the ``scan_en`` port) for its clock gates.
Large register groups (each stream slot, each queue entry, each wide pipeline
stage, the configuration registers) are clocked through a ``clock_gate``
instance whose enable is the group's write condition.

``STREAMS`` is a parameter of every unit that holds per-stream state.

Units and owners of state
-------------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Holds
   * - ``axi_slave_port``
     - AXI4 input registers, AR queue (8 bursts), AW register, W buffer (8
       beats), R queue (input register and 7 beats), B queue (2 responses),
       order of the held AR and AW requests
   * - ``stream_table``
     - ID per slot, busy count per slot (bursts accepted and not completed),
       fence group, fence hold and write counts per slot
   * - ``read_splitter``, ``write_splitter``
     - one burst in progress each, window lookup result, packet address
   * - ``issue_stage``
     - destination credit pools (64), read and write free-tag bitmaps with two
       ready tags each, generation per tag, per-stream read window occupancy
       and next slot
   * - ``tx_framer``
     - TX flit register, TX link credit counter, write beat sequencing
   * - ``rx_parser``
     - RX flit queue (8), RX credit return, copy of each tag's generation
   * - ``reassembly_buffer``
     - 16 x ``sram_256x128``, RX write queue, bank channel registers, AND-OR
       read chain
   * - ``read_releaser``
     - arrival bits (32 slots x 4 beats per stream), error bits (1,024), head
       tag, shape and pointers per stream, 2 x ``sram_256x64`` read context,
       ``sram_256x32`` read order links, round-robin grant, R queue credits
   * - ``write_retire``
     - acknowledged and error bits per write tag, head tag per stream,
       2 x ``sram_256x34`` write context, ``sram_256x32`` write order links, B
       queue credits
   * - ``cfg_slave``
     - AXI4-Lite channel registers (``cfg_clk``), register decode and read
       multiplexer
   * - ``cfg_registers``
     - window table, control, drain counter, credit initial value, dropped
       response counter

Signals between units
---------------------

Issue events
~~~~~~~~~~~~

``issue_stage`` sends one event for each packet it issues, error bursts
included, in the cycle after the packet wins arbitration (``reg``). At most one
read and one write event occur in a cycle.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - To
     - Meaning
   * - ``rd_issue_valid``
     - 1
     - ``read_releaser``, ``rx_parser``
     - a read packet took a tag
   * - ``rd_issue_ttag``
     - 24
     - same
     - transaction tag (``ttag_t``): tag, stream, arrival slot, generation
   * - ``rd_issue_beat``
     - 2
     - ``read_releaser``
     - first beat of the packet within its 256-byte block
   * - ``rd_issue_count``
     - 2
     - ``read_releaser``
     - beats in the packet minus one
   * - ``rd_issue_last``
     - 1
     - ``read_releaser``
     - last packet of the burst (its last beat carries RLAST)
   * - ``rd_issue_error``
     - 1
     - ``read_releaser``
     - error burst: no flit, arrived at issue
   * - ``rd_issue_resp``
     - 2
     - ``read_releaser``
     - response of an error burst (DECERR or SLVERR)
   * - ``rd_issue_len``
     - 8
     - ``read_releaser``
     - ARLEN of an error burst, which returns ARLEN + 1 error beats
   * - ``rd_issue_id``
     - 8
     - ``read_releaser``
     - requester ID (RID)
   * - ``rd_issue_node``
     - 6
     - ``read_releaser``
     - destination node, kept in the context for the error log
   * - ``rd_issue_addr``
     - 48
     - ``read_releaser``
     - remote address, kept in the context for the error log
   * - ``wr_issue_valid``
     - 1
     - ``write_retire``, ``rx_parser``
     - a write packet took a tag
   * - ``wr_issue_ttag``
     - 24
     - same
     - transaction tag; the slot field is zero
   * - ``wr_issue_last``
     - 1
     - ``write_retire``
     - last packet of the burst (B follows its acknowledge)
   * - ``wr_issue_error``
     - 1
     - ``write_retire``
     - error burst: acknowledged at issue
   * - ``wr_issue_resp``
     - 2
     - ``write_retire``
     - response of an error burst
   * - ``wr_issue_id``
     - 8
     - ``write_retire``
     - requester ID (BID)
   * - ``wr_issue_group``
     - 1
     - ``write_retire``
     - fence group of the burst, returned with ``wr_burst_done``
   * - ``wr_issue_node``
     - 6
     - ``write_retire``
     - destination node
   * - ``wr_issue_packets``
     - 5
     - ``write_retire``
     - packets in the burst

Retirement events
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - From
     - To
     - Meaning
   * - ``rd_tag_free_valid``, ``rd_tag_free_tag``
     - 1, 8
     - ``read_releaser``
     - ``issue_stage``
     - a read tag's last beat has been read out and its link followed
   * - ``rd_packet_done_valid``, ``rd_packet_done_stream``
     - 1, 7
     - ``read_releaser``
     - ``issue_stage``
     - a read packet left its stream's arrival window (one slot freed)
   * - ``rd_burst_done_valid``, ``rd_burst_done_stream``
     - 1, 7
     - ``read_releaser``
     - ``stream_table``
     - the RLAST beat of a burst entered the R queue
   * - ``wr_tag_free_valid``, ``wr_tag_free_tag``
     - 1, 8
     - ``write_retire``
     - ``issue_stage``
     - a write tag was walked in order
   * - ``wr_burst_done_valid``, ``wr_burst_done_stream``, ``wr_burst_done_group``
     - 1, 7, 1
     - ``write_retire``
     - ``stream_table``
     - a B response entered the B queue

Each of these is at most one event a cycle and is never back-pressured.

Response paths
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - From
     - To
     - Meaning
   * - ``dest_credit_valid``, ``dest_credit_node``
     - 1, 6
     - ``rx_parser``
     - ``issue_stage``
     - one credit returned to a destination pool
   * - ``ack_valid``, ``ack_tag``, ``ack_error``
     - 1, 8, 1
     - ``rx_parser``
     - ``write_retire``
     - a write acknowledge that passed the generation check
   * - ``response_dropped``
     - 2
     - ``rx_parser``
     - ``cfg_registers``
     - beats and acknowledges dropped in this cycle, 0 to 2 (drain, stale
       generation, duplicate or unexpected)
   * - ``r_beat_valid``, ``r_beat_id``, ``r_beat_resp``, ``r_beat_last``
     - 1, 8, 2, 1
     - ``read_releaser``
     - ``axi_slave_port``
     - one R beat for the R queue
   * - ``r_beat_data``
     - 512
     - ``reassembly_buffer``
     - ``axi_slave_port``
     - its data, in the same cycle; zero for an error beat that no bank
       group read
   * - ``r_credit``
     - 1
     - ``axi_slave_port``
     - ``read_releaser``
     - an R queue entry was freed; the releaser starts with 7 credits
   * - ``b_valid``, ``b_id``, ``b_resp``
     - 1, 8, 2
     - ``write_retire``
     - ``axi_slave_port``
     - one B response for the B queue
   * - ``b_credit``
     - 1
     - ``axi_slave_port``
     - ``write_retire``
     - a B queue entry was freed; the walker starts with 2 credits

``rx_parser``, ``reassembly_buffer`` and ``read_releaser`` share the beat
write, the read request and the arrival event among themselves; those signals
are theirs to define.

Configuration
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - From
     - To
     - Meaning
   * - ``win_valid``
     - 16
     - ``cfg_registers``
     - splitters
     - window enabled
   * - ``win_base``, ``win_size``
     - 16 x 40
     - same
     - same
     - base and size, address bits 47 to 8
   * - ``win_granule``
     - 16 x 4
     - same
     - same
     - log2 of the granule less 8 (0 to 12)
   * - ``win_node_count``
     - 16 x 3
     - same
     - same
     - log2 of the node count (0 to 6)
   * - ``win_node_base``, ``win_port``
     - 16 x 6, 16 x 2
     - same
     - same
     - first node of the set, fabric port
   * - ``credit_init``
     - 6
     - ``cfg_registers``
     - ``issue_stage``
     - value loaded into every destination pool
   * - ``pool_load``
     - 1
     - ``cfg_registers``
     - ``issue_stage``
     - event: load every pool from ``credit_init``; sent when the block
       starts running
   * - ``running``
     - 1 (level)
     - ``cfg_registers``
     - ``axi_slave_port``, ``issue_stage``
     - enable is set and the drain has ended; window lookup and issue wait
       for it
   * - ``draining``
     - 1 (level)
     - ``cfg_registers``
     - ``rx_parser``
     - responses are dropped

Pipelines
---------

Request path, from the AR or AW handshake at the pins (cycle 0): stream lookup
and window-limit compare on the burst start and end (1), window pick, offset
and first packet's node (2), AR queue entry with its registered ready bit, or
the write splitter's burst register (3), packet register (4), issue with credit
and tag (5), first TX flit register beside the framer (6), second TX flit
register at the east edge drives ``tx_`` (7). A read reaches ``tx_`` in 7
cycles on an idle block; a write leaves 6 cycles after its last W beat is in the
buffer, so a four-beat write whose beats follow its AW takes 8. The bound is 8.

Fence groups and holds are set at stream lookup, so a fence sees the requests
of its ID in the order in which they reach lookup. Each channel reaches lookup
from its own input and skid registers, and an AW also waits there for room in
the write splitter, so a later request on one channel can reach lookup first.
``axi_slave_port`` therefore offers a head for lookup only when no request of
its ID on the other channel that was accepted before it is still held, if
either of the two carries the fence bit. An AW counts as accepted before an AR
of the same cycle. The held entries of each channel take the tags 0 and 1 in
turn, and each tag has a register row with a bit for each tag of the other
channel that was accepted before it. The rows are written from registers, and
the IDs are compared at the two heads in the lookup cycle, beside the stream
table's own compare. An AR and an AW of one ID are therefore looked up in the
same cycle only when neither carries the fence bit, and they then join the
slot's current group.

Response path, in order: the RX queue head, where the generation and the
expected-beat bit are checked; the bank group's two-entry write queue and the
SRAM write (later while a read holds the group); the arrival event, registered
and queued at one a cycle; the arrival bit; the per-stream ready bits and the
round-robin grant; the SRAM read; the read data register in the bank channel,
cleared in the cycle after it is read; the AND-OR chain into the R input
register; the R queue head, which drives ``s_axi_r*``. The testbench measures
10 cycles from the edge that takes the RX flit to the edge that launches the R
beat on an idle block, which is the bound.

Both paths cross the die in two cycles. The W data and the read beat each
travel about 250 um between the west band and the east edge or the bank
columns, which one cycle did not reach after global route (run records,
"Routing the full design"). The two extra registers take the last cycle of
each latency bound, so any further stage on these paths must come out of
another one.

The RX queue head must not wait at the full rate, because the link and the R
channel both carry one beat a cycle and a cycle lost at the head is never made
up. A bank group's write queue waits only while a read holds the group, and
when both of its entries are full it still takes a beat in a cycle in which
its first entry is written. The releaser names the groups that the next cycle
may read (``bank_read_next``), which is the group of the run's next beat, or
between runs the groups of the ready streams' head beats. Each group registers
its room from that and its own next state, so the head waits only for a full
group that may be read in that cycle.

The releaser's reads of the link and context SRAMs take the port in any
cycle. The link and context writes of an issued read packet wait in two
entries each and are written in cycles without a read. The issue stage holds
back a read packet while either buffer may be full after the cycle
(``rd_issue_room``), so that the grant never waits for a write.

Signals added in implementation
-------------------------------

The units use these signals besides those above. Each is at most one event a
cycle unless its width says otherwise.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - From
     - To
     - Meaning
   * - ``ar_held_valid``, ``ar_held_id``, ``aw_held_valid``, ``aw_held_id``
     - 2, 2 x 8 each
     - ``axi_slave_port``
     - ``stream_table``
     - requests in the input and skid registers, not yet looked up; their IDs
       keep their stream slots
   * - ``ar_lookup_*``, ``aw_lookup_*``
     - request fields
     - ``axi_slave_port``
     - ``stream_table``, splitters
     - the head request offered for lookup, with grant, slot and fence group
       back
   * - ``ar_map*``, ``ar_queue_*``
     - 92 per entry
     - ``read_splitter``
     - ``axi_slave_port``
     - the mapped read burst written into the AR queue, and the entries, ages
       and ready bits the splitter picks from
   * - ``stream_hold``
     - 2 x ``STREAMS``
     - ``stream_table``
     - splitters
     - fence hold per slot and group
   * - ``rd_pkt_*``, ``wr_pkt_*``, ``rd_reserve_*``, ``rd_window_used``
     - packet fields
     - splitters, ``issue_stage``
     - ``issue_stage``, ``read_splitter``
     - packets offered to issue, the destination one-hot included, and each
       stream's read window occupancy, reserved a burst at a time
   * - ``frame_*``
     - header fields
     - ``issue_stage``
     - ``tx_framer``
     - headers of packets that send a flit
   * - ``w_push``, ``w_pop``, ``w_drop``, ``w_head_data``, ``w_head_strb``
     - 1, 1, 1, 512, 64
     - ``axi_slave_port``, ``tx_framer``, ``write_splitter``
     - the same
     - W buffer entry, send and discard, and its head register
   * - ``beat_*``
     - beat fields, ``beat_ready`` 4
     - ``rx_parser``
     - ``reassembly_buffer``
     - a checked RX beat, taken when its bank group's queue has room
   * - ``arrival_*``
     - beat fields
     - ``reassembly_buffer``
     - ``read_releaser``
     - a beat now in the SRAM
   * - ``bank_read_group``, ``bank_read_tag``
     - 4, 8
     - ``read_releaser``
     - ``reassembly_buffer``
     - the bank group and entry to read
   * - ``bank_read_next``
     - 4
     - ``read_releaser``
     - ``reassembly_buffer``
     - the bank groups that the next cycle may read
   * - ``rd_issue_room``
     - 1
     - ``read_releaser``
     - ``issue_stage``
     - a read packet may issue, because its link and context writes will find
       room
   * - ``error_log_*``
     - 1, 8, 6, 48
     - ``read_releaser``
     - ``cfg_registers``
     - a beat that the fabric returned in error, with its packet's tag, node
       and remote address
   * - ``cfg_req*``, ``cfg_ack``
     - 1, 1, 10, 32, 4, 1
     - ``cfg_slave``
     - ``cfg_registers``
     - register access, a four-phase handshake between the two clocks
