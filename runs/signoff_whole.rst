Whole sign-off
==============

The sign-off command ran whole seven times on the base, each time on the RTL
frozen at 2b90c05: on run 23 and twice on run 25 it ended with SIGNOFF PASS,
the second time on run 25 under the release bars; the first four runs did not
end. On the completion-timeout revision it ran whole twice, on run T7, beside
the base's release run: the first was killed when the machine ran out of
memory, and the second had not ended when it was stopped (below).

Run 25 under the release bars
-----------------------------

``make signoff-base SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release`` (the target of
the sign-off run alone then, ``make signoff-run-base`` since 444cfd7), which ran
``signoff run signoff/rls_initiator.toml -j 6 --release``, ran in the main
checkout at 1646d0f (the Makefile's release option not yet committed; it is
in 7c97129) on run 25's build (final DEF SHA-256 071ae12dc591...), from
21:14 UTC for 4 h 18 min of wall time, beside run T7's layout and both of the
revision's whole runs. With ``--release`` the command refuses ``--record``
(``SIGNOFF ERROR: CI and releases compare figures with the record; write it
in a run of your own``) and compares the run's figures with those that
``runs/signoff.csv`` holds, which run 25's recorded whole run wrote. The
verdict lines as printed, with the notes left out::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 117 s
  PASS  placement    4 of 4 items passed, 149 s
  PASS  design       14 of 14 items passed, 181 s
  PASS  structure    7 of 7 items passed, 186 s
  PASS  grid         7 of 7 items passed, 363 s
  PASS  equiv        6 of 6 items passed, 1078 s
  PASS  crossings    4 of 4 items passed, 1236 s
  PASS  rtl          6 of 6 items passed, 1924 s
  PASS  lvs          7 of 7 items passed, 2450 s
  PASS  coverage     3 of 3 items passed, 2754 s
  PASS  bench        16 of 16 items passed, 2776 s
  PASS  electrical   13 of 13 items passed, 3322 s
  PASS  parasitics   3 of 3 items passed, 3332 s
  PASS  corners      11 of 11 items passed, 3348 s
  PASS  slack        42 of 42 items passed, 3349 s
  PASS  power        4 of 4 items passed, 3521 s
  PASS  macros       19 of 19 items passed, 4139 s
  PASS  gatesim      24 of 24 items passed, 4201 s
  PASS  ir           2 of 2 items passed, 4530 s
  PASS  routing      6 of 6 items passed, 6328 s
  PASS  drc          3 of 3 items passed, 7596 s
  PASS  mutants      2 of 2 items passed, 7905 s
  PASS  exceptions   3 of 3 items passed, 15438 s
  PASS  constrained  19 of 19 items passed, 15442 s
  PASS  clocks       16 of 16 items passed, 15443 s
  PASS  sdc          23 of 23 items passed, 15448 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       23 of 23 items passed, 0 s
  figures: bench_read_gbps=94.12 bench_write_gbps=94.12 bench_cycles=6630 bench_same_id_read_gbps=94.12 bench_rready_read_gbps=94.12 bench_request_latency_cycles=8 bench_response_latency_cycles=10 bench_rx_credit_turnaround_cycles=2 synth_cells=1.338e+05 die_area_um2=70018 core_area_um2=67720 cell_area_um2=27855 wire_length_um=1.9037e+06 power_mw=199.45 period_ns=0.68 setup_slack_ns=0.016747 hold_slack_ns=0.006752 timed_endpoints=1.7171e+05 exceptions=7 excepted_endpoints=64 max_delays_ns=0.68
  SIGNOFF PASS rls_initiator: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals the recorded run's, and ``record`` passed on all 23
items. The notes were those of the recorded run below: the SRAM paths and
the power and drop are estimates, the DRC deck ran on 148 of 736 windows
(109,279 markers in the 16 rules that stock blocks break), ASAP7 has no LVS
deck, and the mutant survivors are 13 and 104. The release bars add nothing
else for this design: ``signoff/pending`` is empty and no ``[[fault]]`` is
listed.

Run T7 of the revision, whole
-----------------------------

Both whole runs of the revision judged run T7 (final DEF SHA-256
b8f6d4abf3c1..., built by ``make timeout-final`` on 1646d0f; run records,
"Layout of the completion-timeout revision") in the main checkout's build,
with the configuration of 1646d0f, whose ``[frozen]`` start is run 25's
final DEF.

The first, ``signoff run signoff/rls_initiator_timeout.toml -j 6 --record``,
started at 21:56 UTC from a ``make -j2`` of the sign-off target and a chain
of the project's checks (an uncommitted form of 7c97129), 42 minutes after
the base's release run above. At 22:15 the kernel's out-of-memory killer
ended its main process, then resident at 16.2 GB, with the machine's used
memory at 46.7 GB of 48 (sampled every 30 s with ``free``): beside it ran the
base's run (main process 11 GB, two constraint audits of 4.0 and 2.3 GB, the
IR drop session 1.9 GB, DRC windows), the revision's own two timing sessions
(4.7 and 3.2 GB) and a Verilator build (1 GB), and the route check of run
T7 (4.5 GB). It had printed::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 187 s
  PASS  design       14 of 14 items passed, 211 s
  PASS  structure    7 of 7 items passed, 272 s
  PASS  grid         7 of 7 items passed, 355 s
  PASS  placement    4 of 4 items passed, 396 s
  PASS  frozen       4 of 4 items passed, 1177 s

The second, ``make signoff-timeout SIGNOFF_JOBS=4`` (then the target of the
sign-off run alone, ``make signoff-run-timeout`` since 444cfd7; ``signoff run
signoff/rls_initiator_timeout.toml -j 4 --record``), started at 22:18, 64
minutes after the base's release run, with nothing else beside it but that
run until 01:32, the revision's gate-level simulations and equivalence proof
(4 minutes, from 22:25), its views (16 minutes, from 01:39) and one short
timing session. The machine's used memory peaked at 44.5 GB at 22:44, and
the run's main process reached 18.0 GB. At four jobs its Verilator builds
(bench, coverage, the gate-level simulation and the mutants) held the slots
for hours: the bench check ended at 11,191 s, the timing sessions ran from
about 7,300 s, and the constraint audits began only at 01:30 (11,600 s),
where the base's begin about 2,800 s in and take about 3.5 hours. When
this record was written, at 02:35 UTC (4 h 17 min in), it had printed the
lines below, with the mutants, DRC and the constraint audits still running
or waiting; the session's end stops it before its audits can end::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  design       14 of 14 items passed, 187 s
  PASS  size         2 of 2 items passed, 223 s
  PASS  structure    7 of 7 items passed, 292 s
  PASS  frozen       4 of 4 items passed, 1175 s
  PASS  equiv        6 of 6 items passed, 2060 s
  PASS  grid         7 of 7 items passed, 2337 s
  PASS  lvs          7 of 7 items passed, 3551 s
  PASS  placement    4 of 4 items passed, 7349 s
  PASS  rtl          6 of 6 items passed, 7448 s
  PASS  crossings    4 of 4 items passed, 7591 s
  PASS  bench        16 of 16 items passed, 11191 s
  PASS  electrical   13 of 13 items passed, 11516 s
  PASS  parasitics   3 of 3 items passed, 11521 s
  PASS  slack        42 of 42 items passed, 11536 s
  PASS  corners      11 of 11 items passed, 11536 s
  PASS  coverage     3 of 3 items passed, 11816 s
  PASS  power        4 of 4 items passed, 11904 s
  PASS  macros       19 of 19 items passed, 12666 s
  FAIL  gatesim      22 of 24 items passed, 13445 s
          fail synth/test=errors,timeout_wrap: fails from seed3: BENCH FAIL: timeout_wrap, 1 errors, after: [     0] errors: core_clk 0.680 ns, cfg_clk 1.360 ns; see build/signoff/rls_initiator_timeout/gatesim/synth/run.test=errors,timeout_wrap.seed3.log
          fail final/test=errors,timeout_wrap: fails from seed3: BENCH FAIL: timeout_wrap, 1 errors, after: [     0] errors: core_clk 0.680 ns, cfg_clk 1.360 ns; see build/signoff/rls_initiator_timeout/gatesim/final/run.test=errors,timeout_wrap.seed3.log
  PASS  ir           2 of 2 items passed, 13447 s
  PASS  routing      6 of 6 items passed, 15272 s

``gatesim`` fails on one testbench run, ``errors,timeout_wrap``, from
stimulus seed 3, on the synthesized and on the final netlist alike: read tag
51 is sent twice with generation 15, which that run's check forbids (a tag's
generation may skip in the timeout tests but never repeat). The same run
fails on the patched RTL in sign-off's own RTL bench build with
``+verilator+seed+3``, with initial values of zeros, ones or random
(``+verilator+rand+reset+0``, ``1`` and ``2``); it passes with seeds 1 and 2
(random initial values) and 4 to 13 (zeros), and ``timeout_wrap`` alone
passes with seed 3 and with seeds 4 to 11.
The fault is therefore in the revision's RTL or its testbench, not in the
netlists. The project's own build of the revision's testbench (``make
timeout-sim-NAME SIM_SEED=N``), whose stimulus differs from sign-off's for
the same seed, passes seed 3 but fails ``timeout_wrap`` on 35 of seeds 1 to
240 and ``errors,timeout_wrap`` on 40, always with a read tag (42 to 53) sent
twice with one generation; ``make timeout-sim-timeout_wrap SIM_SEED=28`` is
the shortest reproduction (tag 51, generation 2, at cycle 6,660). The
testbench's runs use seed 1, which passes, so none of the project's runs had
shown it.

The cause is in the testbench's check, not in the RTL. On a scratch copy of
the patched tree with a monitor of the issue stage's read tag allocations
(not committed), seed 28 allocates tag 51 with generation 2 at one send,
then 15 times for one-beat error packets, which take a tag and advance its
generation but send no TX packet (generations 3 to 15, 0 and 1), and then
for a TX packet again with generation 2. The interface specification has
the generation advance by one at each allocation, modulo 16, as the RTL
does. In the timeout tests the testbench's ``check_generation`` allows skips
but flags a generation equal to the tag's last seen one, and it cannot see
the error packets' allocations, so 15 of them between two sends look like a
repeat. The check now bounds the advance by the packets that can take a
tag without a flit (run records, "Repairs of both revisions");
``signoff/pending`` lists the item until a whole run passes with it.

The ``ir`` check's own logs give the worst static drop: 19.3 mV on VDD
(2.76% of 0.7 V) and 16.8 mV on VSS (2.40%), against 2.35% and 2.31% on run
25; estimates, as the SRAMs' power is what their views and the
specification state.

Its slack check passed all 42 items. The worst paths in that check's
reports, func mode (shift reads the same hold and more setup): setup +3.4
ps at SS, +85.0 ps at TT and +126.1 ps at FF; hold +11.3 ps at SS, +14.6 ps
at TT and +6.7 ps at FF, equal to the route check's figures. The run wrote
no report figures and no ``runs/signoff.csv`` row, as it did not end.

Two whole runs side by side
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Jobs
     - Start, end (UTC)
     - Beside it
     - Machine's used memory at most
     - Outcome
   * - run 25, release bars
     - 6
     - 21:14, 01:32 (4 h 18 min)
     - run T7's layout on 8 threads until 21:50, then both revision runs
     - 33.8 GB with the layout; 46.7 GB and 44.5 GB with the revision's
       runs (below)
     - SIGNOFF PASS
   * - T7, first
     - 6
     - 21:56, 22:15
     - the base's run and the route check of T7
     - 46.7 GB
     - killed for memory after 19 minutes
   * - T7, second
     - 4
     - 22:18, not ended
     - the base's run until 01:32
     - 44.5 GB
     - 21 checks passed and one failed by 02:35; its constraint audits,
       begun at 01:30, cannot end within the session

Each run's main process holds 11 to 18 GB for the whole run, and each
timing session, constraint audit or routing window 2 to 7.5 GB, so two runs
in their first hours do not fit in 48 GB; at four jobs the second fits but
reaches its constraint audits, which run on one thread each for about 3.5
hours, only three hours in. ``make signoff`` therefore runs each revision's
sign-off alone, from its own target (``make signoff-base``, ``make
signoff-timeout``), each in a session of its own.

Run 25, whole
-------------

``signoff run signoff/rls_initiator.toml -j 8 --record``, the command of
``make signoff``, ran from a clean checkout of eff8561 with ``-D flow=``
naming a copy of run 25's final DEF, GDS and synthesized netlist as make
rebuilt them on eff8561 (final DEF SHA-256 071ae12dc591..., the same file
that make wrote again on 86f7057), and a ``--out`` folder of its own, from
15:33 UTC for 4 h 17 min of wall time, beside a CI rehearsal and the revision's
layout runs. It wrote ``runs/signoff.csv``. The verdict lines as printed,
with the notes but one left out::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  design       14 of 14 items passed, 125 s
  PASS  size         2 of 2 items passed, 154 s
  PASS  placement    4 of 4 items passed, 224 s
  PASS  structure    7 of 7 items passed, 257 s
  PASS  equiv        6 of 6 items passed, 624 s
  PASS  grid         7 of 7 items passed, 781 s
  PASS  bench        16 of 16 items passed, 791 s
  PASS  coverage     3 of 3 items passed, 924 s
  PASS  crossings    4 of 4 items passed, 972 s
  PASS  lvs          7 of 7 items passed, 1953 s
  PASS  rtl          6 of 6 items passed, 1975 s
  PASS  electrical   13 of 13 items passed, 3799 s
  PASS  parasitics   3 of 3 items passed, 3816 s
  PASS  corners      11 of 11 items passed, 3830 s
  PASS  slack        42 of 42 items passed, 3833 s
  PASS  gatesim      24 of 24 items passed, 4342 s
  PASS  macros       19 of 19 items passed, 4375 s
  PASS  power        4 of 4 items passed, 4712 s
  PASS  ir           2 of 2 items passed, 5599 s
  PASS  drc          3 of 3 items passed, 5978 s
  PASS  mutants      2 of 2 items passed, 6359 s
  PASS  routing      6 of 6 items passed, 6639 s
  PASS  exceptions   3 of 3 items passed, 15403 s
  PASS  clocks       16 of 16 items passed, 15406 s
  PASS  constrained  19 of 19 items passed, 15407 s
          note: timed by set_max_delay alone, with no port budget: cfg_rst_n, core_rst_n
  PASS  sdc          23 of 23 items passed, 15412 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       21 figures were written to runs/signoff.csv, not compared
  figures: bench_read_gbps=94.12 bench_write_gbps=94.12 bench_cycles=6630 bench_same_id_read_gbps=94.12 bench_rready_read_gbps=94.12 bench_request_latency_cycles=8 bench_response_latency_cycles=10 bench_rx_credit_turnaround_cycles=2 synth_cells=1.338e+05 die_area_um2=70018 core_area_um2=67720 cell_area_um2=27855 wire_length_um=1.9037e+06 power_mw=199.45 period_ns=0.68 setup_slack_ns=0.016747 hold_slack_ns=0.006752 timed_endpoints=1.7171e+05 exceptions=7 excepted_endpoints=64 max_delays_ns=0.68
  SIGNOFF PASS rls_initiator: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Run 23, whole
-------------

``signoff run signoff/rls_initiator.toml -j 8 --record``, the command of
``make signoff``, ran from a clean clone of c89f8fc with ``-D flow=`` naming
run 23's build folder (flow of 468aeaa, final DEF sha256 6c54ed1c22d2...)
and a ``--out`` folder of its own, with no other run on the machine, from
04:35 to 08:17 UTC: 3 h 42 min of wall time, 16.4 GB at most resident in one
process. It wrote ``runs/signoff.csv``. The verdict lines as printed, with
all notes but one left out::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 102 s
  PASS  placement    4 of 4 items passed, 134 s
  PASS  structure    7 of 7 items passed, 174 s
  PASS  design       14 of 14 items passed, 178 s
  PASS  grid         7 of 7 items passed, 179 s
  PASS  equiv        6 of 6 items passed, 525 s
  PASS  bench        16 of 16 items passed, 619 s
  PASS  coverage     3 of 3 items passed, 824 s
  PASS  crossings    4 of 4 items passed, 839 s
  PASS  lvs          7 of 7 items passed, 1777 s
  PASS  rtl          6 of 6 items passed, 2505 s
  PASS  electrical   13 of 13 items passed, 2768 s
  PASS  parasitics   3 of 3 items passed, 2775 s
  PASS  slack        42 of 42 items passed, 2790 s
  PASS  corners      11 of 11 items passed, 2790 s
  PASS  macros       19 of 19 items passed, 3141 s
  PASS  power        4 of 4 items passed, 3281 s
  PASS  gatesim      24 of 24 items passed, 3391 s
  PASS  ir           2 of 2 items passed, 4419 s
  PASS  drc          3 of 3 items passed, 5175 s
  PASS  mutants      2 of 2 items passed, 5466 s
  PASS  routing      6 of 6 items passed, 6033 s
  PASS  exceptions   3 of 3 items passed, 13278 s
  PASS  constrained  19 of 19 items passed, 13282 s
          note: timed by set_max_delay alone, with no port budget: cfg_rst_n, core_rst_n
  PASS  clocks       16 of 16 items passed, 13282 s
  PASS  sdc          23 of 23 items passed, 13285 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       21 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rls_initiator: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Among the notes that the run printed: the SRAMs' timing views are typical
only, so paths that touch them are estimates; their power is what Liberty
and the specification's figures state, so power and IR drop are estimates;
the DRC deck ran on 148 of the die's 736 windows and found 110,870 markers,
all in the 16 rules that stock blocks also break; ASAP7 has no LVS deck, so
the GDS's metal and vias were traced to the cells' pins and no device was
extracted; equivalence and the RTL check compared with ``scan_en`` = 0; the
mutant survivors are 13 and 104, as in run 22's run. ``record`` compares
nothing on a run that writes the file; a later whole run compares its
figures with these, within 2%.

The main figures of its report::

  synthesized cells        133,801 (133,395 logic, 40,989 registers)
  placed cells             179,329, cell area 28,152.6 um2 without the macros
  die, core                312.066 x 224.370 um (70,018.2 um2), 307.746 x 220.050 um
  wire                     1,913,463 um on M2 to M7, none on M1, M8 or M9; 2,069,392 vias
  power at TT, workload    200.5 mW, of which 129.1 mW in the SRAMs (estimate)
  IR drop, worst rail      2.37% (16.6 mV)
  clock                    latency 362.5 ps (core_clk, SS), skew 41.6 ps, port skew 26.4 ps,
                           clock slew 55.3 ps
  setup, hold              +6.8 ps (func, SS), +4.8 ps (func, FF)
  timed endpoints          171,710; 7 exceptions on 64 endpoints
  lines, branches          98.8%, 97.6%
  mutants                  96.7% of all, 95.0% of control

Earlier whole runs
------------------

The four runs before it did not end:

- on run 15 (flow of c943e4b), from 13:32 with ``-j 6``; the session ended
  before DRC, IR drop, power, gate-level simulation, routing, clocks and the
  record had finished;
- on run 18 (flow of 230eb37), from 18:04 with ``-j 8`` and ``--record``,
  beside other runs; every check but the constraint audits had ended when
  the work landed;
- on run 19 (flow of cfbd24f, the M8 and M9 straps at half the pitch), from
  19:48 with ``-j 6`` and ``--record``, beside CI's own run; every check but
  the constraint audits had ended when the work landed;
- on run 22 (flow of 2bac557, ``tx_valid`` behind a buffer), from 23:14 with
  ``-j 8``, ``--record`` and a patience of 5; after 133 minutes, with every
  check but the constraint audits ended, the kernel stopped the command for
  want of memory (46 of 47 GB in use, with a second sign-off run, the views
  and CI beside it). Its audits had by then traced about 1,550 of the 2,656
  data ports of their first pass.

The constraint audits behind the ``clocks``, ``sdc``, ``constrained`` and
``exceptions`` checks trace every port on its own, twice, in one
single-threaded session a mode, after the 46 minutes of timing sessions
that they wait for; the ``levels``, ``goals``, ``faults`` and ``record``
checks wait for them. In run 23's whole run the audits took from 0 h 46 min
to 3 h 41 min, 2.4 to 3.4 s a port. On the placed design, where the audits
trace alike ports together, ``signoff run --early`` passes ``sdc``,
``constrained`` and ``exceptions`` in CI.

Before its whole run, run 23 (flow of 468aeaa, a VDD strap on M8 below the
north edge) was judged by ``--only`` runs, one for grid, power,
electrical, slack, IR drop and routing, and one for the other layout checks.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 22, whole
     - Run 23, ``--only``
   * - lock, design, size, placement, structure, crossings, equiv
     - pass
     - pass
   * - bench, coverage
     - pass: 12 runs; 98.8% of lines, 97.6% of branches
     - same RTL and testbench; pass in CI
   * - mutants
     - pass: 29 of 30 caught (survivor 13), and 19 of 20 in control logic
       (survivor 104); both are argued equivalent in "Function checks on the
       RTL"
     - same RTL and testbench; pass in CI
   * - rtl
     - pass
     - not run (same RTL)
   * - grid, macros, lvs, parasitics, corners
     - pass
     - pass
   * - slack
     - pass, 42 of 42 (below)
     - pass, 42 of 42 (below)
   * - electrical
     - pass, 13 of 13: ``tx_valid`` has its buffer
     - pass, 13 of 13
   * - gatesim
     - pass: every test on the synthesized and the final netlist
     - pass: every test on the synthesized and the final netlist
   * - power
     - pass: 198 mW at TT on the sustained workload, 100% of the pins
       annotated
     - pass: 200.5 mW, 100% of the pins annotated
   * - ir
     - fail: 3.33% on VDD, 2.00% on VSS, against 3%
     - pass: 2.27% on VDD, 2.37% on VSS
   * - routing
     - pass: no router marker, open, short or net above M7
     - pass: no router marker, open, short or net above M7
   * - drc
     - pass: no marker outside the 16 rules that stock blocks also break
       (109,296 markers in those)
     - pass: no marker outside the 16 rules that stock blocks also break
       (110,870 markers in those)
   * - clocks, sdc, constrained, exceptions, levels, goals, faults, record
     - not ended
     - not run

The verdict lines of run 23's three ``--only`` runs (grid, power,
electrical, slack and IR drop; the other layout checks; routing alone, after
the first routing check had been stopped for want of memory)::

  PASS  grid         7 of 7 items passed, 284 s
  PASS  power        4 of 4 items passed, 2104 s
  PASS  electrical   13 of 13 items passed, 2213 s
  PASS  slack        42 of 42 items passed, 2220 s
  PASS  ir           2 of 2 items passed, 2466 s

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 92 s
  PASS  placement    4 of 4 items passed, 124 s
  PASS  design       14 of 14 items passed, 134 s
  PASS  structure    7 of 7 items passed, 153 s
  PASS  crossings    4 of 4 items passed, 465 s
  PASS  equiv        6 of 6 items passed, 539 s
  PASS  lvs          7 of 7 items passed, 1394 s
  PASS  macros       19 of 19 items passed, 2500 s
  PASS  gatesim      24 of 24 items passed, 2512 s
  PASS  parasitics   3 of 3 items passed, 2846 s
  PASS  corners      11 of 11 items passed, 2852 s
  PASS  drc          3 of 3 items passed, 4110 s

  PASS  routing      6 of 6 items passed, 1709 s

Timing
------

Worst slack at each mode and corner, in ps, from the reports of the slack
check (run 23: its whole run)::

           corner   run 19 setup   hold   run 22 setup   hold   run 23 setup   hold
  func     SS           +3.8     +11.2         +10.2     +14.3          +6.8     +19.2
  func     TT          +82.2      +7.6         +85.0     +10.0         +79.3     +12.6
  func     FF         +126.1      +0.7        +127.3      +0.3        +119.9      +4.8
  shift    SS         (not kept)   +11.2        +385.2     +14.3        +459.5     +19.2
  shift    TT         (not kept)    +7.6        +470.6     +10.0        +522.0     +12.6
  shift    FF         (not kept)    +0.7        +516.8      +0.3        +555.1      +4.8

In the shift mode the worst setup path is ``core_rst_n``'s ``set_max_delay``
to the reset synchronizer; its worst clocked path has +6,390.3 ps (run 22)
and +6,541.4 ps (run 23) at SS. The shift rows of this table's earlier
version gave other clocked figures (+6,648.5 and +6,675.8 ps at SS) that the
reports do not show, and run 19's reports were not kept to read them again.

On all three runs the worst setup path at SS runs from ``s_axi_rready`` to
the enable of the R head's clock gate, and the worst hold at FF is a scan
path between registers of the W buffer or the issue stage's tag maps. Run
22's +0.3 ps of hold at FF meets with almost nothing to spare; run 23 keeps
+4.8 ps there and +6.8 ps of setup at SS. Flat timing at a top may read hold
inside the block a few ps worse than the block alone (integration notes).
Paths that touch the SRAMs rest on their typical-only views and are
estimates.

IR drop
-------

The drop is static, at the sustained workload's power at TT, with each
supply fed over its M9 pins. Run 16 and run 18 have M8 and M9 strap pairs
every 21.6 um (14 pins on VDD, 15 on VSS)::

  run 16   fail drop/VDD: 3.7096 % (at most 3), 26 mV at u_read_releaser.u_link_ram.u_macro (69.61, 159.36)
           fail drop/VSS: 3.5591 % (at most 3), 24.9 mV at u_read_releaser.u_link_ram.u_macro (69.61, 158.976)
  run 18   fail drop/VDD: 3.8191 % (at most 3), 26.7 mV at load_slew19270 (44.172, 221.13)
           fail drop/VSS: 3.5511 % (at most 3), 24.9 mV at u_read_releaser.u_link_ram.u_macro (69.61, 158.688)

Run 19 halves that pitch (29 pins on each net)::

  run 19   pass drop/VDD: 2.9329 % (at most 3), 20.5 mV at clkbuf_12_5__f_core_clk (113.778, 221.67)
           pass drop/VSS: 1.998 % (at most 3), 14 mV at clkbuf_12_36__f_core_clk (199.368, 221.94)
  run 22   fail drop/VDD: 3.3299 % (at most 3), 23.3 mV at clkbuf_12_5__f_core_clk (113.778, 221.67)
           pass drop/VSS: 1.9954 % (at most 3), 14 mV at clkbuf_12_36__f_core_clk (199.368, 221.94)

The worst VDD cells of runs 19 and 22 stand in the top rows, above the M8
pattern's last VDD strap, 9.25 um below the core's north edge; only that
pair's VSS strap fits above it. Run 23 adds one VDD strap on M8, 5.25 um
below the edge (run records, "Routing the full design")::

  run 23   pass drop/VDD: 2.272 % (at most 3), 15.9 mV at rebuffer23073 (199.017, 221.67)
           pass drop/VSS: 2.3734 % (at most 3), 16.6 mV at clkbuf_leaf_156_core_clk (246.672, 221.4)

The SRAMs' power is what their Liberty states plus the specification's
figures for analysis (129.1 mW of the 200.5 mW in run 23), so the drop is an
estimate.

DRC
---

ASAP7 has no sign-off deck; the command runs the flow's KLayout deck on 148
of the die's 736 windows of 10 um and judges only the rules that a stock
block does not break. Runs 16, 18, 19, 22 and 23 found no marker outside
those rules (run 16 with ``-j 10`` in 28 minutes; run 23's layout checks
with ``-j 6`` ended DRC 69 minutes after they started, beside other runs).
V7.M8.AUX.2 doubled with the denser M8 straps of run 19; run 23, with one
more VDD strap on M8, has 372 more of them than run 22.
The markers in them, on run 23's windows::

  V5.M6.AUX.2   30,151
  V7.M8.AUX.2   21,294
  V4.M5.AUX.2   18,867
  M1.S.2        12,039
  LIG.S.4-5     12,026
  V2.M3.AUX.2    7,863
  M4.S.5         6,510
  M5.S.5         1,890
  V0.S.1            77
  LIG.LISD.S.7      56
  M4.S.3            46
  M4.S.4            26
  GATE.S.1          11
  V1.S.4             8
  LIG.SDT.S.8        4
  GATE.ACTIVE.S.4    2

Run 15
------

The first whole run, on run 15, passed lock, design, bench, coverage, size,
equiv, rtl, crossings, placement, grid, macros, lvs, parasitics, corners and
slack (func SS setup +5.7 ps, func FF hold +4.7 ps). It failed electrical
(``cfg_rst_n`` without a port buffer; seven pins of the ``scan_en`` tree at
0.361 ns of slew against 0.32 ns) and structure (29 inputs that drive
nothing). Run 16 keeps every lone input buffer through the later repairs and
repairs the nets of ports under case analysis as well
(``flow/port_buffers.tcl`` with the tool's hook in ``tools/hooks/``), and the
29 inputs, which the interface specification now says the block does not
read, are listed under ``[[allow]]`` with that reason. Run 16 passed slack,
electrical and structure.
