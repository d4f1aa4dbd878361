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
