Trial synthesis of the completion-timeout revision
===================================================

The completion-timeout revision is kept as a patch on the base RTL
(``eco/completion_timeout.patch``). ``make timeout-synth`` copies the RTL,
testbench, reference model and design description into ``build/timeout/tree``,
applies the patch without fuzz, and synthesizes the copy with the base's own
synthesis script, libraries, constraints and settings. The base comes from
``make synth`` on the same commit. Both ran on 4 threads, and the synthesis
gives the same netlist at any thread count.

The figures below come from the base RTL of commit c34e3db and the patch of
commit ea563c5. The earlier figures, from the base of 3328004 and the patch of
209dd3d, are given beside them where they changed.

Bringing the patch up to date
-----------------------------

The base gained an input register on the read beat in the AXI4 slave port
(the R queue grew from 6 to 7 beats to cover it), a one-hot pick of the R
head's source, a second TX flit register at the east edge, read data that the
reassembly buffer clears in the cycle after use, and new phases in the
``fence``, ``same_id`` and ``stale`` runs. The old patch no longer applied:
one testbench hunk failed, because the ``stale`` run now counts arrival slot
uses in the same place of the read-header check.

The patch was rebuilt by a three-way merge of the revision's changes onto the
new base. Git merged every file without a conflict, and the RTL of the revision
is unchanged. The revision's paths meet the new registers as follows:

- A write to a failed destination is dropped in the framer's selection stage,
  ahead of the first flit register. Its beats leave the W buffer without
  raising the flit valid, so neither flit register sees them. The header's
  drop bit is not carried into the second register, which needs only what
  leaves on the TX link.
- A missing beat of an expired read is released without a bank read. Its
  SLVERR beat passes the R input register and takes an R queue entry like any
  other beat. Its data is zero, because no bank group was read for it and the
  reassembly buffer now clears its data register in the cycle after each read.

The testbench tasks of the two revision runs now stand ahead of the fence
sweep's description, where the old patch had put them between that
description and its task. The patch applies to the base with neither fuzz nor
offset.

Results
-------

Cell area and count are those of the synthesized netlist without the 22 SRAM
macros (24,809.9 um2 in both), because the outline's utilization rule counts
the standard cells against the free area. Flops are the kit's non-scan flops
at this stage. Slacks are the synthesis estimate at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base 3328004, patch 209dd3d
     - Base c34e3db, patch ea563c5
   * - base standard cells
     - 128,864
     - 133,801
   * - base registers
     - 39,220
     - 40,989
   * - base cell area (um2)
     - 20,211.4
     - 20,869.7
   * - base worst / total negative slack (ps)
     - -241.7 / -113,065
     - -108.7 / -10,069
   * - revision standard cells
     - 136,901
     - 141,607
   * - revision registers
     - 40,605
     - 42,374
   * - revision cell area (um2)
     - 21,280.5
     - 21,971.8
   * - revision worst / total negative slack (ps)
     - -138.4 / -57,358
     - -121.2 / -52,940
   * - growth
     - +8,037 cells, +1,385 registers, +1,069.1 um2 (+5.29%)
     - +7,806 cells, +1,385 registers, +1,102.1 um2 (+5.28%)

The growth check reported::

    timeout: base     133801 standard cells, 20869.7 um2 (22 macros, 24809.9 um2, left out)
    timeout: revision 141607 standard cells, 21971.8 um2 (22 macros, 24809.9 um2, left out)
    timeout: growth   +5.28% of cell area, +7806 cells (limit 8.1%, aim 6.0%)

The growth of 5.28% is below the limit of 8.1% and the aim of 6% set in the
chapter on the revision, and within 0.01 points of the earlier figure. With
the new registers of the base, the base grew by 4,937 cells and 658.3 um2 and
the revision by 4,706 cells and 691.3 um2, so the revision's own addition came
out 33.0 um2 larger and 231 cells smaller in this synthesis. It still adds
1,385 registers: the 1,024 bits of ageing and quarantine state, the tick
counter and register, the two counters and the 64 failure marks.

The layout swaps every flop for its scan twin, 0.0729 um2 larger (SDFHx1
against DFFHQNx1). That adds 2,987.5 um2 to the base (40,981 flops) and
3,088.5 um2 to the revision (42,366 flops), so the growth at placement should
come to about 5.0%. That figure is an estimate from the cell areas, not a
layout run. The earlier record gave 5.1% with a smaller per-flop figure.

The total negative slack of 3328004 is not in the earlier record. It comes
from a rerun of the same synthesis on the old trees for this record, which
reproduced the earlier cell counts and worst slacks exactly.

Where the revision's slack goes
-------------------------------

The base's new registers took most of its negative slack away (-113.1 ns to
-10.1 ns), but the revision's fell only from -57.4 ns to -52.9 ns. A rerun of
the synthesis script with the endpoint report widened to 5,000 paths (not kept
as a target) lists every failing endpoint of both netlists:

.. list-table::
   :header-rows: 1

   * - Unit
     - Base endpoints
     - Base TNS (ps)
     - Revision endpoints
     - Revision TNS (ps)
   * - read releaser
     - 8
     - -46
     - 1,981
     - -42,648
   * - stream table
     - 92
     - -1,554
     - 203
     - -3,464
   * - AXI4 slave port
     - 105
     - -3,131
     - 114
     - -2,544
   * - write retire
     - 87
     - -3,606
     - 18
     - -1,622
   * - all others
     - 139
     - -1,732
     - 160
     - -2,662
   * - total
     - 431
     - -10,069
     - 2,476
     - -52,940

The revision's own path is the arrival window of the read releaser. The
patch drops an arrival for a slot that its stream has already released, so the
arrival's slot is compared with its stream's head and window before the slot
decode sets a window bit. That compare now stands between the reassembly
buffer's arrival event register and the 2,048 window bits of the 16 streams.
1,962 of them miss, by up to 50.6 ps and by 42.4 ns in all. The same path was
there on 3328004, where the base's own misses were larger.

The worst path of the revision (-121.2 ps) runs from the issue stage's write
tag register to the write retire unit's per-stream acknowledge flag, through
the 256-way lookup of the acknowledge bits. No logic that the patch adds lies
on it, and the write retire unit is unchanged, yet the same endpoints have
+14.6 ps in the base. The difference comes from how synthesis built the
lookup's fan-out in each netlist.

Taking the compare off the arrival window
-----------------------------------------

The figures in this section come from commit b86f626, whose base RTL is that
of c34e3db, on 4 threads as before. The growth check reported::

    timeout: base     133801 standard cells, 20869.7 um2 (22 macros, 24809.9 um2, left out)
    timeout: revision 141266 standard cells, 21889.6 um2 (22 macros, 24809.9 um2, left out)
    timeout: growth   +4.89% of cell area, +7465 cells (limit 8.1%, aim 6.0%)

The miss of ea563c5 came from the compare in front of the window bits. The
arrival's stream picked its head slot, window size and idle flag, the head slot
was subtracted from the arrival's slot and the difference compared with the
window size, and only then could the slot decode set a bit. The releaser of
b86f626 makes no such compare. It clears a slot's arrival bits in the cycle
after a packet is issued into the slot, instead of when the slot is released.
A late beat of an expired packet then sets a bit in a released slot, where no
head reads it, and the issue of the slot's next packet clears it. A head that
is loaded from that issue event is not ready on its arrival bits in the next
cycle, because its slot is only cleared at the end of that cycle. An arrival
in the cycle of the issue is cleared, one in the cycle after it is kept, so
the same arrivals are dropped as by the compare. The new packet's own beats
cannot arrive that early, because its flit has not yet left the block.

Without the compare the window bits are set as in the base, through a compare
of the event's stream for each stream. That path is close to the period in the
base as well. With only the order of set and clear in the window changed, the
base missed 48 window bits by up to 54.3 ps. The reassembly buffer therefore
gives the releaser the stream of the event that its entry 0 takes at the next
edge, and the releaser decodes it into one register per stream. The window
bits and their clock gates are set from these registers. The decode uses the
same event a cycle earlier, so no latency changes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision ea563c5
     - Revision b86f626
   * - standard cells
     - 141,607
     - 141,266
   * - registers
     - 42,374
     - 42,415
   * - cell area (um2)
     - 21,971.8
     - 21,889.6
   * - growth over the base
     - +1,102.1 um2 (+5.28%)
     - +1,019.9 um2 (+4.89%)
   * - worst / total negative slack (ps)
     - -121.2 / -52,940
     - -153.4 / -15,707
   * - failing endpoints
     - 2,476
     - 465
   * - failing window bits
     - 1,962, worst -50.6 ps
     - none, worst +34.2 ps

The endpoint report widened to 5,000 paths, as before, gives these failing
endpoints by unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Base endpoints
     - Base TNS (ps)
     - ea563c5 endpoints
     - ea563c5 TNS (ps)
     - b86f626 endpoints
     - b86f626 TNS (ps)
   * - read releaser
     - 8
     - -46
     - 1,981
     - -42,648
     - 22
     - -233
   * - stream table
     - 92
     - -1,554
     - 203
     - -3,464
     - 76
     - -1,127
   * - AXI4 slave port
     - 105
     - -3,131
     - 114
     - -2,544
     - 160
     - -4,802
   * - write retire
     - 87
     - -3,606
     - 18
     - -1,622
     - 137
     - -8,341
   * - all others
     - 139
     - -1,732
     - 160
     - -2,662
     - 70
     - -1,203
   * - total
     - 431
     - -10,069
     - 2,476
     - -52,940
     - 465
     - -15,707

The releaser's 22 misses are error flags written with the arrival (13, up to
11.5 ps) and registers behind the grant (9, up to 24.0 ps). The per-stream
decode registers have +35.9 ps.

Several forms of the fix were synthesized on the way, and none of them was
kept but the last. They show how far the synthesis estimate moves outside the
logic that a change touches:

.. list-table::
   :header-rows: 1

   * - Version
     - Failing window bits
     - Failing endpoints
     - TNS (ns)
     - Stream table endpoints
     - Worst acknowledge flag (ps)
   * - base c34e3db
     - 0
     - 431
     - -10.1
     - 92
     - +14.6
   * - base, clear before set in the window
     - 48
     - 450
     - -9.1
     - 62
     - +2.7
   * - ea563c5, the compare
     - 1,962
     - 2,476
     - -52.9
     - 203
     - -121.2
   * - clear on the issue event itself
     - 0
     - 495
     - -15.2
     - 85
     - +12.7
   * - clear a cycle later, clear before set
     - 199
     - 1,449
     - -51.2
     - 38
     - -141.1
   * - clear a cycle later, set before clear
     - 93
     - 994
     - -26.0
     - 147
     - +4.1
   * - stream decoded early, clear before set
     - 0
     - 906
     - -39.0
     - 153
     - +18.8
   * - stream decoded early, set before clear (b86f626)
     - 0
     - 465
     - -15.7
     - 76
     - -153.4

A clear on the issue event itself loads the stream's issue decode with the
window bits and misses by up to 158.1 ps from the issue event to the head
registers. Of the two forms with the early decode, the one kept lets an
arrival win over a clear in the same cycle, as the base does, and drops
exactly the arrivals that the compare dropped. The other form misses mainly
in the releaser's context port and the TX framer, in logic that it does not
change.

The worst path of the revision is still the write retire unit's per-stream
acknowledge flag, from the issue stage's write tag register through the
256-way lookup of the acknowledge bits. Its logic and the registers that feed
it are the same in the base and the revision, and the patch adds no reader of
the write tag. Its slack ranges from +18.8 ps to -153.4 ps in the netlists
above, and in every version that misses, a small inverter right after the
write tag drives 35 to 54 loads (146 to 182 ps). The stream table is not
changed by the patch either, and it misses at 38 to 203 endpoints. Neither
miss is caused by the patch, so both are left to the layout's repair.

Some paths that the patch lengthens still miss a little in b86f626: the RX
parser's queue head behind the expiry hold (9 endpoints, up to 26.3 ps) and
the tick counter (9 endpoints, up to 19.7 ps). In other versions above, the
TX framer's header and credit registers, whose select and send terms the patch
extends with the drop flag, and the issue stage's credit pools behind the
failure marks missed too. These are not changed.

``make timeout-sim-all`` passes all 14 runs with the cycle counts of ea563c5
in the table below, and the ``latency`` run still reports 8 cycles from request
to flit and 10 from the head-of-stream beat to R data. No run carries a late
beat into a released slot. A monitor on the compare of ea563c5 found none in
the 14 runs, so two copies of the patched tree of b86f626 were checked and not
kept:

- one added a stale arrival for a slot outside its stream's window in up to
  one cycle in four without an event (151 to 2,783 a run). All 14 runs passed.
  With the clear at issue taken out, 13 of the runs failed, and with a freshly
  loaded head taken as ready at once, 6 failed,
- the other compared each stream's decode register with the event that it
  replaces in every cycle of the 14 runs (32,558 events) and found no
  difference. The same comparison against a wrong stream reported 16
  mismatches in ``latency``.

How the revision is built
-------------------------

The ageing state sits where the outstanding state already is. Each tag has
one age bit in the RX parser beside its expected beats, and one quarantine
mark in the issue stage beside the free list, so each tag carries two bits as
planned. A walk visits one read and one write tag a cycle for 256 cycles after
each tick, so a tag expires between ``TIMEOUT_TICK`` and 2 x ``TIMEOUT_TICK``
+ 256 cycles after its issue. The expiry holds the RX queue for one cycle and
uses the freed clear and acknowledge paths: a read tag's expected beats are
cleared, and a write tag gets an acknowledge with its error bit set, so the
write retire unit is unchanged. Later responses to the tag are dropped and
counted in ``DROPPED`` as responses to a tag that is not outstanding.

These points differ from the implementation notes of the chapter, with the
same behaviour at the ports:

- read tags age until their last beat arrives rather than until they are
  released. A complete packet would return unchanged either way,
- the generation is not advanced at expiry. Clearing the expected bits drops
  the same responses, and the issue stage still advances the generation by
  exactly one at each allocation,
- the releaser learns of an expired head from the expiry event, or from the
  tag's quarantine mark when the head is loaded from its link,
- a write that completes at issue for a failed destination passes the TX
  framer as a header without a flit, which takes its beats out of the W
  buffer in order.

The top module keeps the name ``rls_initiator``, because the synthesis script
and the testbench name it.

Testbench runs
--------------

``make timeout-sim-all`` builds the bench of the patched copy into
``build/timeout/tb`` and runs the twelve base runs and the two runs the patch
adds, at seed 1. ``make sim-all`` ran the twelve base runs on the base for
comparison.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles, 3328004 and 209dd3d
     - Cycles, c34e3db and ea563c5
     - Result on the revision
   * - ``workload``
     - 6,592
     - 6,627
     - pass, 94.12 GB/s read and write
   * - ``core_reset``
     - 4,182
     - 4,321
     - pass
   * - ``cfg_reset``
     - 2,255
     - 2,281
     - pass
   * - ``stale``
     - 7,337
     - 13,333
     - pass
   * - ``streams_full``
     - 11,361
     - 11,197
     - pass
   * - ``errors``
     - 1,605
     - 1,569
     - pass
   * - ``same_id``
     - failed at 93.80 GB/s
     - 8,625
     - pass, 94.12 GB/s
   * - ``write_gaps``
     - 5,102
     - 4,985
     - pass
   * - ``rready``
     - 6,745
     - 6,706
     - pass, 94.12 GB/s
   * - ``exhaustion``
     - 6,715
     - 6,731
     - pass
   * - ``latency``
     - 958
     - 972
     - pass, request 8 cycles and response 10 (7 and 9 before)
   * - ``fence``
     - 6,807
     - 9,569
     - pass
   * - ``timeout_dead_node`` (C1)
     - 3,693
     - 3,675
     - pass
   * - ``timeout_wrap`` (C2)
     - 9,801
     - 9,799
     - pass

With ``TIMEOUT_TICK`` at 0 the twelve base runs print every message on the
same cycle as on the base, as before. ``same_id`` now passes on both, and the
latency figures grew by one cycle each with the base's new registers. The
longer ``stale`` and ``fence`` runs are the base's new phases.

In ``timeout_dead_node``, node 21 is marked failed 2,040 cycles after its
bursts are queued, as before. 12 read and 4 write packets expire, one waiting
read expires and marks the node (``RD_TIMEOUTS`` 13, ``WR_TIMEOUTS`` 4), later
packets to it complete at issue in under 400 cycles, and traffic to it resumes
after the mark is cleared. The write and read back to the restored node
would show wrong data if the dropped write's beats had stayed in the W buffer.
In ``timeout_wrap``, the expired read tag stays out of use until 2,942 cycles
after it retired and is used again 12 times after that (9 before), and its
beat, sent 2,942 cycles after it retired, is dropped and counted. The run sent
2,619 bursts (2,625 before), and the tag's quarantine ended at cycle 8,032
(8,031 before).

The two new runs accept a tag generation that advanced by more than one
between two flits, because packets that complete at issue take a tag without a
flit. Each of the two new runs was seen to fail on a copy of the patched tree
of ea563c5 with the feature it covers taken out. Without the quarantine in the
allocator's search, ``timeout_wrap`` reported the expired tag reallocated 2,769
cycles before the end of its quarantine. Without the expiry of a credit wait,
``timeout_dead_node`` found ``DEST_FAILED`` at 0 and 10 reads still open after
12,000 cycles. Those copies are not kept.

The patch check refused the stale patch, and the growth check failed on the
grown report, as they must (``make timeout-tree-bad`` and
``make timeout-growth-bad``).

Run times
---------

On 4 threads, the two syntheses took 79 s together (base 37 s, revision 41 s
by the clock, 73 s and 87 s of processor time). Building the revision's bench
and its 14 runs took 25 s, and the base's 12 runs 23 s, each run on one
thread.

Not run
-------

The planned runs ``timeout_burst``, ``timeout_partial``, ``timeout_rready`` and
``timeout_fence`` are not written yet. The sign-off command's checks, the
equivalence check and every layout step have not been run on the revision, so
the utilization figure of the chapter's area rule is still unmeasured, and so
is its placed timing. No testbench run carries a late beat of an expired
packet into a released slot, so that case rests on the checks of the copies
of b86f626 described above.
