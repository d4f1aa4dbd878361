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

Cells of the routed layout of run 26, drawn by `scripts/placement_picture.py`:
macros in grey, the AXI4 port in red, the splitters and stream table in
yellow, issue in violet, the releaser in pink, the reassembly channels in
green, the RX parser in cyan and the TX framer in blue. The revision's run
T11 is drawn alike in
[runs/layout_timeout_route.png](runs/layout_timeout_route.png).

The specification is in [doc/](doc/): the plan (sizes, clocks, reset, test,
floorplan), the interface specification (ports, flits, registers, ordering), the
microarchitecture, the design review table, the ordering models, integration
notes with the hand-off views, and the completion-timeout revision. Run
records are in [runs/](runs/).

## Targets and results

Both revisions carry five repairs of their RTL and testbench (fence order
across the AR and AW channels, the AXI4-Lite outputs in reset, the sustained
read rate, and the revision's expiry race and ageing bounds), each with a
testbench run that fails before it and passes after it (run records,
"Repairs of both revisions"). The specification's limits give the block
1.5% of static drop per rail, its share of the 3% that it shares with the
GPU top.

**Neither revision is signed off.** Run 26, the base, and run T11, the
revision, each pass every check of their whole sign-off but the static drop
(SIGNOFF OPEN, only `ir` open; T11's run on f6aea9f). Three power grids were
laid out to meet the 1.5% share; each missed it, or missed timing or routing in one
revision, so both revisions keep run 25's grid and the miss is listed in
`signoff/pending` with its best figures (run records, "Repairs of both
revisions", Power grid). Figures resting on the fakeram views, which have a
typical corner only, are estimates.

| Target (requirements) | Limit | Base `rls_initiator` | Revision `rls_initiator_timeout` |
|---|---|---|---|
| Read and write throughput, sustained | 94.0 GB/s each | 94.12 GB/s each (bench `workload`); `read_rate` 94.07 and `read_rate_ordered` 94.12 GB/s (whole sign-off of run 26, bench check) | 94.12 GB/s each; `read_rate` 94.07 and `read_rate_ordered` 94.12 GB/s (whole sign-off of T11, bench check; 94.02 for `read_rate` in the project's simulator build, seed 1) |
| Request accepted to flit out | within 8 cycles | 8 cycles (bench `latency`, same run) | 8 cycles (same) |
| Head-of-stream beat to R data | within 10 cycles | 10 cycles (same run) | 10 cycles (same) |
| Testbench runs | all pass | 17 tests in 12 runs, all pass (same run, 16 of 16 items) | 26 tests in 12 runs, all pass (the project's simulator build, seed 1, `make timeout-sim-all`, in CI; the sign-off command's build, 16 of 16 items, on 1525882) |
| Mutants, all modules / control | 85% / 70% | 30 of 30 / 19 of 20 (same run); the survivor, a stream slot's clock gate enable stuck at 1, is proved equivalent (`make formal`) | 30 of 30 / 20 of 20 (sign-off's `mutants` on 1525882, with `timeout_restart`); 29 of 30 / 19 of 20 in the whole sign-off of T11 on f6aea9f, before that test, with mutant 13 (proved equivalent) and 109 alive |
| Coverage, lines / branches | 90% / 90% | 99.3% / 97.8% (same run) | 99.5% / 98.2% (whole sign-off of T11) |
| Size | about 83,000 instances | 134,365 synthesized; 168,573 routed (run 26) | 144,714 synthesized; 184,402 routed (run T11) |
| core_clk at SS, routed and extracted | setup slack >= 0 in every mode | +8.0 ps (run 26: route check, and sign-off's slack check, 42 of 42 items) | +7.6 ps (run T11: route check, and sign-off's slack check, 42 of 42 items) |
| Hold uncertainty 8 ps, at SS and FF | slack >= 0; 6 ps kept at FF for the top | +6.1 ps at FF (run 26: route check and sign-off's slack check) | +7.7 ps at FF (run T11: route check and sign-off's slack check) |
| SLVT share | at most 28% of cells | 10.2% (run 26, route check) | 13.8% (run T11, route check) |
| Utilization | 61% of the free area at the RTL freeze; the revision at most 66% | 61.00% of the free area by the floorplan check (run 26), in the outline frozen at 2b90c05 | 64.72% by the floorplan check (run T11) |
| Outline | about 1.4:1; the revision in the base's | core 307.746 x 220.050 um (1.40), die 312.066 x 224.370 um | the base's (floorplan check) |
| Pins | W AXI4, E flits, S AXI4-Lite, clocks, scan; N none | all 2,677 on their edges (floorplan check) | taken from the base (floorplan check) |
| Layers | signals M1 to M7, M8 and M9 supply | as required (run 26, sign-off's routing check, 6 of 6 items) | as required (run T11, sign-off's routing check, 6 of 6 items) |
| Router DRC | none | none (run 26, route check and sign-off's routing check) | none (run T11, route check and sign-off's routing check) |
| Transition and load | within the libraries' limits | met (run 26, sign-off's `electrical`) | met: worst 0.3072 ns at SS against 0.32 ns (run T11, sign-off's `electrical` and the route check); run T10 had six scan enable pins at up to 0.3296 ns |
| DRC and LVS | no class of error beyond a stock block's | LVS passes (run 26, sign-off's `lvs`, 7 of 7 items); DRC passes (run 26, sign-off's `drc` on 148 of the die's 736 windows: 110,801 markers, all in 15 rules that stock blocks break too) | LVS passes (run T11, 7 of 7 items); DRC passes (148 windows: 129,899 markers, all in 16 rules that stock blocks break too) |
| Static IR drop, the block's share | at most 1.5% per rail | not met: 2.22% on VDD and 2.53% on VSS (run 26, sign-off's `ir`); best laid-out figures 1.23% on VDD with the grid of b6c2019 (setup missed by 34.6 ps, the revision unroutable) and 1.62% on VDD, 1.46% on VSS with grid 4 at 378f2e9 (setup missed by 1.2 ps) | not met: 2.20% on VDD and 1.97% on VSS (run T11, sign-off's `ir`) |
| Skew of `cfg_clk` less `core_clk` at the pins | stated for the top | -92.6 to +50.5 ps at SS, -19.6 to +43.6 ps at FF (run 26, `make clock-report`; integration notes, Clocks) | -87.5 to +28.7 ps at SS, -17.4 to +23.5 ps at FF (run T11, `make timeout-clock-report`) |
| Equivalence of the final netlist with the RTL | proved | proved on run 26 (sign-off's `equiv`, 6 of 6 items) | proved on run T11 (`make timeout-equivalence`, and sign-off's `equiv`, 6 of 6 items) |
| Completion-timeout revision's growth | at most 8.1% more cell area | | +6.36% in synthesis of the layout's RTL (run T11) |

## Status

Closed:

- RTL of every unit at full size with all 22 macros behind wrappers; the
  testbench (17 tests in 12 runs in the base, 26 in the revision), the
  reference model, the Murphi models and four proofs (`make formal`).
- Repairs R1 to R4 and R6 of the design review, each with a run that fails
  before and passes after it on the base and, where it applies, on the
  revision: `fence_order`, `lite_reset`, `read_rate` and `read_rate_ordered`,
  `timeout_race`, `timeout_bounds`. The revision's expiry walk is never
  held, so every tag expires between `TIMEOUT_TICK` and
  2 x `TIMEOUT_TICK` + 512 cycles after its issue.
- The revision's route (run T11): soft screens keep the global placement out
  of the bank channels' south ends, where the read data of all four banks
  had gathered (run T8: 59 router markers), and a last stage repairs the
  scan enable's tree for transition with `scan_en` free, since the
  functional case analysis hid that tree from the flow's repairs (run T10:
  six SE pins over 0.32 ns at SS). The route check judges transition and
  load at both corners, and fails on its bad case.
- The revision's mutant 109, the tick's restart term held at 1, is caught by
  `timeout_restart`, which restarts the tick count in the cycle of a due
  tick.
- The mutants that survived on the mended RTL: one is caught by the new
  `quick_error` test, two are proved equivalent (run records, "Function
  checks on the RTL").
- The nine gaps of the interface specification, and the scan figures of the
  plan and the integration notes.
- The skew window between the two clock pins on both layouts (integration
  notes, Clocks), and a Clock latency rule that agrees with it.
- Constraints for the `func` and `shift` modes; the flow at full size to GDS;
  the project's own checks (floorplan, route, scan shift, four-state reset,
  equivalence, views) with their bad inputs.

Open:

- Static drop above the block's 1.5% share on both revisions, after three
  grids (run records, "Repairs of both revisions", Power grid). The dense
  grid of b6c2019 read 1.23% on VDD on the base but cost 34.6 ps of setup
  there and left the revision with 1,523 router markers; the same with
  narrower M5 straps left markers in both; grid 4 (378f2e9), dense only
  where the drop is high, read 1.62% on VDD and 1.46% on VSS on the base
  with setup missed by 1.2 ps. The straps that remove the drop take the M5
  and M6 tracks that the wires into the bank macros' pins need at the bank
  channels' south ends. Grid 4 runs at 378f2e9 with `make final`, outside
  the build and CI.
- In the sign-off command's build (Verilator 5.046), `timeout_bounds` finds
  the expiry walk from before the mend of R6 at 10 of Verilator seeds 1 to
  14, but not at the simulator's default seed, which that check runs; in the
  project's build it fails before the mend on seeds 1 to 20 (run records,
  "Repairs of both revisions", Sign-off on run T10). Its write expiry check
  marks the late packet by a bit, since that release of Verilator reads a
  one-bit variable ANDed with a handle's comparison to null as the bit alone
  (`tests/cases/null_and.sv`, `make null-and-case`).
- `read_rate` picks its out-of-order beat at random: on the mended RTL it
  passes on 35 of seeds 1 to 40 and reads 93.96 to 93.99 GB/s on the other
  five. Its window opens 2,000 cycles after the traffic starts, while the
  beats that the block holds still grow; in a scratch copy that opens it
  after 20,000 cycles, those five seeds read 0.9997 to 1.0000 R beats a
  cycle. The registered run uses seed 1 and the 2,000-cycle warm-up.
- `timeout_wrap` alone judges none of its tags' reuses (about 32 error
  packets hold tags at any time there); the other timeout runs judge them.
  `timeout_bounds` sees an early expiry only where a packet with a missing
  or held response expires, and judges its upper bound from the ports.
- Size: 134,365 synthesized cells at `STREAMS` = 16, the lowest legal value,
  against about 83,000 planned. No function was cut to reduce it.
- Both fixed latencies are at their bounds (8 and 10 cycles).
- The revision's route depends on its placement: trial placements with other
  seeds of the placer overflowed more at global route (run records, run T9).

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
its detailed route alone takes over 25 minutes. `.ci/run` took 38 min on a clean
checkout of be4ba30 with an empty HOME, beside a whole sign-off run. Each project check has a
bad-input case that must fail. Other targets:

| Target | What it does |
|---|---|
| `make function` | sign-off's lock, design, testbench, coverage and mutant checks on the base |
| `make timeout-function` | the revision's patch check, testbench runs, and sign-off's lock, design and bench checks |
| `make sim-all`, `make sim-NAME` | the testbench runs on the RTL, standalone |
| `make model-test`, `make model-test-bad` | the reference model's own test |
| `make model`, `make model-bad` | the Murphi models of the ordering protocol (outside CI) |
| `make formal` | the proofs that at most three arrival events wait in the reassembly buffer and that a full bank-group write queue takes a beat only in a cycle in which it writes, that the releaser reads only a bank group it named in the cycle before, and that the stream table's outputs do not change with every slot clock gate held open (outside CI) |
| `make synth`, `make floorplan`, `make place`, `make grt`, `make route`, `make final` | the base's flow at full size, stage by stage, into `build/flow/` |
| `make timeout-place`, `make timeout-route`, `make timeout-final` | the revision's layout from the base's final database, into `build/flow_timeout/` |
| `make check-floorplan`, `make check-route`, `make check-route-timing-bad`, `make check-route-slew-bad` (and `-bad`), and their `timeout-` forms | the floorplan, scan and route targets |
| `make clock-report`, `make timeout-clock-report` | insertion and skew per clock, at the port registers and the SRAMs, and the skew between the two clock pins that the crossings allow, at SS and FF (the revision's on its routed design only) |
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
