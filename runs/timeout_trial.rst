Trial synthesis of the completion-timeout revision
===================================================

The completion-timeout revision is kept as a patch on the base RTL
(``eco/completion_timeout.patch``). ``make timeout-synth`` copies the RTL,
testbench, reference model and design description into ``build/timeout/tree``,
applies the patch without fuzz, and synthesizes the copy with the base's own
synthesis script, libraries, constraints and settings. The base comes from
``make synth`` on the same commit. Both ran on 4 threads, and the synthesis
gives the same netlist at any thread count. The figures below come from the
base at commit 3328004 and the patch at commit 209dd3d, whose RTL is the same
as that of the patch's first commit a8e56ec.

Results
-------

Cell area and count are those of the synthesized netlist without the 22 SRAM
macros (24,809.9 um2 in both), because the outline's utilization rule counts
the standard cells against the free area. Flops are the kit's non-scan flops
at this stage.

.. list-table::
   :header-rows: 1

   * - Design
     - Standard cells
     - Registers
     - Cell area (um2)
     - Worst slack, synthesis estimate (ps)
   * - base
     - 128,864
     - 39,220
     - 20,211.4
     - -241.7
   * - revision
     - 136,901
     - 40,605
     - 21,280.5
     - -138.4
   * - growth
     - +8,037
     - +1,385
     - +1,069.1 (+5.29%)
     -

The growth of 5.29% is below the limit of 8.1% and the aim of 6% set in the
chapter on the revision. The 1,385 added registers are the 1,024 bits of
ageing and quarantine state, the tick counter and register, the two counters
and the 64 failure marks. The layout swaps every flop for its scan twin
(about 0.07 um2 more each), which adds about 2,670 um2 to the base and
2,760 um2 to the revision, so the growth at placement should come to about
5.1%. That figure is an estimate from the cell areas, not a layout run.

Neither worst path runs through the revision's logic. The 20 worst endpoints
of the revision lie in the read splitter, the write splitter's window compare
and the AR queue, as in the base, and the slack figures differ by the
synthesis estimate's spread rather than by the change.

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
  tag's quarantine mark when the head is loaded from its link, and drops any
  arrival for a slot that its stream has already released,
- a write that completes at issue for a failed destination passes the TX
  framer as a header without a flit, which takes its beats out of the W
  buffer in order.

The top module keeps the name ``rls_initiator``, because the synthesis script
and the testbench name it.

Testbench runs
--------------

``make timeout-sim-all`` builds the bench of the patched copy into
``build/timeout/tb`` and runs the twelve base runs and the two runs the patch
adds, at seed 1.

.. list-table::
   :header-rows: 1

   * - Run
     - Result on the revision
   * - the twelve base runs, ``TIMEOUT_TICK`` at 0
     - the same as on the base: every message on the same cycle, and
       ``same_id`` fails on both at 93.80 GB/s against 94.0
   * - ``timeout_dead_node`` (C1)
     - pass. Node 21 is marked failed 2,040 cycles after its bursts are
       queued, 12 read and
       4 write packets expire, one waiting read expires and marks the node,
       later packets to it complete at issue in under 400 cycles, and traffic
       to it resumes after the mark is cleared
   * - ``timeout_wrap`` (C2)
     - pass. The expired read tag stays out of use until 2,942 cycles after
       it retired and is used again 9 times after that, and its beat, sent
       2,942 cycles after it retired, is dropped and counted

The two new runs accept a tag generation that advanced by more than one
between two flits, because packets that complete at issue take a tag without a
flit. Each of the two new runs was seen to fail once on a copy with the feature it
covers taken out (the quarantine in the allocator's search, and the expiry of
a credit wait). Those copies are not kept.

Not run
-------

The planned runs ``timeout_burst``, ``timeout_partial``, ``timeout_rready`` and
``timeout_fence`` are not written yet. The sign-off command's checks, the
equivalence check and every layout step have not been run on the revision, so
the utilization figure of the chapter's area rule is still unmeasured.
