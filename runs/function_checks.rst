Function checks on the RTL
==========================

``signoff run signoff/rls_initiator.toml --only lock,design,bench,mutants``
on commit f829ef7 (STREAMS = 16), 12 minutes 38 seconds::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 33 s
  PASS  bench        16 of 16 items passed, 344 s
  PASS  mutants      2 of 2 items passed, 754 s
  figures: bench_read_gbps=94.12 bench_write_gbps=94.12 bench_cycles=6644
    bench_same_id_read_gbps=94.12 bench_rready_read_gbps=94.12
    bench_request_latency_cycles=7 bench_response_latency_cycles=9
    bench_rx_credit_turnaround_cycles=2

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Result
   * - read and write rate in the workload run
     - 94.0 GB/s each
     - 94.12 GB/s each, the most one 64-byte beat a cycle at 680 ps carries
   * - request accepted to first flit, idle block
     - 8 cycles
     - 7
   * - head-of-stream beat to R data, idle block
     - 10 cycles
     - 9
   * - mutants over all modules
     - 85% of 30
     - 27 caught (90%), 3 survived
   * - mutants in control logic
     - 70% of 20
     - 19 caught (95%), 1 survived

The bench runs in 3.7 to 5.9 seconds of simulation for all twelve runs.

``signoff run signoff/rls_initiator.toml --only coverage`` on the same commit,
6 minutes 55 seconds::

  PASS  coverage     3 of 3 items passed, 412 s
  lines_percent = 98.9, branches_percent = 97.2 (bar 90 each)

Surviving mutants, each answered by no test yet:

- ``u_stream_table.ar_behind_write``, its skid-register term stuck at 0. This
  term holds a fenced read behind a write of its ID that is still in the AW
  skid register; no run presents a fenced read while two earlier AWs of its ID
  wait ahead of lookup.
- ``u_read_releaser.g_stream[5].window`` never cleared. It shows only when the
  releaser reaches a beat of a wrapped arrival window before the beat truly
  arrives, which the traffic of the runs does not produce.
- ``u_reassembly_buffer.g_event[4]``'s clock-gate enable inverted. The fifth
  entry of the arrival queue is used only when five writes finish within a few
  cycles while reads hold their bank groups.
- ``u_stream_table.g_slot[6].slot_enable`` stuck at 1 (control). It only adds
  clock activity, which the ports cannot show.

Known weakness: the ``same_id`` run reaches 94.12 GB/s under the sign-off
command's build, but 93.80 GB/s with the project's own simulator build
(``make sim-same_id``, tools/sim.mk) and its default seed; seeds 2 to 5 give
94.09 to 94.12. In that run about 100 read packets are in the fabric on
average and the fabric has no beat due in 97 of the 3,000 measured cycles, so
the block keeps barely enough reads outstanding there. The cause was not
found.
