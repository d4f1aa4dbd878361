Design review
=============

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it and recomputing its budgets. Findings O1 to
O5 concern ordinary operation, L1 to L5 limits, errors and mode changes, and B1
to B5 the budgets. C1 to C5 come from a second reading of the plan. R1 to R6
were found in the routed design of both revisions. R1 to R4 and R6 are fixed
in the RTL and the testbench, and R5 is open. Every fix below is in the plan, the interface
specification or the chapter on the completion-timeout revision.

Testbench runs are named by their ``+test`` value, and run records are kept
in ``runs/``. All twelve testbench runs of the base (sixteen tests) pass
under the sign-off command's bench check, and the message and release
pipeline models pass at the sizes that the chapter on the ordering models
gives. The base's layout routes with no router marker, which covers O3 and
B2, and B3's drop is open under the block's 1.5% share (R5). The utilization script of
B1 runs in the floorplan check of every layout. The revision's trial synthesis
covers B4, and the revision's own runs cover L3, C1 and C2.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 31 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Cover
   * - O1
     - ID 1 reads 8 KB as two 4 KB bursts with IDs 2 to 16 queued behind. The
       second burst fills a 16-packet window and waits a round trip in the
       only read splitter with 240 tags idle, 11 GB/s against 94.
     - serious
     - An AR queue of 8 from which the splitter takes the oldest burst whose
       stream can proceed, and 32-packet windows.
     - ``same_id``, with 8 KB reads of one ID and fenced reads among other
       IDs at full rate, and then eight reads of one ID released together
       from a full AR queue in both age orders, and ``fence``. On c1ea342
       ``same_id`` meets the rate under the sign-off command's build and
       under the project's own simulator build. On f829ef7 the latter missed
       it by 0.2 GB/s at its default seed.
   * - O2
     - An AW of ID 5 holds slot 3, and its W beats come 200 cycles later.
       Slot 3 is freed when ID 5's read completes and goes to ID 9, and a
       second AW of ID 5 takes another slot, so its B can overtake. An AR and
       an AW of two new IDs in one cycle take one free slot.
     - serious
     - A burst counts against its slot from lookup, and one allocator serves
       both channels.
     - release pipeline model, ``write_gaps``, ``streams_full``
   * - O3
     - A 4:1 bank select at the west edge puts 2,048 read-data wires and 660 W
       and header wires on the 2,625 M6 tracks that cross the macro rows.
     - serious
     - One RX bus past all channels, an AND-OR read-data chain through the
       channels, and a corridor between the rows for W data and TX headers.
     - global route of the first floorplan with no overflow. Runs 4 and 5
       overflowed (5,994 and 5,380). With the corridor, the bank channels
       and 90% of M6 kept, run 23's global route leaves 645 before its
       repair and its detailed route has no marker, and the whole sign-off's
       routing check passes
   * - O4
     - Beat 2 of tag 17 arrives with its error bit set, but the 512-bit
       reassembly entry has no room for it, so RRESP reads OKAY.
     - minor
     - An error flag per tag and beat, set with the arrival bit.
     - ``errors``
   * - O5
     - With AWLEN 3 and WVALID low for four cycles after two beats, a flit
       leaves without beat 2, while the receiver binds beats by position.
     - minor
     - A write packet is issued only when all of its beats are buffered.
     - ``write_gaps``
   * - L1
     - An idle link holds every RX credit, and a core reset that returns the
       full depth doubles them. The pools reload while packets from before
       the reset still fill remote buffers.
     - serious
     - The link layer is reset with the block. After a core reset nothing
       issues for ``DRAIN_CYCLES`` (2.04 us), every response in that time is
       dropped, and the pools load after it.
     - ``core_reset``, message model
   * - L2
     - After a reset or an expiry, a late response meets its reused tag with a
       matching single generation bit and is accepted, or a stale acknowledge
       lifts a fence early.
     - serious
     - A 4-bit generation from the base on, the drain, and in-order freeing of
       expired tags.
     - ``stale``
   * - L3
     - Sixteen tags of one 4 KB read expire on one tick and are reissued while
       the releaser still follows their links, so RLAST falls on the wrong
       beat. A lost write link leaves a B missing and a fence stuck.
     - serious
     - Expiry poisons the tag and advances its generation, and the tag is
       freed only after it retires in order.
     - ``timeout_burst``, ``timeout_partial``, ``timeout_rready``,
       ``timeout_fence``
   * - L4
     - With ``STREAMS`` at 16 and 16 IDs writing without pause, no slot ever
       drains, and an AR of a 17th ID waits forever with everything behind it.
     - serious
     - While a new ID waits for a slot, both channels stop accepting.
     - ``streams_full``, message model deadlock check
   * - L5
     - ID 3 reads 4 KB at a mapped address and then reads an unmapped one.
       Without a tag, the DECERR beats either overtake the data or have no
       path.
     - serious
     - An error burst takes one tag and its order link, sends no flit, takes
       no credit and is marked arrived at issue. Its W beats are dropped.
     - ``errors``
   * - B1
     - Two-um halos round eight columns and six macros leave about 12,300 um2
       placeable for 12,000 um2 of cells.
     - serious
     - Keep-outs on pin sides only, abutting columns, and a free area that
       counts every keep-out as macro.
     - utilization script at the floorplan, with each band's density in the
       run record
   * - B2
     - Only M6 crosses the macro rows. This is O3, found from the kit's layer
       directions.
     - serious
     - As O3.
     - as O3
   * - B3
     - M5 over the macros and M7 both run north and south and meet only at
       the column ends, so 2.86 mA a macro rail drops about 60 mV (8.5%)
       against 21 mV.
     - serious
     - M6 straps across the macro rows, joined to M5 and M7.
     - sign-off static IR drop, each rail at most 3%: 2.27% on VDD and
       2.37% on VSS in the whole sign-off of run 23 (estimates, from the
       SRAMs' Liberty power)
   * - B4
     - 61% x 1.08 = 65.9%, and 3-bit age counters on 512 tags with their
       logic come to about 10%, 67.3%.
     - serious
     - At most 8.1% growth, aiming at 6% with two bits of state a tag, a trial
       synthesis before the outline freeze, and the figure measured by a
       project script.
     - trial synthesis of the revision: +4.89% of cell area with the
       arrival-window fix (b86f626), +5.28% before it
   * - B5
     - ``s_axi_rready`` arrives 340 ps into the cycle, and five beats are in
       flight from grant to output. A two-entry skid buffer loses beats, or
       on credits gives 2/5 of the rate.
     - serious
     - The releaser runs on credits from a 7-entry R queue, the W buffer holds
       8 beats, and every ready output comes from a register.
     - ``rready`` with RREADY at random and no beat lost, and ``workload``
       at full rate with RREADY high
   * - C1
     - In the timeout revision node 9 dies with all 16 of its credits out.
       Its tags expire but no credit returns, so the next read packet to it
       waits at issue forever, and the read splitter, which holds one burst
       at a time, stops every read behind it.
     - serious
     - A packet waiting for a credit is aged too. On expiry its destination is
       marked failed and its packets complete as local errors until software
       clears the mark and reloads the pool.
     - ``timeout_dead_node``
   * - C2
     - In the timeout revision tag 40 expires while its response is still in
       the fabric. Freed at once, it is reallocated 16 times by one-beat error
       bursts in about 0.1 us, and the late response matches its generation.
     - serious
     - A retired expired tag stays out of the free list until
       ``DRAIN_CYCLES`` have passed since the last tag entered quarantine,
       at least 2 us. The release pointer still advances at once.
     - ``timeout_wrap`` and ``errors,timeout_wrap``, on stimulus seeds 1 to
       240. The testbench's generation check bounds a tag's advance between
       two sends by the packets that can take it without a flit, so a legal
       wrap after 15 error packets is not taken for a repeat
   * - C3
     - The pools load from ``CREDIT_INIT``'s reset value at the end of the
       drain, whatever software has done. Where remote buffers give each
       initiator 8 entries, traffic queued before software can write
       ``CREDIT_INIT`` overflows them.
     - serious
     - ``CONTROL.ENABLE`` resets to 0, and the pools load once per core reset
       when the block starts running (enable set and drain ended).
     - ``exhaustion``, which writes a ``CREDIT_INIT`` below 16 before
       ``ENABLE`` and checks that no node ever holds more packets than that,
       and ``core_reset``, which programs the block during the drain
   * - C4
     - A read error burst with AxSIZE 0 and AxLEN 255 takes one tag, whose
       arrival slot holds four beat bits. The releaser returns 4 beats with
       RLAST and the master waits for 252 more.
     - serious
     - The releaser repeats the error beat, without further arrival bits,
       until AxLEN + 1 beats have left, with RLAST on the last.
     - ``errors`` with a 256-beat read error burst followed by a read of the
       same ID
   * - C5
     - The plan holds later requests behind a fence but does not say whether
       the fenced request itself waits, nor how an AR and an AW of one ID in
       one cycle are ordered. A fenced read can pass the write accepted with
       it.
     - minor
     - The fenced request and every later request of its ID wait until every
       earlier write of the ID has its B formed. In one cycle the AW comes
       first.
     - ``fence``, message model
   * - R1
     - AW ID 5 without and then with the fence bit, and AR ID 5 two cycles
       later, behind writes of other IDs. The AR reaches lookup first, joins
       the group before the fence and leaves before the first write's
       acknowledge. The mirror case: a fenced AR waits at lookup while a
       later AW of its ID, accepted after it, is looked up first.
     - serious
     - The AXI4 port offers a channel's head for lookup only when no request
       of its ID that was accepted earlier on the other channel still waits,
       where either has the fence bit. Same-cycle handshakes put the AW first.
     - ``fence_order`` (cases a and b as found, and five more arrangements)
   * - R2
     - The AXI4-Lite readies fall one ``cfg_clk`` edge after either reset
       input, so a transfer presented at the first edge of a reset is taken,
       and BVALID rises during a configuration reset.
     - serious
     - The readies are gated with both reset synchronizers' outputs at once
       (the core reset through a synchronizer on ``cfg_clk``), and BVALID and
       RVALID with the configuration one.
     - ``lite_reset``, at every ``cfg_clk`` edge of 48 reset rounds
   * - R3
     - Sixteen IDs of 4 KB reads with beats 50 cycles after the header and
       one flit in five out of order: 0.9979 R beats a cycle (93.93 GB/s).
       The releaser's grant is held while a link or context write waits, and
       the RX queue holds back credits while its head waits for a full
       bank-group write queue.
     - serious
     - The releaser keeps granting while those writes wait, a read packet
       waits at issue for room in their buffers, and a full bank-group write
       queue takes a beat in a cycle in which it writes.
     - ``read_rate`` and ``read_rate_ordered``
   * - R4
     - In the completion-timeout revision, a read beat that passed the
       generation check just before its packet expired was returned as
       missing without a count, and its arrival landed in the released slot.
     - serious
     - The releaser and the issue stage learn of a read expiry only once
       every beat that passed the check has set its arrival bit. The RX queue
       is held meanwhile, and the expiry walk is not (R6).
     - ``timeout_race``, 15 arrival offsets around the expiry on an idle and
       a busy block
   * - R5
     - The block's static drop (2.35% on VDD on run 25, 2.76% on the
       revision) left the GPU top almost none of the 3% per rail.
     - serious
     - Open. A share of 1.5% per rail for the block; denser M5 and M7 grids
       met it on the base but the revision did not route with them (run
       records, "Repairs of both revisions")
     - sign-off's ``ir`` check on both revisions, listed in
       ``signoff/pending``
   * - R6
     - In the completion-timeout revision, R4's mend held the expiry walk at
       each read expiry, and the walk's visit ages a tag. A tag issued just
       before a delayed visit was aged at once and expired at the next tick,
       1,419 cycles after its header at a ``TIMEOUT_TICK`` of 1,500. The
       holds also lengthened the upper bound.
     - serious
     - The walk is never held. A read expiry clears the tag's expected beats
       at the visit and leaves a notice flag, which a pointer of its own
       serves once no passed beat waits for its arrival bit. Only a packet
       that still misses a beat gets the flag, since a complete one can be
       released and its tag issued again before the notice.
     - ``timeout_bounds``, random traffic at ``TIMEOUT_TICK`` 1,500 and 1,024
       with missing and held responses
