# Remote load/store initiator

`rls_initiator` is the remote load/store initiator of a training GPU's
scale-up fabric endpoint. It takes AXI4 loads and stores (512-bit data) from the
SM-side crossbar, maps each global address through a 16-entry window table to a
fabric node, splits bursts into 256-byte packets with a destination credit and a
read or write tag each, and sends them as TX flits to the link layer. Read
responses come back on the RX flit link out of order, are reassembled in 16
SRAMs and returned to each requester in its own order; writes retire on the
fabric's acknowledge, and fences hold an ID's later requests behind its earlier
writes. It is built in ASAP7 for 1.47 GHz (680 ps at SS), hardened flat and
placed ten times by the GPU top. A completion-timeout revision,
`rls_initiator_timeout`, follows in the same outline and pins.

![Routed layout](runs/layout_route.png)

Cells of the routed layout of run 23, drawn by `scripts/placement_picture.py`:
macros in grey, the AXI4 port in red, the splitters and stream table in
yellow, issue in violet, the releaser in pink, the reassembly channels in
green, the RX parser in cyan and the TX framer in blue. The revision's
routed run T6 is drawn alike in
[runs/layout_timeout_route.png](runs/layout_timeout_route.png).

The specification is in [doc/](doc/): the plan (sizes, clocks, reset, test,
floorplan), the interface specification (ports, flits, registers, ordering), the
microarchitecture, the design review table, the ordering models, integration
notes with the hand-off views, and the completion-timeout revision. Run
records are in [runs/](runs/).

## Targets and results

The base was **signed off** on run 23: `signoff run signoff/rls_initiator.toml
-j 8 --record` (RTL frozen at 2b90c05, flow of 468aeaa, configuration of
c89f8fc) ended with SIGNOFF PASS, 28 checks passed and 6 not applicable
(run records, "Whole sign-off"). Since then the flow times every session as
sign-off does, pads the input ports for hold and keeps 6 ps of hold at FF for
flat timing at the top (run records, "Agreement of the flow's timing with
sign-off, and the hold repair's size"). Run 25 (flow of 93d7c71) is the
base's layout of record; make rebuilt it on eff8561 and again on 86f7057
with the same final DEF (SHA-256 071ae12dc591...). Its whole sign-off (`signoff run signoff/rls_initiator.toml
-j 8 --record`, from a clean checkout of eff8561 on a copy of that build)
ended with **SIGNOFF PASS** in 4 h 17 min, with setup +16.7 ps at SS and hold
+6.8 ps at FF (run records, "Whole sign-off"), and wrote its figures to
`runs/signoff.csv`.

Run 25 passed whole sign-off again under the release bars (`signoff run
signoff/rls_initiator.toml -j 6 --release`, in the main checkout at 1646d0f
beside the revision's runs): **SIGNOFF PASS** in 4 h 18 min, 29
checks passed, its figures equal to the recorded ones in all 23 items of
`record` (run records, "Whole sign-off").

The completion-timeout revision's RTL is fixed (b86f626), and its layout is
built by make from the base's final database in the same outline and pins.
Run T7 (`make timeout-final` on 1646d0f) is its layout of record: no router
marker, 175,571 cells, and the route check passing every item, with setup
+3.4 ps at SS and hold +6.7 ps at FF, which keeps the 6 ps that the block
leaves for flat timing at the top (run records, "Layout of the
completion-timeout revision"). Its whole sign-off (`signoff run
signoff/rls_initiator_timeout.toml -j 4 --record`, from 22:18 UTC beside the
base's release run) had passed 21 checks by 02:35, frozen, equiv, rtl, lvs,
bench, coverage, electrical, slack, ir and routing among them, with setup +3.4 ps and
hold +6.7 ps in the slack check's reports, and had **failed one, gatesim**:
the testbench run `errors,timeout_wrap` from stimulus seed 3 flags a read
tag sent twice with one generation, on both netlists alike, where the
testbench's check, which cannot see the allocations of error packets, takes
a legal wrap of the 4-bit generation for a repeat (run records, "Whole
sign-off"). Its constraint audits began only at 01:30 and could not end
within the session, whose end stops the run. **The revision is not signed
off**: no whole run of it has ended, and `runs/signoff.csv` has no row of
its name yet. `signoff/pending` lists the revision's gatesim failure.
Figures resting on the fakeram views, which have a typical corner only, are
estimates.

| Target (requirements) | Limit | Base `rls_initiator` | Revision `rls_initiator_timeout` |
|---|---|---|---|
| Read and write throughput, sustained | 94.0 GB/s each | 94.12 GB/s each (run 23, whole sign-off, bench `workload`) | 94.12 GB/s each (patch of b86f626, `make timeout-sim-all`) |
| Request accepted to flit out | within 8 cycles | 8 cycles (run 23, whole sign-off, bench `latency`) | 8 cycles (patch of b86f626, bench `latency`) |
| Head-of-stream beat to R data | within 10 cycles | 10 cycles (as above) | 10 cycles (as above) |
| Testbench runs | all pass | 12 of 12 (run 23, whole sign-off, bench); 16 of 16 bench items on run 25 under the release bars | all pass on the patched copy (`make timeout-sim-all`); sign-off's bench check 16 of 16 items (run T7, whole run not ended), C1, C2 and L3 among them |
| Mutants, all modules / control | 85% / 70% | 29 of 30 / 19 of 20, two equivalent survivors argued (run 23, and run 25 under the release bars) | not judged yet: the mutants had not ended in the whole run on T7 |
| Coverage, lines / branches | 90% / 90% | 98.8% / 97.6% (run 23, and run 25 under the release bars) | passed, 3 of 3 items (run T7, whole run not ended, which wrote no figures) |
| Size | about 83,000 instances | 133,801 synthesized (run 23, whole sign-off); 176,988 routed (run 25) | 141,266 synthesized (b86f626, trial synthesis); 175,571 routed (run T7) |
| core_clk at SS, routed and extracted | setup slack >= 0 in every mode | +16.7 ps (run 25, whole sign-off, and again under the release bars); +6.8 ps on run 23 | +3.4 ps (run T7: sign-off's slack check, 42 of 42 items, in the whole run not ended, and the route check); +5.3 ps in the flow's repair |
| Hold uncertainty 8 ps, at SS and FF | slack >= 0; 6 ps kept at FF for the top | +6.75 ps at FF (run 25, whole sign-off, and again under the release bars); +4.8 ps on run 23 | +6.7 ps at FF (run T7: sign-off's slack check in the whole run not ended, and the route check); +10.0 ps in the flow's repair |
| SLVT share | at most 28% of cells | 11.7% (run 25, route check) | 10.6% (run T7, route check) |
| Utilization | 61% of the free area at the RTL freeze; the revision at most 66% | 60.86%, outline frozen at 2b90c05 | 63.73% by the outline script, 63.75% by the floorplan check (CI on 86f7057); routed cells 71.2% (run T7) |
| Outline | about 1.4:1; the revision in the base's | core 307.746 x 220.050 um (1.40), die 312.066 x 224.370 um | the base's: sign-off's frozen check and the floorplan comparison on the routed DEF (run T7) |
| Pins | W AXI4, E flits, S AXI4-Lite, clocks, scan; N none | all 2,677 on their edges (run 25, floorplan check) | taken from the base; sign-off's frozen check passes on ports, pins, pin order and outline against run 25 (run T7, 4 of 4 items, in the whole run not ended) |
| Layers | signals M1 to M7, M8 and M9 supply | as required (run 23, and run 25 under the release bars, routing) | as required (run T7, sign-off's routing check, 6 of 6 items, in the whole run not ended) |
| Router DRC | none | none (runs 17 to 25) | none (run T7: 0 router markers on the filled routed database) |
| Static IR drop | at most 3% per rail | 2.35% on VDD, 2.31% on VSS (run 25 under the release bars; estimates: SRAM power from their views and the specification) | 2.76% on VDD, 2.40% on VSS (run T7, sign-off's ir check, 2 of 2 items, in the whole run not ended; estimates as for the base) |
| DRC and LVS | no class of error beyond a stock block's | both pass on run 23 and on run 25 under the release bars: DRC markers only in the rules that stock blocks break; LVS traced metal and vias to the cells' pins, as the kit has no LVS deck | LVS passes (run T7, 7 of 7 items, in the whole run not ended); DRC not judged yet |
| Equivalence of the final netlist with the RTL | proved | proved on run 23 and run 25 (whole sign-off, equiv and rtl); CI on every change | proved on run T7's final netlist against the patched RTL (`make timeout-equivalence`: 1,246 outputs and 2,550 macro pins, 73 s); sign-off's equiv and rtl checks pass (run T7, whole run not ended) |
| Completion-timeout revision's growth | at most 8.1% more cell area | | +4.89% in trial synthesis (b86f626) |

## Status

Closed:

- RTL of every unit at full size with all 22 macros behind wrappers, frozen at
  2b90c05; the testbench (12 runs), the reference model and the Murphi models.
- Constraints for the `func` and `shift` modes; `signoff run --early` on the
  placed design.
- The flow at full size to GDS, with every timing session reading the
  constraints after the wires, extraction with the kit's via resistance, the
  input ports padded once for hold, and 8 ps of hold aimed at the fast corner
  on the routed database; the hand-off views from make.
- The project's own checks: floorplan and scan targets, the route check
  (router markers, unrouted nets, supply, SLVT share, and its own timing
  session at each corner, which agreed with sign-off within 0.1 ps on run
  24), scan shift through all 32 chains, the four-state reset simulation of
  the final netlist, its equivalence with the RTL, and the check that the
  revision's abstract and timing models replace the base's.
- The base's whole sign-off: SIGNOFF PASS on run 23 in 3 h 42 min on eight
  cores. SIGNOFF PASS on run 25 in 4 h 17 min, beside other runs, and again
  under the release bars in 4 h 18 min on six jobs, its figures equal to the
  record.
- The cause of the route check's old disagreement with sign-off and of the
  hold repair's size (run records, "Agreement of the flow's timing with
  sign-off, and the hold repair's size").
- The completion-timeout revision's RTL: the arrival-window path fixed at its
  cause with both fixed latencies unchanged (b86f626), and its trial
  synthesis at +4.89%.
- The revision's layout, built by make from the base's database in the same
  outline and pins: run T7 (1646d0f) routes with no router marker, passes
  every item of the route check with +3.4 ps of setup at SS and +6.7 ps of
  hold at FF, and keeps the revision at 63.7% of the free area. The repair's
  last setup misses were cut by a closing repair that routes every gain, the
  R head gate's enable, whose gates the placer had left 90 um from the gate,
  by a stage that moves them onto it, and the FF hold that the route check
  found 0.1 ps short on run T6 by a last closing repair aiming at 10 ps (run
  records, "Layout of the completion-timeout revision").
- The revision's own checks on run T7: equivalence with the patched RTL,
  scan shift through all 32 chains, the four-state reset run, its views with
  their read-back, and the check that its abstract and timing models replace
  run 25's (run records, "Layout of the completion-timeout revision" and
  "Hand-off views of both revisions"); its integration notes.

Open:

- The revision's testbench run `errors,timeout_wrap` fails from stimulus
  seed 3 (sign-off's gatesim check on both netlists), and `timeout_wrap` on
  35 of seeds 1 to 240 on the patched RTL (`make timeout-sim-timeout_wrap
  SIM_SEED=28`); the project's runs use seed 1, which passes. The cause is
  the testbench's check: it flags a tag's generation equal to its last seen
  one, but cannot see the allocations of error packets, which advance the
  generation without a TX packet, so 15 of them between two sends wrap the
  4-bit generation to the same value, as the interface specification allows
  (run records, "Whole sign-off"). The check is not mended yet; the item is
  in `signoff/pending`.
- The revision's whole sign-off: no whole run of it has ended. On run T7 the
  first was killed when the machine ran out of memory beside the base's
  release run and the route check; the second had passed 21 checks and
  failed gatesim by 02:35 UTC, its mutants, DRC and constraint audits not
  ended, and the session's end stops it (run records, "Whole sign-off"). Until a whole
  run ends with SIGNOFF PASS the revision is not signed off.
- `make signoff` with both revisions does not fit one session: the two whole
  runs do not fit side by side in 48 GB at a pace that ends within 6.5 hours
  (run records, "Whole sign-off"), so each revision has its own target
  (`make signoff-base`, `make signoff-timeout`). Neither has run from a clean
  clone yet, and release 1.0 is not made.
- The revision's global route overflows at the south ends of the bank-group
  channels (about 2,300 against 267 in the base) and its detailed route
  leaves markers there on some runs (T1 and T3) and none on others (T2, T4,
  T6 and T7); its M6 use across the bank rows reaches 115% at global route.
- Size: 133,801 synthesized cells (whole sign-off on run 23) at `STREAMS` = 16,
  the lowest legal value, against about 83,000 planned (run records, "Sizing
  STREAMS at the first synthesis"). No function was cut to reduce it.
- Hold cells: 20,107 of run 25's 176,988 routed cells (14,752 hold buffers
  and 5,355 port pads). The repair's own count still varies by about a third
  for the same failing endpoints, and about 3,150 scan SI paths under
  different clock gate branches need padding.
- The repair on the routed database reads fast-corner hold up to 4 ps better
  on its own extraction than sign-off does, which its 8 ps aim covers.
- The static drop rests on the SRAMs' Liberty power; the integration notes
  share the limit with the top.
- Both fixed latencies are at their bounds (8 and 10 cycles), so any further
  register stage on the request or response path must come out of another.
- Two testbench mutants are equivalent and stay uncaught (run records,
  "Function checks on the RTL"); the reassembly arrival queue holds five
  events where a proof (`make formal`) shows that three can wait, so two of
  its entries are never used.
- A late read beat held in a bank group's write queue past the moment its slot
  is issued to a new packet would be counted as arrived in the revision; no
  testbench run reaches it (run records, "Trial synthesis of the
  completion-timeout revision").

## Building and testing

The test command, which CI runs through `.ci/run` on a clean checkout, is

    make ci

It runs two chains side by side. The first runs the sign-off command's lock,
design, bench, coverage and mutant checks on the base with the reference
model's test, then the completion-timeout revision's patch check, its
testbench runs and sign-off's lock, design and bench checks on it. The second
lays out the base at full size: synthesis, placement, the floorplan check,
`signoff run --early`, clock tree, global and detailed route, the repair on
the routed database, the route check at each corner, the final database and
GDS. It then runs the base's final netlist's equivalence with the RTL and its
scan shift and four-state simulations beside the revision's synthesis, growth
check, placement on the base's floorplan and floorplan check. The revision's
route, route check and equivalence run in `make signoff-timeout`, not in CI, because
its detailed route alone takes over 25 minutes. `.ci/run` took 69 min on a clean
checkout of eff8561 and 77 min on 86f7057 (its synthesis kept from the
earlier build), each beside other layout and sign-off runs. Each project check has a
bad-input case that must fail. Other targets:

| Target | What it does |
|---|---|
| `make function` | sign-off's lock, design, testbench, coverage and mutant checks on the base |
| `make timeout-function` | the revision's patch check, testbench runs, and sign-off's lock, design and bench checks |
| `make sim-all`, `make sim-NAME` | the testbench runs on the RTL, standalone |
| `make model-test`, `make model-test-bad` | the reference model's own test |
| `make model`, `make model-bad` | the Murphi models of the ordering protocol (outside CI) |
| `make formal` | the proof that at most three arrival events wait in the reassembly buffer and that a full bank-group write queue takes a beat only in a cycle in which it writes (outside CI) |
| `make synth`, `make floorplan`, `make place`, `make grt`, `make route`, `make final` | the base's flow at full size, stage by stage, into `build/flow/` |
| `make timeout-place`, `make timeout-route`, `make timeout-final` | the revision's layout from the base's final database, into `build/flow_timeout/` |
| `make check-floorplan`, `make check-route`, `make check-route-timing-bad` (and `-bad`), and their `timeout-` forms | the floorplan, scan and route targets |
| `make clock-report` | insertion and skew per clock, at the port registers and the SRAMs |
| `make early` | `signoff run --early` on the placed design |
| `make equivalence`, `make timeout-equivalence`, `make scan-sim`, `make xsim` (and `-bad`) | the gate-level checks |
| `make views`, `make views-timeout`, `make views-check`, `make views-interchange` (and `-bad`) | the hand-off views of both revisions, their check, and the check that the revision's abstract and timing models replace the base's |
| `make timeout-synth`, `make timeout-sim-all` | the revision's trial synthesis and testbench runs |
| `make signoff-base`, `make signoff-timeout` | one revision from a clean checkout to GDS (the revision's builds the base's layout first), its views and the project's checks with their bad inputs, then its whole sign-off with `--record` on `SIGNOFF_JOBS` (8) jobs; each alone, in a session of its own, outside CI. The base's whole run took 3 h 42 min alone on run 23 and 4 h 17 to 4 h 18 min beside other runs on run 25. `SIGNOFF_FLAGS=--release` applies the release bars and drops `--record`, which sign-off refuses beside it, so the figures are compared with `runs/signoff.csv` |
| `make signoff` | both of the above, one after the other: longer than one session |
| `make signoff-run-base`, `make signoff-run-timeout` | the whole sign-off alone, on layouts already built |
| `make timeout-gatesim` | scan shift and the four-state reset run on the revision's final netlist, with their bad inputs |

`build/` holds every result and is not committed; link it to a scratch disk
before the first run. Each stage is redone when the content of its inputs
changes.

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off (only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the
ASAP7 platform, OpenROAD, KLayout, Verilator, rumur (for `make model`) and
SymbiYosys with Yices (for `make formal`). Synthesis, place and route,
simulation and equivalence run on the tools that [tools/](tools/README.rst)
names, with their versions and the step each one runs.
