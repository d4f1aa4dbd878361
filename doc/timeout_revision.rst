Completion-timeout revision
===========================

The completion-timeout revision (``rls_initiator_timeout``) is the base block
with a timeout on every outstanding packet. A packet that the fabric does not
complete in time is poisoned: the requester gets SLVERR with zero data for its
missing read beats, or SLVERR on the write's B, in the ID's usual order, and the
block goes on. The revision keeps the base's ports, pin placement and outline,
and every base behaviour that this chapter does not change. With
``TIMEOUT_TICK`` at 0, its reset value, it behaves as the base at every port.

Its RTL and testbench changes are kept as a patch that is applied to a copy of
the base, so the base builds unchanged.

Registers
---------

The revision defines the addresses that the base reserves. Their reset values
are those of the base, and ``core_rst_n`` resets them.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x020
     - ``TIMEOUT_TICK``
     - RW
     - 0
     - bits 23 to 0: core cycles between ticks. 0 turns the timeout off, and
       values from 1 to 1,023 act as 1,024
   * - 0x024
     - ``RD_TIMEOUTS``
     - RO
     - 0
     - read packets that expired with a beat missing or while waiting for a
       credit, saturating at 0xFFFFFFFF
   * - 0x028
     - ``WR_TIMEOUTS``
     - RO
     - 0
     - write packets that expired without an acknowledge or while waiting
       for a credit, saturating at 0xFFFFFFFF
   * - 0x02C
     - ``DEST_FAILED``
     - RW
     - 0
     - read: bit 31 ``ANY`` (a destination is marked failed), bits 5 to 0
       ``NODE`` (the lowest-numbered failed destination). Write with bit 31
       set: clear the mark of destination ``NODE`` and load its pool with
       ``CREDIT_INIT``. A write with bit 31 clear has no effect

Set ``TIMEOUT_TICK`` to at least 2,942 (2 us), so that a response within the
fabric's packet lifetime is never cut off.

Ageing and expiry
-----------------

A tick occurs every ``TIMEOUT_TICK`` core cycles. The tick counter restarts
when the register is written. Each outstanding tag is aged on the tick:

- a read tag from its issue until it is released,
- a write tag from its issue until its acknowledge arrives,
- an error burst's tag never, because it is complete at issue.

A tag that is still aged at the second tick after its issue expires. It
therefore expires between ``TIMEOUT_TICK`` and 2 x ``TIMEOUT_TICK`` + 512 core
cycles after its issue, because the block visits one read and one write tag a
cycle after each tick, in tag order and without pause, and applies the expiry
at the visit. At
expiry the RX parser clears what the tag still expects (its missing beats or
its acknowledge), so every later response to it fails the check and is dropped
and counted in ``DROPPED``. Its generation advances when it is next
allocated. A response that
arrives at the generation check, as it leaves the RX queue, before its tag
expires is applied, and one that still waits in the RX queue at the expiry is
dropped. For one that arrives in the cycle of the expiry, either outcome is
allowed.

Expired read packets
~~~~~~~~~~~~~~~~~~~~

The beats of an expired read packet that had not arrived count as arrived with
an error. The releaser returns the packet in its ID's order as usual: the beats
that arrived keep their data and response, and the missing beats return SLVERR
with zero data. ``RD_TIMEOUTS`` advances by one for a packet with at least one
missing beat. A packet whose beats had all arrived, for example one held by
``s_axi_rready`` low past the timeout, returns its data unchanged and is not
counted.

Expired write packets
~~~~~~~~~~~~~~~~~~~~~

An expired write packet counts as acknowledged with an error, and
``WR_TIMEOUTS`` advances by one. The burst's B is returned in order with SLVERR
once every packet of the burst is acknowledged or expired. A fence that waits
for that write is released when the B is formed, as in the base.

Freeing an expired tag
----------------------

An expired tag retires in its stream's order like any other, and only then
leaves the stream. The stream's release pointer and arrival window advance at
that moment, so later packets of the ID are not held.

A retired tag with a missing beat or acknowledge does not return to the free
list at once. It enters quarantine, and every time a tag enters quarantine a
timer restarts. When the timer has run ``DRAIN_CYCLES`` core cycles (2.04 us at
the reset value), every quarantined tag returns to the free list. An expired
tag is therefore never reallocated within the fabric's longest packet lifetime
of its expiry. This is needed because the 4-bit generation wraps after 16
allocations, and error bursts can allocate one tag 16 times in about 0.1 us.
Without the quarantine, a late response could meet the same tag with a
matching generation.

While expiries keep coming faster than one per ``DRAIN_CYCLES``, quarantined
tags build up and the rate falls. Expiries stop once no packet is outstanding,
so the tags always return.

Failed destinations
-------------------

A packet that waits at issue for its destination's credit is aged on the same
tick, from the cycle it starts waiting. When it expires:

- its destination is marked failed, and ``DEST_FAILED.ANY`` rises,
- the packet completes as a local error: it takes a tag, sends no flit, takes no
  credit, and returns SLVERR (zero data for a read),
- ``RD_TIMEOUTS`` or ``WR_TIMEOUTS`` advances by one.

Every later packet to a failed destination completes the same way at issue,
without waiting and without being counted. The mark stays until you clear it
through ``DEST_FAILED``, which also loads that destination's pool with
``CREDIT_INIT``. Clear it only after the node has been restored and no packet
to it can still be in the fabric, at least 2 us after its last expiry.

Without this rule a dead node with all its credits out would hang every read,
because the read splitter holds one burst at a time and the packet waiting for
the credit would never issue. The same holds for writes.

A destination credit returned for an expired packet is still added to its pool.
If the fabric lost the packet, the credit never returns and the pool stays one
short until it is loaded again.

Area
----

The revision must fit the base outline at no more than 66% of the free area.
The base is set at 61%, so the revision's cells may grow by at most
66 / 61 - 1 = 8.1% over the base's measured cell area. The design aims at 6%,
which leaves room for the extra repair buffers of a denser layout. The figure
is measured by a project script as cell area over free area, because sign-off's
utilization counts the macros. A trial synthesis of the revision runs before
the outline is frozen, and its figure decides.

.. list-table::
   :header-rows: 1

   * - Addition
     - Flops
     - Estimate (um2)
   * - ageing and quarantine state, 2 bits for each of 512 tags
     - 1,024
     - 560
   * - expiry walk (one tag a cycle), generation advance, head-of-stream
       poison flags
     - about 100
     - 150
   * - read expiry notice, a flag for each of 256 read tags and its pointer
     - about 270
     - 145
   * - two ageing credit waits, 64 failure marks, local completion
     - about 70
     - 40
   * - ``TIMEOUT_TICK``, tick counter, quarantine timer, two counters,
       ``DEST_FAILED``
     - about 130
     - 135
   * - total
     - about 1,590
     - about 1,025, 6.8 to 8.5% of the base's 12,000 to 15,000

The estimate uses the kit's scan flop (0.36 um2) and about 0.18 um2 of logic a
state bit. It is above the 6% aim over the base's range, and above the 8.1%
limit at its small end, so the floorplan check of each revision layout is the
figure that decides.

The ageing state sits in the issue stage beside the tags' generations, and the
expiry walk advances a generation there and in the RX parser's copy. The
releaser learns of an expired head packet from a per-stream flag that the walk
sets, and returns its missing beats without a bank read, which gives the zero
data. The write retire unit sees an expired write as acknowledged with an
error. Read tags are aged until they are released rather than until they are
complete, because the block holds a read packet's arrival state per stream and
not per tag. A complete packet that expires this way still returns its data
unchanged, so the outcome at the ports is the same.

A beat that passed the generation check just before its packet expired can
still wait in its bank group's write queue or in the arrival queue, with its
arrival bit not yet set. The RX parser therefore clears the expired tag's
expected beats at the visit, so that every later beat of it is dropped, but
tells the releaser and the issue stage of the expiry only once the reassembly
buffer holds no passed beat whose arrival bit is still to be set. Each expired
read tag keeps a notice flag until then, and a pointer serves the flags in tag
order, one a cycle, holding the RX queue while the flag it points at waits. The
walk never waits for a notice, so the ageing keeps the two bounds above, and
only the SLVERR on R comes later. The releaser learns of the expiry after the
beat's arrival bit is set, so the beat is returned with its data, and no
arrival lands in a slot that its stream has already released.
The releaser clears a slot's arrival bits in the cycle after a packet is issued
into the slot, and a head loaded from that issue is not ready on its arrival
bits until the clear is done. The reassembly buffer gives the releaser the
stream of its next arrival event a cycle early, so the window bits are set from
one register per stream.

Test plan
---------

Every base testbench run also runs on the revision with ``TIMEOUT_TICK`` at 0
and must pass unchanged. The revision adds these runs, all planned.

.. list-table::
   :header-rows: 1

   * - Run (``+test=``)
     - Case
     - Expected
   * - ``timeout_burst``
     - a 4 KB read to a node that answers nothing
     - 64 SLVERR beats with zero data and RLAST on the last, ``RD_TIMEOUTS``
       up by 16, and the ID's next burst returns after it
   * - ``timeout_partial``
     - two of a packet's four beats arrive, and the other two arrive after
       the expiry
     - the two arrived beats keep their data, the other two return SLVERR
       with zero data, and the late beats are dropped and counted
   * - ``timeout_rready``
     - all beats arrive, and ``s_axi_rready`` is held low past the timeout
     - the data returns OKAY and ``RD_TIMEOUTS`` does not change
   * - ``timeout_fence``
     - a write's acknowledge is lost, and a fenced read of the same ID
       follows
     - the write's B is SLVERR after the timeout, and then the fenced read
       is issued
   * - ``timeout_dead_node``
     - a node stops answering and returns no credits while reads and writes
       to it and to other nodes go on
     - its packets expire, its waiting packet marks it failed, later packets
       to it return SLVERR at once, the other nodes keep their traffic, and
       after the mark is cleared traffic to it resumes
   * - ``timeout_wrap``
     - a read tag expires, error bursts then reallocate tags quickly, and the
       expired packet's response arrives 2 us later
     - the expired tag is not reallocated within 2 us of its expiry, and the
       late response is dropped and counted
   * - ``timeout_race``
     - a read's last beat arrives alone at one of 15 offsets around its
       packet's expiry, on an idle block and beside other IDs' long reads
     - each beat is either applied (OKAY with its data) or dropped and
       counted in ``DROPPED``, and no beat applied arrived after one that was
       returned missing
   * - ``timeout_bounds``
     - random reads and writes from 16 IDs, at ``TIMEOUT_TICK`` 1,500 and
       1,024, with one read beat in ten and some acknowledges never sent, and
       some beats and acknowledges held to before ``TIMEOUT_TICK``, past
       2 x ``TIMEOUT_TICK`` + 512 or in between
     - no packet returns as expired sooner than ``TIMEOUT_TICK`` after its
       issue, a response that reaches the generation check before then is
       applied, one that reaches it after the latest expiry is dropped and
       counted, and ``RD_TIMEOUTS``, ``WR_TIMEOUTS`` and ``DROPPED`` match
       the expiries and drops seen
   * - ``timeout_restart``
     - ``TIMEOUT_TICK`` 1,100 is written again a whole number of periods
       after a first write, so that the restart falls in the cycle of a due
       tick, and two cycles after and before one, with a read's last beat
       lost just before the second write
     - the restart takes the place of the due tick: the lost beat returns
       SLVERR at least two periods after the second write (one where a tick
       came between the read and the write) and within 512 cycles and the
       release after that, and ``RD_TIMEOUTS`` counts each expiry
