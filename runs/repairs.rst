Repairs of both revisions
=========================

Four faults were found in the routed design of both revisions and mended in
the RTL and the testbench (design review, R1 to R4), and the block's share of
the static drop was cut from 3% to 1.5% per rail (R5). The mend of R4 brought
a fifth fault in the revision's ageing (R6), which was mended in turn. Each RTL mend has a
testbench run that fails on the RTL before it and passes after it. Run 26 is
the base on the mended RTL, and runs T8 to T10 the completion-timeout
revision on it, T10 with every mend.

Mends and their runs
--------------------

The runs below were made with the project's own simulator build at the
680 ps period, stimulus seed 1 unless a range is given.

.. list-table::
   :header-rows: 1

   * - Case
     - Cause
     - Mend
     - Run, before
     - Run, after
   * - R1, fence order
     - ``stream_table`` set fence groups at lookup, and the AR and AW
       channels reach lookup at different times, so a later request of an
       ID on one channel could join the group ahead of a fenced request on
       the other
     - the AXI4 port offers a head for lookup only when no earlier request
       of its ID waits on the other channel, where either has the fence bit
       (12 flops)
     - ``fence_order`` fails on seeds 1 to 16 (arrangements 0, 4 and 6: a
       later request of the fenced ID leaves before the acknowledge of a
       write ahead of the fence)
     - passes on seeds 1 to 40, base and revision
   * - R2, AXI4-Lite outputs in reset
     - the readies were registered from the synchronizers' outputs, one
       ``cfg_clk`` edge late, and the response valids cleared with the
       re-registered reset
     - readies gated with both synchronizers' outputs at once, ``core_rst_n``
       through a synchronizer of its own on ``cfg_clk``; BVALID and RVALID
       gated with the configuration one
     - ``lite_reset`` fails on seeds 1 to 16 (readies at 1 at the first edge
       of either reset, BVALID at 1 during a configuration reset)
     - passes on seeds 1 to 40, base and revision
   * - R3, read rate
     - the releaser's grant was held while a link or context write waited in
       a full buffer, and a full bank-group write queue refused a beat in a
       cycle in which it wrote, so the RX head waited
     - the releaser keeps granting, a read packet waits at issue for room in
       those buffers, and a full bank-group queue takes a beat when its write
       is sure to fire (7 flops)
     - ``read_rate`` 93.93 GB/s, ``read_rate_ordered`` 93.92 GB/s
     - 94.04 and 94.12 GB/s, base and revision
   * - R4, expiry race (revision)
     - the expiry marked the stream's head before the arrival bit of a beat
       that had passed the generation check was set
     - a read expiry waits, with the RX queue and the walk held, until every
       passed beat has set its arrival bit
     - ``timeout_race`` fails on seeds 1 to 40
     - passes on seeds 1 to 40
   * - R6, ageing bounds (revision)
     - R4's mend held the expiry walk at each read expiry while passed beats
       still had to set their arrival bits, about 3 cycles each under load,
       and the walk's visit ages a tag, so a tag issued just before a
       delayed visit was aged at once and expired at the next tick
     - the walk is never held; a read expiry clears the tag's expected beats
       at the visit and sets a notice flag if the packet still misses a
       beat, and a pointer serves the flags, holding the RX queue, once no
       passed beat waits for its arrival bit (about 270 flops)
     - ``timeout_bounds`` fails on seeds 1 to 20 (seed 1: a beat checked
       1,481 cycles after its issue is dropped; worst, an R beat returned
       as missing 933 cycles after its header at a ``TIMEOUT_TICK`` of 1,024)
     - passes on seeds 1 to 20; every revision run passes on seeds 1 to 8

The fixed latencies hold after every mend: ``latency`` reads 8 cycles from
request to flit and 10 from head beat to R on both revisions, and
``workload``, ``same_id`` and ``rready`` read 94.12 GB/s.

``read_rate`` picks the out-of-order beat at random, so its figure depends on
the stimulus seed. Over seeds 1 to 40 on the mended RTL it passes on 35 and
reads 93.96 to 93.99 GB/s on seeds 4, 25, 27, 35 and 38. A model of an ideal
releaser, run in a scratch copy of the testbench and not committed, returns
any ID's next beat 10 cycles after its arrival with no other limit. On the
arrivals of those five seeds it idles R for 24 to 34 of the 20,000 cycles,
and more than 25 idle cycles is below 94.0 GB/s, so those seeds' traffic
alone keeps the rate below the limit. Over all 40 seeds the block idles 2.5
cycles more than that model on average. The registered run uses seed 1.

The revision's testbench checked that a read or write tag never goes out
twice with one generation. Error packets allocate a tag and advance its
4-bit generation without a flit, so 15 of them between two sends wrap the
generation legally, and ``timeout_wrap`` failed on 35 of seeds 1 to 240
(``errors,timeout_wrap`` on 40). The check now bounds the advance between two
sends of a tag by the packets that can have taken it without a flit, and
judges a reuse only where that bound is below 16. Both runs pass on all 240
seeds. With the issue stage's generation made not to advance, in a scratch
copy of the RTL, every registered run of the revision fails on the check.
``timeout_wrap`` alone judges none of its reuses, because about 32 error
packets hold tags at any time there, so that run by itself would not catch a
generation that never advances.

Power grid
----------

The drop's parts were found with the router's own drop analysis, fed with
the sign-off command's instance powers of run 25 and of run T7 (its
``power/instances.tsv``) and the specification's macro powers, on each
layout's database with its grid built anew. On the grid of run 25 it reads
2.31% on VDD and 2.38% on VSS against sign-off's 2.35% and 2.31%, and on T7
2.77% and 2.48% against 2.76% and 2.40%. With one layer's or via's
resistance set near zero at a time, on run 25:

.. list-table::
   :header-rows: 1

   * - Made ideal
     - VDD, VSS (%)
   * - none
     - 2.31, 2.38
   * - M1, M2 rails and V1
     - 1.77, 1.48
   * - V2 to V4 (rails to M5)
     - 2.00, 1.98
   * - M5
     - 1.62, 1.49
   * - M6
     - 2.03, 2.12
   * - M7
     - 1.98, 2.23
   * - M1 to V5 together
     - 0.85, 0.51
   * - M6 to M9 together
     - 1.63, 1.95

The worst cells stand at the north ends of the channels between the bank
macros, where the logic draws the most power of the die (up to 0.9 mW in a
20 um square), and at the link and context macros. Denser M5 straps, which
shorten the rails' run to a via stack, and denser M7 straps were tried:

.. list-table::
   :header-rows: 1

   * - Grid
     - Drop, T7's currents (VDD, VSS)
     - Base layout
     - Revision layout
   * - run 25's: M5 pairs of 0.12 um every 5.4 um, M7 every 10.8 um
     - 2.77%, 2.48%
     - run 26: routed clean, +8.0 ps; sign-off's ``ir`` 2.22% on VDD (at
       the read link macro) and 2.53% on VSS
     - T7 (old RTL): 2.76%, 2.40%
   * - 1: M5 pairs of 0.216 um every 3.6 um, M5 straps over the macros
       0.216 um, M7 every 5.4 um (b6c2019)
     - 1.02%, 0.84%
     - routed clean; sign-off's ``ir`` 1.23% on VDD (at the read link
       macro) and 0.85% on VSS; setup -34.6 ps on the mended RTL
     - 1,523 router markers left, M6 shorts at the south ends of the bank
       channels
   * - 2: as 1 with M5 pairs of 0.12 um
     - 1.30%, 1.15%
     - 68 router markers on the mended RTL (M6, the same channel ends)
     - 3,305 router markers, the same places
   * - 3: run 25's with M7 every 5.4 um and extra M5 pairs of 0.216 um only
       above a height, cut by a script after the grid is built (trial only)
     - above 100 um: not yet connected in the analysis; above 60 um: 1.26%,
       1.51%
     - not laid out
     - not laid out
   * - 4: run 25's, with extra M5 and M6 pairs from the north bank row up,
       three extra M7 pairs over the context SRAMs and M5 pairs every
       1.35 um over the narrow SRAMs (378f2e9)
     - 1.21%, 1.25% (run 26's currents and placement)
     - routed clean; sign-off's ``ir`` 1.62% on VDD (south end of bank 0's
       channel, grid unchanged there) and 1.46% on VSS; setup -1.2 ps
     - global route only (below)

The bank channels' south ends are where the revision's global route already
overflowed most on run 25's grid, and the extra M5 straps and their vias
take the tracks that the wires into the bank macros' pins need there. The
drop stays above the 1.5% share on both revisions on run 25's grid, which
run 26 and T8 keep.

Grid 4 is built by pdngen alone. On run 26 the worst cells stood at the north
ends of the north bank channels (15.2 mV on VDD and 17.4 mV on VSS in the
analysis), where the rows lie between macros and reach only one or two M5
pairs, so the rails' run to a via stack and the M5 run to the last M6 strap
dominate there (each made ideal took 5 to 7 mV off). At the context and link
SRAMs M5, M6 and M7 each took 5 to 6 mV off. Extra M5 pairs stand midway
between the core's from the north bank row (138.192 um) up. pdngen stops
each one at a temporary M5 obstruction below that row, which the grid's
cleanup hook removes, so no piece is left floating and the shapes below
138 um equal run 26's apart from the three M7 pairs at x 52.8, 63.6 and 74.4 um.
Extra M6 pairs stand midway between the core's in the same band. Checked
with the open tool's analysis on the DEF, which reproduces sign-off's 2.22%
and 2.53% on run 26, the new grid on run 26's placement reads 1.43% on VDD
and 1.36% on VSS. The worst cell is then in the south end of bank 0's channel
at 10.0 mV, as on run 26, where the grid was left alone.

The base laid out with grid 4 (synthesis of run 26, every later stage
rebuilt on 4 threads) routed with no router marker. Global route left more
overflow at the south end of bank 1's channel than run 26 (511 overflowed
gcells there, 895 tracks, against 6 and 7), though no marker remained after
detailed routing. The route check and sign-off read::

  FAIL setup slack -1.2 ps at the slow corner (the repair read -2.2 ps)
  PASS hold slack 22.3 ps at the slow corner (the repair read 22.0 ps)
  PASS setup slack 123.6 ps at the fast corner (the repair read 123.9 ps)
  FAIL hold slack 4.3 ps at the fast corner is below the top's margin of 6 ps
  fail setup/func/SS: -0.001232 ns (at least 0), tx_credit to u_tx_framer.credits[5]$_DFF_P_/D
  fail drop/VDD: 1.6219 % (at most 1.5), 11.4 mV at clkbuf_leaf_191_core_clk (113.508, 61.83)
  drop/VSS: 1.46 %, 10.2 mV

.. list-table::
   :header-rows: 1

   * - Base
     - Run 26 (grid of run 25)
     - Grid 4
   * - Router markers
     - 0
     - 0
   * - Setup at SS, route check
     - +8.0 ps
     - -1.2 ps
   * - Hold at FF, route check
     - +6.1 ps
     - +4.3 ps
   * - Workload power
     - 196 mW
     - 200.4 mW
   * - Drop, sign-off (VDD, VSS)
     - 2.22%, 2.53%
     - 1.62%, 1.46%

The VDD figure now comes from the middle of bank 0's south channel, where the
new placement put more power than run 26's and the grid is that of run 25.
On this layout's own currents the open tool's analysis reads 1.40% on VDD,
VSS unchanged, with the extra M5 pairs run down to 30 um, which keeps the
lowest 28 um of the channels as they are. That form has not been laid out.

The revision with grid 4 (the committed patch, synthesized afresh) was run to
global route. Its global route reads -24.9 ps of setup after the repair with
175,531 cells, and leaves 73 overflowed gcells (88 tracks) at the south ends
of the bank channels, 64 of them in bank 1's; its tightest place is
(116.3, 33.1) um at 127%, and the worst M6 cut across the bank rows takes
2,834 of 2,624 tracks. Its detailed route was not run. The base's placement
differs from run 26's, so these figures cannot be set against T8's as the
effect of the grid alone.

Three grids that differ in kind have now missed the share on a laid-out
layout with timing met on both revisions: the dense grid of b6c2019 met it
on the base but cost 34.6 ps of setup there and left the revision
unroutable, the same with narrower M5 straps left router markers in both,
and grid 4 left VDD at 1.62% with setup missed by 1.2 ps. What limits each
is the same. The drop is spread over the bank channels and the SRAMs, and
the straps that remove it take the M5 and M6 tracks that the wires into the
bank macros' pins need at the channels' south ends, where the revision,
with 8% more cells in the same outline, is already the most crowded. Both
revisions keep run 25's grid, and the miss stays in ``signoff/pending``
with its figures. Grid 4 runs at 378f2e9 (``make final`` there), outside
the build and CI.

Layouts
-------

Run 26 is the base on the mended RTL with run 25's grid (commit 4f140f6 for
the flow, RTL of c430c83, which later commits leave unchanged). ``make final`` built it twice, in the main build
and in a second checkout, with the same final DEF (SHA-256
``1ef6168c8b42``); its final database is ``ac88066e1bbe``. The route check
passes every item::

  PASS no router DRC violations
  PASS SLVT is 10.2% of 168573 cells
  PASS setup slack 8.0 ps at the slow corner (the repair read 5.7 ps)
  PASS hold slack 16.0 ps at the slow corner (the repair read 15.6 ps)
  PASS setup slack 134.9 ps at the fast corner (the repair read 131.0 ps)
  PASS hold slack 6.1 ps at the fast corner (the repair read 8.3 ps)
  PASS hold slack at the fast corner keeps the top's margin of 6 ps

Run T8 is the revision on the mended RTL from run 26's final database. Its
global route reads -198.6 ps of setup after the repair (T7: -159.9 ps), with
182,697 cells (T7: 175,571 routed), and its tightest place is the south end
of the channel beside bank 1 (139% of what detailed routing can fill at
(147.1, 17.1) um). Detailed routing left 59 markers, 49 of them M6 shorts,
every one at the south end of the channel between bank 1's two macro
columns (x 140 to 170 um, y 0 to 30 um), so the flow stopped before the
closing repair and made no final database::

  Violations left: 49 Short on M6, 6 Lef58EolKeepOut on M6, 2 Lef58SpacingEndOfLine on M6, 1 Metal Spacing on M6, 1 Short on M4.

T8 therefore made no layout of the mended RTL. Run T9 below does.

Run T9: screens at the bank channels' south ends
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run T9 is T8 with soft placement blockages over the south ends of the four
bottom bank channels during the global placement (commit ccd2307, RTL and
patch as in T8). It routes with no router marker and passes the route check.

Each bottom channel is closed by the core's edge at its south end, and the
128 read data pins of each macro beside it stand 0.288 um apart on M4 in the
lowest 37 um. In T8 the placer filled bank 1's channel end (x 151.8 to
161.3 um, y 2.2 to 30 um) with the capture and merging logic of the read
data of all four banks, 159 of the banks' data registers among its 174
flops, and kept only 58 of the 128 capture gates of bank 1's west bottom
macro in that channel (run 26: 108).
The merged data leaves over the macros on M6, the only layer that crosses
the macro rows from east to west. Counted from the route guides, 1,355 wires
cross that macro on M6 against 1,309 tracks (run 26: 1,172). Global route
overflowed there more than anywhere else, and detailed route left its 59
markers at the pin sides of the two macros beside it. Run 26 placed even more
cells at that end, but fewer of its wires crossed the macros, and its global
route overflowed there by 7 tracks.

``flow/channel_screens.tcl`` puts a soft blockage over each bottom channel,
between the macros' keep-outs and up to 30 um above the die's edge, before
the global placement, and ``flow/channel_screens_off.tcl`` takes the four
off before the placed database is written. The legaliser and the repairs may
use the room afterwards, and the floorplan comparison still finds the base's
23 keep-outs and gaps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 26 (base)
     - T8
     - T9
   * - cells at bank 1's channel end after global route, share of its area
     - 1,167, 62%
     - 1,119, 51%
     - 181, 5%
   * - flops there
     - 250
     - 174
     - 0
   * - M6 wires over bank 1's west and east bottom macros (1,309 tracks each)
     - 1,172 and 1,329
     - 1,355 and 1,378
     - 1,113 and 1,036
   * - global route overflow before repair, in tracks
     - 154
     - 866
     - 336
   * - the same on M2, M3, M4, M5, M6 and M7
     - 37, 9, 67, 12, 21, 8
     - 233, 62, 299, 39, 191, 42
     - 131, 1, 186, 0, 17, 1
   * - the same at bank 1's channel end and in the east band (x over 274 um)
     - 7 and 99
     - 343 and 451
     - 3 and 315
   * - congested gcell edges after the repair at global route, all and at
       bank 1's channel end
     - 758 and 484
     - 1,916 and 1,282
     - 215 and 1
   * - setup WNS and TNS at global route
     - -74.2 ps, -2,240 ps
     - -198.6 ps, -11,497 ps
     - -40.7 ps, -228.4 ps
   * - cells at global route
     -
     - 182,697
     - 175,680
   * - router markers after detailed route
     - 0
     - 59
     - 0

T8's figures come from a repeat of that run in this build, which gave the
same global route and the same 59 markers. The placed setup WNS of T9 is
worse than T8's (-223.9 against -175.1 ps), but the repair at global route
ends far better. The east band overflows more than in the base and routes
clean all the same.

The result depends on the placement. Trial placements with the placer's
seed at 1, 2 and 3, stopped after global route and not kept, read as
follows (overflow before repair, congested edges at bank 1's channel end
after repair, setup WNS).

.. list-table::
   :header-rows: 1

   * - Seed
     - No screens
     - Screens to 30 um
     - Screens to 40 um
   * - 1 (the flow's)
     - 866, 1,282, -198.6 ps
     - 336, 1, -40.7 ps
     - 697, 0, -92.7 ps
   * - 2
     - 7,379, 1,625, -383.5 ps
     - 523, 197, -418.5 ps
     - 682, 2, -218.7 ps
   * - 3
     - 432, 177, -111.1 ps
     - 337, 3, -57.4 ps
     - 759, 1, -97.2 ps

A detailed route alone, without the repairs that follow it in the flow,
left no marker on seed 3 without screens and none on seeds 1 and 2 with
either height, so T8's placement was an unlucky one. The screens lowered the
overflow on every seed. The 30 um height is kept because it gives the best
figures on the flow's seed, while 40 um was steadier over the three.

Two more ideas were judged at global route on seed 1 and not kept. Cutting
the global router's M6 capacity by 30% over bank 1's bottom macros and
channel (x 133 to 180 um, y 0 to 40 um), or by 20% over the whole bottom
row, raised the overflow to 3,454 and 3,269 tracks, because the wires there
have no other way. A routability target of 0.9 in the global placement left
1,032 tracks of overflow, 364 congested edges at the channel end and
-116.1 ps. Cell padding was not tried, since the revision places its cells
at 66.5% of the free area, and neither was any change to the macros' pin
access.

``make timeout-grt`` and ``make timeout-final`` built T9 from the floorplan
to the GDS on four threads in 12 minutes, and ``make timeout-check-route``
then took 10 minutes. The checkout already carries the revision in its RTL,
so the patch step was given an empty patch, and the base's final DEF and
database (run 26, final DEF SHA-256 ``1ef6168c8b42``) were taken as built. The closing repairs found
nothing to mend for setup, and the last one raised FF hold from 8.1 to
10.0 ps. A second ``make timeout-final`` on a149acc, whose changes to the
settings and scripts touch comments only, gave the same final DEF and
database, and the route check on it passed with the same figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run T9
   * - final DEF, final database
     - SHA-256 ``987980d0a5bb``, ``8981df998075``
   * - router markers on the filled routed database
     - 0, and no wiring fault
   * - routed cells, cell area
     - 175,749, 28,112.0 um2 (71.7% of the free area)
   * - utilization of the scan-inserted netlist, and of the placed cells
     - 63.80% and 66.53% by the floorplan check, which passes
   * - SLVT share
     - 11.2% of cells
   * - routed stage report
     - setup +18.6 ps at SS, hold +10.0 ps at FF
   * - route check
     - passes every item, with SS setup +25.4 ps and hold +25.1 ps, FF setup
       +147.0 ps and hold +7.8 ps, which keeps the top's margin of 6 ps

T9 was not carried further, because its RTL predates R6.

Run T10: the revision with every mend
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run T10 is the revision on the RTL with R1 to R4 and R6 (the patch of
b5d4a6d) and the screens of T9 (flow of 0ead6a9), built in the project's
own build on eight threads from the base's run 26. Synthesis gave 144,714
cells, 6.36% more cell area than the base's 134,365 (limit 8.1%). The
notice flags of R6 and the RTL of the other mends left global route worse
than T9's, at -122.9 ps of setup with 482 congested gcell edges after the
repair, but detailed routing left no marker and the closing repairs met
timing. ``make timeout-final`` took about 20 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run T10
   * - final DEF, final database
     - SHA-256 ``42f72cd410b7``, ``74c04477744e``
   * - router markers on the filled routed database
     - 0, and no wiring fault
   * - routed cells, SLVT share
     - 184,398, 13.8%
   * - utilization of the scan-inserted netlist, and of the placed cells
     - 64.72% and 68.19% by the floorplan check, which passes (limit 66%)
   * - scan chains
     - 32 over 42,724 scan flops, one clock each
   * - global route
     - setup -122.9 ps, hold +8.3 ps, 184,118 cells
   * - route check
     - passes every item, with SS setup +7.6 ps and hold +10.7 ps, FF setup
       +28.8 ps and hold +7.7 ps, which keeps the top's margin of 6 ps
   * - views (``make views-timeout``), worst setup and hold slack
     - slow +6.1 and +4.9 ps, fast +26.6 and +4.7 ps, typical +20.3 and
       +9.2 ps; read back by ``check_views`` and the GDS check

Skew between the clock pins
---------------------------

``make clock-report`` on run 26's routed and extracted database gives the
worst slack of the paths between ``core_clk`` and ``cfg_clk`` and the skew
between the two clock pins that they leave (``cfg_clk`` less ``core_clk``)::

  crossings at the slow corner, ps: worst setup slack, worst hold slack
  cfg_clk  to core_clk    270.8     92.6
  core_clk to cfg_clk     134.2     50.5
  cfg_clk less core_clk at the pins, allowed at the slow corner: -92.6 to 50.5 ps
  crossings at the fast corner, ps: worst setup slack, worst hold slack
  cfg_clk  to core_clk    479.6     19.6
  core_clk to cfg_clk     345.8     43.6
  cfg_clk less core_clk at the pins, allowed at the fast corner: -19.6 to 43.6 ps

The same report on run 25 as rebuilt this session gave -70.1 to +43.3 ps at
SS and -20.6 to +32.7 ps at FF.

``make timeout-clock-report`` on the revision's run T10 gives::

  crossings at the slow corner, ps: worst setup slack, worst hold slack
  cfg_clk  to core_clk    194.2     87.5
  core_clk to cfg_clk     109.6     28.7
  cfg_clk less core_clk at the pins, allowed at the slow corner: -87.5 to 28.7 ps
  crossings at the fast corner, ps: worst setup slack, worst hold slack
  cfg_clk  to core_clk    434.2     17.4
  core_clk to cfg_clk     331.5     23.5
  cfg_clk less core_clk at the pins, allowed at the fast corner: -17.4 to 23.5 ps

Sign-off on run 26
------------------

The whole sign-off of run 26 (``make signoff-run-base``, ``-j 6``,
``--record``), with the testbench of b5d4a6d (seventeen tests in twelve
runs), ended in about two hours with every check passed but ``ir``, which its
pending rows hold open::

  PASS  equiv        6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  PASS  slack        42 of 42 items passed
  PASS  bench        16 of 16 items passed
  PASS  coverage     3 of 3 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  fail drop/VDD: 2.2211 % (at most 1.5), 15.5 mV at u_read_releaser.u_link_ram.u_macro (69.61, 159.072)
  fail drop/VSS: 2.5314 % (at most 1.5), 17.7 mV at clkbuf_leaf_123_core_clk (254.556, 221.94)
  SIGNOFF OPEN rls_initiator (not signed off): 27 passed; open: ir

Setup is +7.98 ps at SS and hold +6.10 ps at FF. Coverage is 99.3% of lines
and 97.8% of branches. The mutant check caught 30 of 30 mutants over all
modules and 19 of 20 in control logic. Its survivor, slot 6's clock gate
enable in the stream table stuck at 1 (``rtl/stream_table.sv``, line 179),
is proved equivalent by ``make formal`` (run records, "Function checks on
the RTL"). The drc check ran on 148 of the die's 736 windows, whose 110,801
markers all lie in 15 rules that stock blocks break too. The run wrote its
figures to ``runs/signoff.csv``.

Sign-off on run T10
-------------------

The whole sign-off of T10 (``make signoff-run-timeout SIGNOFF_JOBS=5``, on
42d2588 with the testbench's check rewritten, 3 h 31 min, the first 50 min
beside a CI run on a clean clone) ended SIGNOFF FAIL, with 26 checks
passed::

  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 6 pins over; worst u_axi_slave_port.g_r_entry[2].beat[194]$_DFF_P_/SE 0.3296 ns (at most 0.32), ...
        fail slew/shift/SS: 6 pins over; (the same pins)
  PASS  slack        42 of 42 items passed
  FAIL  bench        16 of 17 items passed
        fail pending/run/test=rready,timeout_race,timeout_bounds: nothing fails under the pending row ...: remove the row
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  OPEN  ir           0 of 2 items passed
        fail drop/VDD: 2.199 % (at most 1.5), 15.4 mV at u_read_releaser.u_link_ram.u_macro (69.61, 159.072)
        fail drop/VSS: 1.967 % (at most 1.5), 13.8 mV at clkbuf_leaf_175_core_clk (246.294, 221.94)
  PASS  drc          3 of 3 items passed
  SIGNOFF FAIL rls_initiator_timeout (not signed off): 26 passed; failed: bench, electrical; open: ir

The bench item failed only on the pending row: the command read
``signoff/pending`` as it started, a minute before the row was removed, and
all 16 runs passed. The revision's ``--only lock,design,bench`` run in CI
on a clean clone of b484d64, which has no such row, passed 16 of 16 items.

The electrical check finds six scan enable pins over the 0.32 ns transition
limit at SS in both modes. The worst two, 0.3296 and 0.3292 ns in
``u_axi_slave_port.g_r_entry[2]``, lie on ``net31190`` of the scan
enable's tree, which the repair buffer ``max_cap31189`` drives to 11 scan
enable pins spread over the AXI4 port and bank group 0. The project's route
check judges slack and router markers but not transition, so the layout
passed it. A run of ``--only lock,electrical`` (788 s) with the two items
listed in ``signoff/pending`` reads OPEN. The mend, a buffer or a larger
driver on that net by ECO on the routed database, has not been made.

The other figures: setup +7.6 ps at SS and hold +7.7 ps at FF (func; slack
check, 42 of 42 items); coverage 99.5% of lines and 98.2% of branches;
mutants 30 of 30 over all modules and 19 of 20 in control logic; power
209.8 mW at TT on ``workload`` (130.6 mW in the macros, an estimate);
drc on 148 of the die's 736 windows, 129,899 markers, all in 16 rules that
stock blocks break too; lvs 7 of 7, routing 6 of 6, equiv 6 of 6, gatesim
24 of 24. The run wrote its figures to ``runs/signoff.csv``.

The mutant that survived, 109, holds ``tick_enabled && !tick_restart`` at 1
in ``timeout_tick <= tick_enabled && !tick_restart && tick_count >=
tick_period`` (``rtl/cfg_registers.sv`` of the revision). With the timeout
off, the gated tick counter stands at 1, so no tick follows; what the
mutant changes is the cycle in which a write of ``TIMEOUT_TICK`` meets a due
tick, where it lets that tick through before the count restarts. The tags
then expire one tick sooner, still inside the chapter's bounds, so only a
test that knows the cycle at which the write takes effect can see it. No
such test has been written yet.

A first whole sign-off of T10 (``make signoff-run-timeout``, ``-j 4``) ran
beside the base's and had passed lock, size, placement, grid, structure,
design, frozen, crossings and equiv (6 of 6 items, after 1 h 52 min) when it
was stopped. The bench check of a run of the sign-off command on the same
tree (``--only lock,design,bench``, on a clean checkout of 12f57e3) failed
one run::

  FAIL  bench        15 of 16 items passed
        fail run/test=rready,timeout_race,timeout_bounds: BENCH FAIL: timeout_bounds, 13 errors
  ERROR timeout_bounds: B of ID 1 for the write at 0x2000008d5c0 is SLVERR, and every acknowledge came in time

The cause is the simulator's reading of the testbench's write expiry check.
A copy of the bench, built by the sign-off command's own Verilator line with
the testbench's acknowledges, bursts and write expiries printed, showed the
burst of each such B holding a packet whose acknowledge the fabric model had
held back (``held_index`` 0), so the check's ``late`` handle was set; yet the
condition ``expired && late == null`` was taken. Verilator 5.046 reduces a
one-bit variable ANDed with a handle's comparison to null, and with
``!handle``, to the bit alone; the comparison on its own and with other
operands reads right. ``tests/cases/null_and.sv`` shows it in 40 lines
(``make null-and-case`` fails on it: ``found && handle == null`` gives 1
with the handle set), and the project's simulator reads the same case right.
No other condition of the testbench has that form. The revision's testbench
now marks the late packet by a bit of its own, and the run passes in the
sign-off command's build (``rready,timeout_race,timeout_bounds``, seed 1:
BENCH PASS, 531 read and 21 write expiries checked, DROPPED 119 and 138 as
expected). The block was not at fault, so T10's layout stands; the patch
changes the testbench alone, and the revision's synthesis stamp, which
hashes its RTL, is unchanged.

In that build, with the check rewritten, ``timeout_bounds`` alone passes on
the mended RTL at Verilator seeds 1 to 8 (``+verilator+seed+N``), and on the
RX parser from before the mend of R6 it fails at 10 of seeds 1 to 14 (a beat
returned as missing 1,462 to 1,496 cycles after its issue at a
``TIMEOUT_TICK`` of 1,500) and passes at seeds 1, 5, 6 and 13 and at the
simulator's default seed, which the sign-off command's bench check uses. The
run that fails before the mend on every seed is the project's build (seeds 1
to 20); in the sign-off command's build the test finds the unmended walk on
most seeds but not on the one it runs.

Run T11: the scan enable's transition
-------------------------------------

The six SE pins that failed T10's electrical check lie behind repair buffers
of the scan enable's tree. The functional constraints hold ``scan_en`` at 0
by case analysis, and under it the layout tool's timer gives that tree no
transition at all: on T10's final database it read 214.9 ps at
``u_axi_slave_port.g_r_entry[2].beat[194]/SE`` with the driver
``max_cap31189`` at 0 ps, so no repair of the flow saw the tree. With
``scan_en`` freed in the same session, the flow's exact extraction reads
nine pins over the limit, the worst at 344.0 ps where sign-off read
329.6 ps. OpenROAD's timer, which the route check and sign-off use, gives
constant nets their transition, and read the same six pins as sign-off on
sign-off's extraction.

The revision's route now ends with a stage (``do-eco-scan-enable``) that
frees ``scan_en``, repairs transition and load with 2% of each limit in hand,
routes the changed nets again and reads the constraints as they are. The
base keeps its flow: its tree's worst pin reads 290 ps with ``scan_en`` free,
and run 26 passes sign-off's electrical check. The route check now fails on
a pin over the libraries' transition or load limit at either corner, and
``check-route-slew-bad`` shows it failing on a copy of run 26 whose 11 BUFx2
buffers of the scan enable's tree are the delay cell HB2xp67 of the same
outline (36 pins over at SS).

T11 is ``make timeout-final`` on 976d4fe, eight threads, from run 26's final
database. Up to the closing repairs it repeats T10 exactly (setup +6.1 ps,
hold +10.1 ps on the repair's extraction). The new stage resized 4 cells and
inserted 4 buffers on 4 nets, with no router marker and no change of slack:

.. list-table::
   :header-rows: 1

   * - Figure
     - T10
     - T11
   * - SE pins over 0.32 ns, flow's extraction, ``scan_en`` free
     - 9 (worst 344.0 ps)
     - 0
   * - sign-off's ``electrical``, worst transition at SS
     - 0.3296 ns, 6 pins over
     - 0.3072 ns (``load_slew29562/A``), none over
   * - route check, setup at SS and hold at FF
     - +7.6 and +7.7 ps
     - +7.6 and +7.7 ps
   * - sign-off's ``slack``
     - 42 of 42 items
     - 42 of 42 items
   * - cells (routed)
     - 184,398
     - 184,402

The T11 column's sign-off figures come from ``signoff run ... --only
lock,slack,electrical`` into its own folder (869 s for slack), which failed
only on the two pending rows that the pass made stale; they were removed.

Sign-off on run T11
~~~~~~~~~~~~~~~~~~~

The whole sign-off of T11 (``make signoff-run-timeout SIGNOFF_JOBS=5`` on
f6aea9f, 3 h 21 min, beside the project's own checks of T11, a run of
``--only lock,design,bench,mutants`` and a 52-minute CI run, each on a clean
clone) ended SIGNOFF OPEN, with
28 checks passed and only the static drop open, as listed::

  PASS  electrical   13 of 13 items passed, 5250 s
  PASS  slack        42 of 42 items passed, 5266 s
  PASS  bench        16 of 16 items passed, 10241 s
  PASS  coverage     3 of 3 items passed, 10614 s
  OPEN  ir           0 of 2 items passed, 10701 s
        fail drop/VDD: 2.199 % (at most 1.5), 15.4 mV at u_read_releaser.u_link_ram.u_macro (69.61, 159.072)
        fail drop/VSS: 1.967 % (at most 1.5), 13.8 mV at clkbuf_leaf_175_core_clk (246.294, 221.94)
  PASS  drc          3 of 3 items passed, 11833 s
  PASS  mutants      2 of 2 items passed, 12100 s
  SIGNOFF OPEN rls_initiator_timeout (not signed off): 28 passed; open: ir; not applicable: antenna, rebuilt, levels, faults, record

The other figures equal T10's: setup +7.6 ps at SS and hold +7.7 ps at FF,
coverage 99.5% of lines and 98.2% of branches, power 209.8 mW at TT on
``workload`` (130.6 mW in the macros, an estimate), drc on 148 windows with
129,899 markers in 16 rules that stock blocks break too, lvs 7 of 7, routing
6 of 6, equiv 6 of 6 and gatesim 24 of 24. Its mutant draw left 13 (the
arrival queue's entry 4 clock gate, proved equivalent) and 109 alive, 29 of
30 and 19 of 20; the run started before ``timeout_restart`` was added.
``make timeout-check-route``, ``views-timeout``, ``views-check``,
``views-bad``, ``views-interchange`` (and its bad copy),
``timeout-equivalence`` (proved in 33 s), ``timeout-gatesim`` and
``timeout-clock-report`` passed on T11; the clock windows at the pins are
T10's (-87.5 to +28.7 ps at SS, -17.4 to +23.5 ps at FF). The two views bad
cases had looked for the AXI4 pins on M4, where they lay when the cases were
written; they now accept the pin's layer, and each fails on its own fault.

Mutant 109 and ``timeout_restart``
----------------------------------

``timeout_restart`` writes ``TIMEOUT_TICK`` 1,100 over itself and then
again one or two whole periods after that handshake, so that both writes
cross to ``core_clk`` in the same phase and the second restarts the count in
the cycle in which a tick falls due. A four-beat read of ID 1, presented 60
cycles before the second write, loses its last beat. Under the chapter's
rule the restart takes the place of the due tick, so the lost beat must
return SLVERR no sooner than two periods after the second write's
handshake, and no later than its B plus two periods, 512 cycles and 20 of
release. Two control rounds put the second write two cycles after a due
tick (which then ages the read, one period) and two cycles before one. A
round whose writes are not taken in the planned cycles fails as not testing
the restart.

In the sign-off command's build (``signoff run ... --only
lock,design,bench,mutants`` on a clean clone of 1525882)::

  timeout_restart: read tag 0, header at 14727, write B at 14787, missing beat on R at 17008: 2229 cycles after the write, expected 2200 to 2740
  timeout_restart: read tag 1, header at 18079, write B at 18139, missing beat on R at 19313: 1182 cycles after the write, expected 1100 to 1640
  timeout_restart: read tag 2, header at 20381, write B at 20441, missing beat on R at 22898: 2465 cycles after the write, expected 2200 to 2740
  timeout_restart: read tag 0, header at 25067, write B at 25127, missing beat on R at 27504: 2385 cycles after the write, expected 2200 to 2740
  PASS  bench        16 of 16 items passed, 4422 s
  PASS  mutants      2 of 2 items passed, 5115 s
        pass control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 1 set aside)

With the restart term held at 1 in a scratch copy of the RTL, the two rounds
on a due tick fail (the beat returns 1,205 and 1,361 cycles after the
write, expected 2,200 to 2,740) and the control rounds pass, in a plain
Verilator build at the default seed and seed 1; the mutant was not run in
the project's own simulator build.
The fabric's latency is fixed at 30 cycles in this test, so the figures do
not move with the seed. The test runs with ``stale``; that run takes 8 s in
an unoptimised Verilator build.
