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
green, the RX parser in cyan and the TX framer in blue.

The specification is in [doc/](doc/): the plan (sizes, clocks, reset, test,
floorplan), the interface specification (ports, flits, registers, ordering), the
microarchitecture, the design review table, the ordering models, integration
notes with the hand-off views, and the completion-timeout revision. Run
records are in [runs/](runs/).

## Targets and results

The design is **signed off**: `signoff run signoff/rls_initiator.toml -j 8
--record` on run 23 (RTL frozen at 2b90c05, flow of 468aeaa, configuration of
c89f8fc) ended with SIGNOFF PASS, 28 checks passed and 6 not applicable
(run records, "Whole sign-off"); its figures are in `runs/signoff.csv`.
Run 23 is the layout of record. `signoff/pending` is empty. Figures resting
on the fakeram views, which have a typical corner only, are estimates.

| Target (requirements) | Limit | Measured | Commit and run |
|---|---|---|---|
| Read and write throughput, sustained | 94.0 GB/s each | 94.12 GB/s each | run 23, whole sign-off, bench `workload` |
| Request accepted to flit out | within 8 cycles | 8 cycles | run 23, whole sign-off, bench `latency` |
| Head-of-stream beat to R data | within 10 cycles | 10 cycles | run 23, whole sign-off, bench `latency` |
| Testbench runs | all pass | 12 of 12 | run 23, whole sign-off, bench |
| Mutants, all modules / control | 85% / 70% | 29 of 30 / 19 of 20 (two equivalent survivors, argued) | run 23, whole sign-off, mutants; CI |
| Coverage, lines / branches | 90% / 90% | 98.8% / 97.6% | run 23, whole sign-off, coverage |
| Size | about 83,000 instances | 133,801 synthesized, 179,329 placed in the final layout (`STREAMS` = 16, the lowest legal value) | run 23, whole sign-off |
| core_clk at SS, routed and extracted | setup slack >= 0 in every mode | +6.8 ps (func, SS) | run 23, whole sign-off, slack |
| Hold uncertainty 8 ps, at SS and FF | slack >= 0 | +4.8 ps (func, FF) | run 23, whole sign-off, slack |
| SLVT share | at most 28% of cells | 11.8% | run 23, route record |
| Utilization at RTL freeze | 61% of the free area | 60.86%, outline frozen | 2b90c05, outline step |
| Outline | about 1.4:1 | core 307.746 x 220.050 um (1.40), die 312.066 x 224.370 um | frozen at 2b90c05 |
| Pins | W AXI4, E flits, S AXI4-Lite, clocks, scan; N none | all 2,677 on their edges | run 23, floorplan check in CI |
| Layers | signals M1 to M7, M8 and M9 supply | no net above M7, supply on M9 at most | run 23, whole sign-off, routing |
| Router DRC | none | none | runs 17 to 23; run 23, whole sign-off, routing |
| Static IR drop | at most 3% per rail | 2.27% on VDD, 2.37% on VSS (estimates: SRAM power from their views and the specification) | run 23, whole sign-off, ir |
| DRC and LVS | no class of error beyond a stock block's | both pass: DRC markers only in the rules that stock blocks break (148 of 736 windows); LVS traced metal and vias to the cells' pins, as the kit has no LVS deck | run 23, whole sign-off, drc and lvs |
| Equivalence of the final netlist with the RTL | proved | proved | run 23, whole sign-off, equiv and rtl; CI |
| Completion-timeout revision | at most 8.1% more cell area (66% utilization) | 5.28% in trial synthesis | base c34e3db, patch ea563c5 |

## Status

Closed:

- RTL of every unit at full size with all 22 macros behind wrappers, frozen at
  2b90c05; the testbench (12 runs), the reference model and the Murphi models.
- Constraints for the `func` and `shift` modes; `signoff run --early` on the
  placed design.
- The flow at full size to GDS: estimates from the kit's extraction rules at
  every stage, the SRAM clock pins 50 ps ahead of the registers, the
  `cfg_clk` tree balanced with `core_clk` within 3 ps on the routed wires,
  scan chains strung by clock leaf, repair at the slow and fast corners after
  the tree and at global route, detailed route with no marker, repair on the
  routed database, fill and GDS; the hand-off views (LEF, Liberty per corner,
  netlist, SPEF, SDC).
- The project's own checks: floorplan and scan targets, the route check
  (router markers, unrouted nets, supply, SLVT share, routed slack), scan shift
  through all 32 chains and the four-state reset simulation of the final
  netlist, and its equivalence with the RTL.
- The completion-timeout revision's patch, its two runs and its trial
  synthesis.
- The whole sign-off on run 23: SIGNOFF PASS in 3 h 42 min on eight cores,
  with no other run beside it; its constraint audits, which trace every port
  alone, take about three of those hours.

Open:

- Size: 133,801 synthesized cells (whole sign-off on run 23) at `STREAMS` = 16, the lowest legal value,
  against about 83,000 planned (run records, "Sizing STREAMS at the first
  synthesis"). No function was cut to reduce it.
- Hold buffers: 22,851 of run 23's 179,147 routed cells pad short scan and
  register-to-register paths whose clocks part near the root. The hold
  repair after the tree lands on about 9,000 or about 18,500 buffers on
  small changes to its input (runs 20 to 23); run 22 took 13,666 in all
  (run records, "Routing the full design").
- Timing margins of run 23: +6.8 ps of setup at SS and +4.8 ps of hold at FF.
- The static drop rests on the SRAMs' Liberty power; the integration notes
  share the limit with the top.
- Both fixed latencies are at their bounds (8 and 10 cycles), so any further
  register stage on the request or response path must come out of another.
- The completion-timeout revision has not been laid out; its trial synthesis
  misses 680 ps on the releaser's arrival-window check.
- Two testbench mutants are equivalent and stay uncaught (run records,
  "Function checks on the RTL"); the reassembly arrival queue holds five
  events where a proof (`make formal`) shows that three can wait, so two of
  its entries are never used.

## Building and testing

The test command, which CI runs through `.ci/run` on a clean checkout, is

    make ci

It runs, side by side, the sign-off command's lock, design, bench, coverage
and mutant checks with the reference model's test, and the layout at full size:
synthesis, placement, the floorplan check, `signoff run --early`, clock tree,
global and detailed route, the repair on the routed database, the route check,
the final database and GDS, the final netlist's equivalence with the RTL, and
its scan shift and four-state simulations. Each project check has a bad-input
case that must fail. Other targets:

| Target | What it does |
|---|---|
| `make function` | sign-off's lock, design, testbench, coverage and mutant checks |
| `make sim-all`, `make sim-NAME` | the testbench runs on the RTL, standalone |
| `make model-test`, `make model-test-bad` | the reference model's own test |
| `make model`, `make model-bad` | the Murphi models of the ordering protocol (outside CI) |
| `make formal` | the proof that at most three arrival events wait in the reassembly buffer (outside CI) |
| `make synth`, `make floorplan`, `make place`, `make grt`, `make route`, `make final` | the flow at full size, stage by stage, into `build/flow/` |
| `make check-floorplan`, `make check-route` (and `-bad`) | the floorplan, scan and route targets |
| `make clock-report` | insertion and skew per clock, at the port registers and the SRAMs |
| `make early` | `signoff run --early` on the placed design |
| `make equivalence`, `make scan-sim`, `make xsim` (and `-bad`) | the gate-level checks |
| `make views`, `make views-check` | the hand-off views and their check |
| `make timeout-synth`, `make timeout-sim-all` | the completion-timeout revision's trial |
| `make signoff` | every result from a clean checkout to GDS, the views, the project's checks and the whole sign-off with `--record` (outside CI, about six hours; run it alone, since the sign-off command's own process grows to 11 GB) |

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
