Function checks on the RTL
==========================

``signoff run signoff/rls_initiator.toml --only lock,design,bench,mutants``
on commit 1d12498 (STREAMS = 16), which includes the register stage on the R
beat, the second TX flit register and the seventh R queue entry::

  PASS  design       14 of 14 items passed, 11 s
  PASS  bench        16 of 16 items passed, 326 s
  PASS  mutants      2 of 2 items passed, 691 s
  figures: bench_read_gbps=94.12 bench_write_gbps=94.12 bench_cycles=6630
    bench_same_id_read_gbps=94.12 bench_rready_read_gbps=94.12
    bench_request_latency_cycles=8 bench_response_latency_cycles=10
    bench_rx_credit_turnaround_cycles=2

The same command on commit c1ea342, with the testbench phases below::

  PASS  design       14 of 14 items passed, 13 s
  PASS  bench        16 of 16 items passed, 526 s
  PASS  mutants      2 of 2 items passed, 842 s
        note: all: set aside by rule, without proof, and redrawn: 8, 13. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
        note: survivor 104 (control): rtl/stream_table.sv:189: u_stream_table.g_slot[6].slot_enable stuck at 1

Over all modules the check proves 3 mutants equivalent, sets some aside by
its own rule and counts 30, and in control logic it counts 20. The draw was
the same on every run here, except that on c1ea342 the check set mutant 13
aside and counted mutant 34 (``u_stream_table.aw_fence_stall`` stuck at 1,
caught) in its place. On 904b3fa, which has the same testbench but for the
fence sweep's end, mutant 13 was counted and survived, so that run caught 29
of 30. The bench check's time rose from 326 to 526 s with other builds
running beside it, while the twelve runs themselves take 7.1 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - 1d12498
     - c1ea342
   * - read and write rate in the workload run
     - 94.0 GB/s each
     - 94.12 GB/s each
     - 94.12 GB/s each
   * - request accepted to first flit, idle block
     - 8 cycles
     - 8
     - 8
   * - head-of-stream beat to R data, idle block
     - 10 cycles
     - 10
     - 10
   * - mutants over all modules
     - 85% of 30
     - 27 caught (90%), 3 survived
     - 30 caught (100%), mutant 13 set aside
   * - mutants in control logic
     - 70% of 20
     - 19 caught (95%), 1 survived
     - 19 caught (95%), 1 survived
   * - run time of the twelve runs in the sign-off build
     - 40 s
     - 5.7 s
     - 7.1 s

Both latencies now sit exactly at their bounds. On f829ef7 they were 7 and 9
cycles, and the register stages of 1d12498 took the margin.

Surviving mutants
-----------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - 1d12498
     - 904b3fa and c1ea342
     - Test or reason
   * - 31, the skid register term of ``u_stream_table.ar_behind_write`` stuck
       at 0
     - survived
     - caught by ``fence``
     - New phase: a write whose W data comes 120 cycles late stalls the AW
       channel, writes of other IDs and one of the fence's ID queue behind
       it, and the fenced read is presented once that write is accepted.
       Each round adds one write in between, until the fence's write is no
       longer accepted before the late W data (four in between on this
       RTL). With three in between the write sits in the skid register at
       lookup. The existing barrier check then reports the read's packet
       leaving before the write's acknowledge.
   * - 23, the clock-gate enable of AR queue entry 3 inverted where it
       clears ``u_axi_slave_port.ar_queue_older[2][3]``
     - survived
     - caught by ``same_id``
     - New phase: eight reads of one ID wait behind a fence in the AR queue,
       placed once in entry order and once from the top entry down (seven
       fenced reads of other IDs hold the entries below and leave one at a
       time), and the fence is then released. The reads must leave in AR
       order, which checks every off-diagonal age bit. The mutant sends a
       read before its packet leaves on TX.
   * - 13, the clock-gate enable of ``u_reassembly_buffer.g_event[4]``
       inverted
     - survived
     - survived on 904b3fa, set aside on c1ea342; equivalent
     - Entry 4 is read only while five events wait. A k-induction proof on
       the reassembly buffer (``tb/formal/arrival_queue_depth.sby``, one
       second) shows that at most three ever wait, given that the releaser
       reads one bank group a cycle and the RX parser pushes only into a
       group whose second entry is free. The same proof with a bound of two
       fails at step 9, so the assumptions are not vacuous. Entries 3 and 4
       are never valid, and no port can show this mutant.
   * - 104, ``u_stream_table.g_slot[6].slot_enable`` stuck at 1
     - survived
     - survived, equivalent
     - With the gate always open, the counts, group and hold registers of
       the slot load their own values, because every term that changes them
       is already in the enable. Only the slot's ID register differs, and
       only while the slot is free, where it follows the ID being looked up.
       Every use of it is qualified by the slot's valid bit, and at
       allocation both versions load the same ID. The mutant adds clock
       activity and nothing else.

The survivors listed for f829ef7 came from a different draw. Of them, the
arrival window of one stream never cleared is now exercised by a third new
phase in ``stale``: each ID keeps its own stream slot with two writes open and
sends 64 four-beat reads one at a time, so that every arrival slot of every
stream slot is taken twice by a read that heads its stream before its beats
arrive, the second time with the beats 20 cycles apart. In the project's own
simulator build, every one of 48 single arrival bits drawn at random and left
uncleared fails the ``stale`` run; of five such bits tried on the earlier
testbench, two passed all twelve runs. This was not repeated under the
sign-off command's build. The arrival queue and stream slot clock gates of
that list are the two equivalent mutants above.

Survivors on the mended RTL
---------------------------

``make function`` on d4a97ff left mutants 34 and 103 alive, and mutant 13,
the arrival queue gate above, survives on the mended RTL too. Mutant 34
changes what the block reports, and the new test ``quick_error`` catches it.
Mutants 13 and 103 are equivalent, and ``make formal`` now proves the facts
that each argument rests on. The mutant check of the sign-off command was not
run again, so its own verdict on the new testbench is still to come.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Before
     - Now
     - Test or proof
   * - 34, the index of ``context_buffer_log[1]`` in the context log forward
       of ``rtl/read_releaser.sv`` (line 751) changed
     - survived every run
     - caught by ``quick_error`` on seeds 1 to 40
     - ``exhaustion,quick_error``
   * - 103, ``u_stream_table.g_slot[6].slot_enable`` stuck at 1
       (``rtl/stream_table.sv``, line 179)
     - survived, argued equivalent
     - proved equivalent
     - ``tb/formal/stream_slot_gates.sby``
   * - 13, the enable of ``u_reassembly_buffer.g_event[4].u_event_gate``
       inverted (``rtl/reassembly_buffer.sv``, line 275)
     - survived, argued equivalent
     - proved equivalent, with the releaser's side of the bound proved too
     - ``tb/formal/arrival_queue_depth.sby``,
       ``tb/formal/bank_read_order.sby``

Mutant 34 takes a read's log, its node and remote address, from the wrong
entry when the read is released while its context still waits in the second
entry of the context write buffer. The log then shows the other buffered
read's address, or zero when the index points past the array. The mutation
is recorded both as bit 0 and as bit 1 of the constant, so both were tried. The
buffer holds two entries only while the releaser reads a context in every
cycle, and the read must come back before that train ends. No run did this:
a probe in a scratch copy of the RTL saw no forward from the second entry in
any of the twelve runs at seed 1. ``quick_error`` holds RREADY low while 48
single-beat error bursts of 12 IDs wait in the releaser, releases R, and
sends two reads that the fabric answers a cycle after the header, the second
with its beat in error. Each of its 16 rounds starts the two reads a cycle
later in the train and compares ``ERR_LOG``, ``ERR_ADDR_LO`` and
``ERR_ADDR_HI`` with the errored packet's header. The probe saw the forward
from the second entry in all 16 rounds. With either mutation applied by hand
to a scratch copy, the run fails on each of seeds 1 to 40::

  [  7303] ERROR quick_error: round 0: ERR_ADDR_LO 0x00000000, expected 0x00040040
  [  7583] ERROR quick_error: round 1: ERR_LOG 0x002a0001, expected VALID, node 1 and tag 42
  BENCH FAIL: quick_error, 13 errors

The RTL passes ``exhaustion,quick_error`` on the same seeds, in the base and
in the completion-timeout revision.

Mutant 103 opens slot 6's clock gate in every cycle. The slot's counts, group
and fence holds then load their next state, which equals their present one
in every cycle whose enable is low, because each term that changes them
(``ar_select``, ``aw_select``, ``rd_done``, ``wr_done``, ``hold_vector`` and
the local reset) is in the enable. The slot's ID register differs. It follows
the looked-up ID in every cycle while the slot is free, where the gated
version holds it. Every use of that register is masked by ``slot_valid``
(``ar_hit_vector``, ``aw_hit_vector``, and ``held_vector`` through
``release_slot``), and at allocation the select opens the gate in both
versions, which then load the same ID. ``stream_slot_gates`` proves this for
all 16 slots at once. It compares the table with ``scan_en`` low against a
copy with ``scan_en`` high, whose slot gates are all open, models the clock
gate with its latch, and shows equal outputs in every cycle after reset for
any inputs (k-induction, 14 s). A copy of the table whose ID register also
loads while the slot is valid fails the same proof on the outputs.

Mutant 13 loads arrival queue entry 4 in every cycle without a hit, and not
in the cycle of a hit. Entry 4 is read only by entry 3 when the fifth event
moves up (``event_valid[4]``, at least five events waiting), and the
``arrival_*`` outputs come from entry 0. So a test would need five waiting
events, which the queue's comment allows as an upper bound but which never
occur. ``arrival_queue_depth`` proves that at most three wait, assuming that
the releaser reads one bank group a cycle, only a group it named on
``bank_read_next`` in the cycle before, and that the RX parser pushes a beat
only into a group with room. ``bank_read_order`` proves the first two on the
read releaser itself (any inputs and resets, 4 s), and would fail if the
releaser named no group between runs. The third holds by construction,
because the parser's ``beat_valid`` requires ``beat_ready[head.rd_beat]`` and
``beat_offset`` is ``head.rd_beat``. The probe above saw at most three events
waiting in the twelve runs, so the bound is also reached.

As a check of both equivalences at the ports, a scratch copy of the testbench
printed every output of the block at each ``core_clk`` edge. The twelve runs
on seeds 1, 2, 3, 5 and 8, about 697,000 cycles in all, gave identical traces
for the RTL and for mutants 13 and 103. In the same comparison at seed 1,
mutant 34 changed only the run that holds ``quick_error``.

The sign-off command's bench, coverage and mutant checks were not run with
``quick_error``, nor were the gate-level runs that include it.

Coverage
--------

``signoff run signoff/rls_initiator.toml --only lock,design,bench,coverage``
on c1ea342, and with the same figures on 904b3fa::

  PASS  bench        16 of 16 items passed, 514 s
  PASS  coverage     3 of 3 items passed, 546 s
  lines 98.819 % (at least 90), 1506 of 1524 covered
  branches 97.565 % (at least 90), 561 of 575 covered

On f829ef7 the same check gave 98.9% of lines and 97.2% of branches. The
uncovered lines are mostly forwarding paths of the link and context buffers
in the releaser and the write retire unit, and the saturation of
``DROPPED``.

Known weakness
--------------

On f829ef7 the ``same_id`` run reached 94.12 GB/s under the sign-off command's
build but 93.80 GB/s with the project's own simulator build (``make
sim-same_id``, tools/sim.mk) and its default seed. On 1d12498 and on c1ea342
both builds give 94.12 GB/s there. The cause of the earlier shortfall was not
found, so the margin of that run remains thin.

The three new phases check order and data at the ports only. That they reach
the intended internal state was confirmed on 1d12498 with internal probes (the
write in the AW skid register at the fenced read's lookup, the AR queue
entries written from the top down) and with emulated faults (arrival bits
left set). A later change to the pipeline depths may move that state without
any check failing, so repeat the mutant check after such a change.
