Reference and ordering models
=============================

Two kinds of model stand beside the RTL. The reference model is a
SystemVerilog package that the testbench imports to predict every packet and
response. The two Murphi models check the ordering protocol (tags, credits,
fences, stream slots, the drain after a core reset and the release pipeline)
over every interleaving at a small size.

Reference model
---------------

``model/rls_model_pkg.sv`` holds no timing. It compiles in the simulator and in
Verilator 5 (``--binary --timing``, no DPI). The comment block at its top lists
the calls. You program it with the same AXI4-Lite writes as the block
(``reg_write``), and it splits a burst into packets with ``map_burst`` following
the address map and error-burst rules of the interface specification.

The scoreboard keeps, for each AXI ID, the accepted read and write bursts in
order. Your fabric model reports each packet it serves:

.. list-table::
   :header-rows: 1

   * - Call
     - When
     - What the model does
   * - ``push_read``, ``push_write``
     - AR or AW handshake
     - appends the burst and its packets to the ID's queue
   * - ``push_w``
     - W handshake
     - gives the data to the oldest write still short of beats
   * - ``fabric_read``
     - the fabric returns a read packet
     - records the beats and error bits that were sent
   * - ``fabric_write``
     - the fabric takes a write packet
     - checks its data and strobes, then writes remote memory unless it is
       acknowledged with an error
   * - ``check_r``, ``check_b``
     - R or B handshake
     - checks ID order, data, RRESP or BRESP and RLAST
   * - ``all_done``
     - end of test
     - reports any burst still outstanding

Read data is checked against what the fabric actually returned for that
packet, so the order of reads and writes of different IDs at one address stays
free. The data of a beat returned with SLVERR is not checked. A served packet is
matched to its R beats by node, port, remote address, shape and data, because
the flit carries no AXI ID. When two IDs read one packet address with a write
landing between the two reads, an exchange of their data between the IDs is
therefore not detected.

``make model-test`` runs ``model/rls_model_test.sv`` on
``tests/cases/model_cases.txt``: 23 bursts whose packets were worked out by
hand from the address map, the register read-back values, and a directed
scoreboard sequence (137 checks). ``make model-test-bad`` runs the same test on
``tests/cases/model_bad_cases.txt``, which expects node 9 where the map gives
node 10, and passes only if the test fails on that packet.

Message model
-------------

``model/murphi/messages.m`` models the messages between the AXI side, the block
and the fabric, one message per rule in any order. It contains:

- AXI bursts with ID, read or write, fence bit, error burst, destination and a
  sequence number, presented on one AR and one AW channel;
- the stream table with one allocator, busy counts, fence groups, write counts
  per group and fence holds, as ``stream_table`` implements them;
- an AR queue from which the oldest burst whose stream has window space and no
  hold is taken, and writes issued in AW order;
- read and write tags with a generation, per-stream order lists, a window of
  packet slots, and destination credit pools;
- a fabric that serves requests in any order and returns every read beat and
  acknowledge as its own message, with the credit returned when it serves;
- one core reset at any time, after which every message in flight stays in the
  fabric, and a drain that drops responses until the fabric is empty of them.

The data of each response names the request it belongs to. Errors are raised
on:

.. list-table::
   :header-rows: 1

   * - Check
     - Message
   * - ownership
     - a response accepted by a tag that does not own it, a beat arriving
       twice, a second request in flight for one tag, a credit returned beyond
       its pool, credits not conserved, a tag in no or two order lists
   * - data
     - an R beat carrying another request's data or beat
   * - order
     - an R or B out of ID order, RLAST on the wrong beat, a read passing an
       older read of its ID in the AR queue
   * - fence
     - a request issued before every write of its ID accepted ahead of the
       fence has its B
   * - unexpected message
     - any response dropped outside the drain
   * - progress
     - a new ID passed by more than two bursts while it waits for a slot, a
       state with no way on, and (liveness) a state from which the block can no
       longer finish every accepted burst

It leaves out W data and the W buffer (a write packet is taken to have its
beats), TX and RX link credits, fabric error responses, ``CONTROL.ENABLE``
(taken as set) and the completion timeout.

Release pipeline model
----------------------

``model/murphi/release_pipeline.m`` advances the read side one ``core_clk``
cycle per rule, with the cycle's inputs (an AR, a write burst starting or
ending, one RX beat and ``s_axi_rready``) as rule parameters. It contains the
stream allocator shared by both channels with busy counts from lookup (two new
IDs in one cycle: the write takes the slot and the read waits a cycle), the AR
queue's choice, one packet issued a cycle with its tag and order link, the
issue event loading an empty stream's head, a write queue per bank group that
waits while a read holds the group, arrival bits set at the SRAM write, the
per-stream ready register, the grant (a run of beats within a packet, else
round robin over ready and unmasked streams, with R queue credits), the link
followed when the last beat of a packet is granted (forwarded from a write in
the same cycle), the SRAM read stage, the read data stage, the R queue and the
tag freed when its last beat is read out.

It checks that no beat is granted twice, that no beat is read before it is
written, that beats leave the R queue in issue order per stream, that R credits
match the beats in flight and that the write and R queues never overflow. It
leaves out the read context SRAM, error bursts and error bits, fences and
destination credits (all in the message model), and the RID, which is carried
with the beat.

Sizes and results
-----------------

``make model`` (``model/model.mk``) generates each verifier with rumur, builds
it with ``gcc -O2 -mcx16`` and runs it on two threads. A run that takes longer
than five minutes fails. ``make model-bad`` breaks one rule at a time through
the ``BREAK`` constant and passes only if each broken rule gives its own error.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - Result
   * - messages
     - 2 IDs, 2 stream slots, 2 read and 2 write tags, 2 destinations with 1
       credit, window of 2 packets, 2-beat read packets, bursts of 1 packet,
       AR and AW queues of 2, at most 2 bursts in the system, 1-bit
       generation, one core reset
     - no error, 562,062 states in 60 s
   * - release pipeline
     - 2 IDs, 2 stream slots, 2 read tags, window of 2 packets, 2-beat packets,
       bursts of 1 packet, AR queue of 2, R queue of 2, write queue of 2 per
       bank group, searched to 14 cycles
     - no error within 14 cycles, 1,981,625 states in 166 s
   * - messages, drain ends early
     - as above
     - destination credit returned beyond its pool, after 5,771 states
   * - messages, no stop for a new ID
     - 3 IDs, at most 4 bursts, no reset
     - new ID passed while it waits, after 5,261,960 states in 163 s
   * - release pipeline, no mask after a grant
     - as above
     - beat read before it was written, after 111,969 states in 6 s

The models are small. The message model with 3 IDs and the stop for a new ID in
place, or with 2-packet bursts, did not finish within five minutes, so a new ID
waiting for a full table is checked only by the broken run, and burst
splitting only by the reference model. The pipeline's full state space did not
finish within five minutes in the runs made, with or without a liveness
property, so it has none and is a
bounded search and a fault that needs more than 14 cycles to show is not
excluded.

Findings for the specification
------------------------------

These follow from the models or had to be decided to write them. Each should
be stated in the interface specification or the microarchitecture.

#. The generation counters are reset with the core, so a response from before
   a core reset can carry the generation that its tag gets at its first
   allocation after the reset. Only the drain keeps such responses out, and
   ``DRAIN_CYCLES`` must cover the return of the last destination credit as
   well as the last response.
#. Destination credits returned during the drain are dropped, and the pools
   are loaded with ``CREDIT_INIT`` when it ends.
#. A second fenced request of a stream whose fence hold is still active waits
   at the stream lookup and stops its channel. A fenced AR in that state
   therefore stops reads of other IDs behind it on the AR channel, although a
   held burst already in the AR queue never does.
#. While a request of a new ID waits for a stream slot, no other request is
   accepted on either channel, and the model finds no state in which the
   accepted bursts cannot drain.
#. When an AR and an AW of two different new IDs are looked up in one cycle,
   the write takes a slot and the read is looked up one cycle later.
#. The per-stream ready bit is one cycle old when the grant uses it, so a
   stream must be masked in the cycle after every grant, not only after the
   last beat of a packet. With the mask only at the end of a packet, the model
   read beat 1 before it was written when a run broke off after beat 0.
   Ready is also held low for a stream while it holds a run.
#. A burst that has an unsupported form (AxSIZE other than 6 or AxBURST other
   than INCR) and an unmapped address is answered with SLVERR. The reference
   model takes this order and the specification does not yet state it.
#. The data of a read beat received with ``rx_rd_error`` is not specified. The
   reference model does not check it.
#. ``GRANULE`` values 13 to 15 and ``NODES`` value 7 are not specified.
#. A duplicated response beat for an outstanding tag of the current
   generation cannot be told from the first. The block relies on the fabric
   returning each beat once.

Counterexamples as testbench cases
----------------------------------

Drain ended early. ID 1 issues a one-packet write to destination 0, and the
block sends it. A core reset follows before the fabric answers. After the
reset ends, the fabric returns the destination credit and the acknowledge of
the abandoned packet. Test: a core reset in mid-traffic with the fabric
holding one write per destination, releasing its credits and acknowledges
after ``DRAIN_CYCLES`` has been set to its minimum. The credits and the
acknowledge must be counted in ``DROPPED`` and no pool may exceed
``CREDIT_INIT`` (seen as more packets in flight to one node than it allows).
With the reset value of ``DRAIN_CYCLES``, every response held back by up to
2 us must be dropped.

New ID waits for a full table. With two stream slots, IDs 1 and 0 each have a
read accepted and held by the fabric. ID 2 presents an AR. ID 1 then presents
writes one after another, each answered at once. Test: with ``STREAMS`` busy
and one more ID waiting on AR, keep the busy IDs' writes flowing. No AW may be
accepted while the AR waits, and the AR must be accepted once a busy slot
drains.

Grant without the mask. ID 0 reads one 2-beat packet. Beat 0 arrives and is
granted, and beat 1 arrives four cycles later, so the run ends after beat 0
and the stale ready bit would grant beat 1 at once.
Test: a read packet whose beats arrive with gaps of one to four cycles while
other streams are idle and RREADY is high. Every beat must leave once, in
order, with its own data.
