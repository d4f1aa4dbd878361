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

![Placed layout](runs/layout_place.png)

Placement of run 7 (scripts/placement_picture.py): macros in grey, the AXI4
port in red, issue in violet, the releaser in pink, the reassembly channels in
green, the RX parser in cyan and the TX framer in blue.

The specification is in [doc/](doc/): the plan (sizes, clocks, reset, test,
floorplan), the interface specification (ports, flits, registers, ordering), the
microarchitecture, the design review table, the ordering models, integration
notes and the completion-timeout revision. Run records are in [runs/](runs/).

## Targets and results

The design is **not signed off**: only the sign-off command's lock, design,
bench, coverage and mutant checks and its early constraint checks have run, and the layout
has gone no further than global route. Figures resting on the fakeram views,
which have a typical corner only, are estimates.

| Target (requirements) | Limit | Measured | Commit and run |
|---|---|---|---|
| Read and write throughput, sustained | 94.0 GB/s each | 94.12 GB/s each | f829ef7, sign-off bench, `workload` |
| Request accepted to flit out | within 8 cycles | 7 cycles | f829ef7, sign-off bench, `latency` |
| Head-of-stream beat to R data | within 10 cycles | 9 cycles | f829ef7, sign-off bench, `latency` |
| Testbench runs | all pass | 12 of 12 | f829ef7, sign-off bench |
| Mutants, all modules / control | 85% / 70% | 90% / 95% | f829ef7, sign-off mutants |
| Coverage, lines / branches | 90% / 90% | 98.9% / 97.2% | f829ef7, sign-off coverage |
| Size | about 83,000 instances | 129,395 synthesized, 143,161 placed (`STREAMS` = 16, the lowest legal value) | 0168c1f synthesis; f829ef7 run 7 |
| core_clk at SS (placed, ideal clocks, 5% derates, 20 ps uncertainty) | 680 ps; placed WNS -34 ps or better | WNS -31.9 to -88.6 ps over runs 3 to 7 | runs 3 to 7 |
| Hold uncertainty 8 ps, at SS and FF | slack >= 0 | not measured after the clock tree's repair | |
| SLVT share | at most 28% of cells | 8.4% synthesized, 7.5% placed | runs 1 and 7 |
| Utilization at RTL freeze | 61% of the free area | 60.92% (outline derived, not frozen) | run 4 |
| Outline | about 1.4:1 | 304.8 x 217.9 um core, 1.40 | run 4 |
| Pins | W AXI4, E flits, S AXI4-Lite, clocks, scan; N none | all 2,677 on their edges | run 4, floorplan check |
| Layers | signals M1 to M7, M8 and M9 supply | signals limited to M2 to M7, supply pins on M9 (not yet routed) | run 4, floorplan check |
| Global route over the bank rows | no overflow | overflow 3,621, M6 at 92% at the worst cut | f829ef7, run 7 |
| Static IR drop | at most 3% per rail | not run | |
| Completion-timeout revision | at most 66% utilization | specified, not built | |

## Status

Closed:

- RTL of every unit at full size with all 22 macros behind wrappers, the
  testbench (12 runs, self-checking against the reference model), the
  reference model with its own test, and the Murphi models of the ordering
  messages and of the release pipeline (`make model`).
- Constraints for the `func` and `shift` modes; `signoff run --early` on the
  placed design; the floorplan check and its bad-input cases.
- The flow at full size through placement and global route, with the outline
  derived from the 61% rule.

Open:

- Size: at `STREAMS` = 16 the block is about 56% over the planned 83,000
  cells (run records, "Sizing STREAMS at the first synthesis"). No function
  was cut to reduce it. The sign-off command has fitted this machine at about
  110,000 cells, so a whole sign-off run may not fit at this size.
- Placed timing is within 34 ps in one of the four runs of the present flow
  (runs 3, 4, 5 and 7) and spreads to -88.6 ps (run records, "Global route
  and the spread of placed timing"). Three path families are marginal: the
  one-cycle credit loop, the read beat from the bank columns to the R queue,
  and the W data across the die.
- Global route overflows on M6 over the bank rows: the RTL puts about 1,800
  wires across each cut, against the plan's 1,100. This must be settled before
  the outline is frozen.
- Not run: clock tree closure, detailed route, GDS, the whole sign-off, static
  IR drop, equivalence, scan shift and four-state simulations, and the
  completion-timeout revision's trial synthesis.
- `same_id` reaches the throughput goal under the sign-off build but misses it
  by 0.2 GB/s with the project's own simulator build at its default seed.
- Three mutants over all modules and one in control logic survive (run
  records, "Function checks on the RTL").

## Building and testing

The test command, which CI runs through `.ci/run` on a clean checkout, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the reference model's test and its bad-input case, synthesis and layout at full
size through placement, the floorplan check and its bad-input case, and
`signoff run --early` on the placed design, in about 35 minutes on 15 cores.
Other targets:

| Target | What it does |
|---|---|
| `make function` | sign-off's lock, design, testbench, coverage and mutant checks |
| `make sim-all`, `make sim-NAME` | the testbench runs on the RTL, standalone |
| `make model-test`, `make model-test-bad` | the reference model's own test |
| `make model`, `make model-bad` | the Murphi models of the ordering protocol (outside CI) |
| `make synth`, `make floorplan`, `make place`, `make grt` | the flow at full size, stage by stage, into `build/flow/` |
| `make check-floorplan`, `make check-floorplan-bad` | the floorplan and scan targets on the placed design |
| `make early` | `signoff run --early` on the placed design |

`build/` holds every result and is not committed; link it to a scratch disk
before the first run. Each stage is redone when the content of its inputs
changes.

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off (only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the
ASAP7 platform, OpenROAD, Verilator and rumur. Synthesis, place and route,
simulation and equivalence run on the tools that [tools/](tools/README.rst)
names, with their versions and the step each one runs.
