# Caribou-BIN

Caribou-BIN is the primitive binning assembler of a GPU geometry engine. It
takes clip-space positions and connectivity from the shader export, assembles
triangles in four lanes, culls those that cannot be seen, and queues every
survivor in each of 64 screen bins that it touches. A drain on the raster
clock sends each bin's primitives to attribute refetch, two a cycle, in
submission order within the bin. It is built in ASAP7 as four hardened lane
partitions (`bin_lane`) and a top (`caribou_bin`) with 56 SRAMs, at 1.40 GHz
(`core_clk`) and 1.20 GHz (`raster_clk`).

![Top level after the kit-update ECO, run top_eco_s8](runs/caribou_bin_eco_small.png)

Release 1.0 is the layouts after the kit-update ECO at both levels: the lane of run
`lane_eco_s8` and the top of run `top_eco_s8`, made by the ECO scripts of commit
`df8eee5` from the closed layouts of commit `934f130` (runs `lane_s7_c` and
`top_s7_d`), and signed off whole under the updated kit. Before the update, both
levels passed their whole sign-off runs (SIGNOFF PASS) on those closed layouts. After
the ECO, the lane passes its whole run and its release run, and the top passes its whole run and its release run.
No banned instance is left at either level. The RTL is the frozen RTL of commit
`bea934e` with one change after freeze, which holds every SRAM's enables off in scan
shift (plan, RTL freeze). The drain's rate on sparse bins is still missed, and is listed
below and in `signoff/pending`.

## Targets and results

Before the update: the closed layouts of commit `934f130` on the installed kit, with the
eighth whole sign-off run of each level. After the ECO: runs `lane_eco_s8` and
`top_eco_s8`, with the whole sign-off runs of `signoff/bin_lane_eco.toml` and
`signoff/caribou_bin_eco.toml` on the updated kit (runs/eco.rst).

| Target | Limit | Before the update | After the ECO | Source |
|---|---|---|---|---|
| Lane sign-off, whole run | SIGNOFF PASS | PASS, 28 checks | PASS, 29 checks; `--release` PASS, 30 | runs/bin_lane_signoff.rst, runs/eco.rst |
| Lane setup / hold, sign-off | >= 0 | +6.0 ps (func SS) / +2.1 ps (func FF) | +7.0 ps (func SS) / +1.1 ps (func FF) | as above |
| Lane static drop | <= 0.5% | 0.347% VDD, 0.313% VSS | 0.347% VDD, 0.313% VSS | as above |
| Lane outline, pins | <= 16,520 um2, frozen in the ECO | 91.152 x 181.170 um, 16,514 um2 | the same; LEF identical, frozen check passes | as above |
| Top sign-off, whole run | SIGNOFF PASS | PASS, 29 checks | PASS, 30 checks; `--release` PASS, 31 | runs/caribou_bin_signoff.rst, runs/eco.rst |
| Top setup / hold, sign-off | >= 0 | +3.5 ps (func SS) / +2.5 ps (func FF) | +3.7 ps (func SS) / +3.7 ps (func FF) | as above |
| Top slew, sign-off | <= 0.32 ns | 0.194 ns | 0.206 ns; clock slew 57.6 ps of 60 ps at TT | as above |
| Top port register skew, sign-off | <= 35.7 ps core_clk, 41.7 ps raster_clk | 28.9 ps, 21.8 ps | 32.1 ps, 21.7 ps | as above |
| Top static drop | <= 1.5% | 1.424% VDD, 0.915% VSS | 1.433% VDD, 0.917% VSS | as above |
| Top outline, pins, supply layers | <= 116,710 um2, frozen in the ECO | 441.072 x 264.600 um, 116,708 um2 | the same; frozen check passes | as above |
| Lane and top drop added | <= 2% | VDD 1.772%, VSS 1.228% | VDD 0.347% + 1.433% = 1.780%, VSS 1.230% | `make check-ir-sum`, `make check-ir-sum-eco` |
| Banned instances | none after the ECO | lane 3,809, top 750 | 0 and 0 | `make check-eco-banned-<level>` |
| SLVT share of the placed cells | <= 28% | lane 14.5%, top 6.5% | lane 21.3%, top 6.5% | final DEFs, fill and taps aside |
| Flow timing after routing, setup SS / hold FF | met | lane +6.4 / +2.1 ps, top +3.4 / +2.6 ps (installed kit) | lane +3.4 / +3.8 ps, top +3.9 / +4.3 ps (updated kit) | runs/sram_gate_layouts.rst, runs/eco.rst |
| Flat timing, top with lanes, both modes | >= 0 | +3.4 ps setup SS, +2.1 ps hold FF | +3.4 ps setup SS, +3.1 ps hold FF (runs/flat_timing_eco.txt) on the lane ECO's own extraction, and +3.7 ps setup SS, -0.1 ps hold FF on the lane's sign-off parasitics (Flow and sign-off timing, Layouts after the kit-update ECO) | runs/flat_timing.txt |
| Equivalence of the layout netlists with the RTL | proved | both levels proved | both levels proved, and both swapped synthesis netlists | doc/equivalence_and_flat_timing.rst, runs/eco.rst |
| Scan chains, SRAM access in shift | all chains flush, none | 62 chains, none of 56 SRAMs | 62 chains, none | `make scan-flush`, `make scan-flush-eco` |
| Final timing against sign-off, worst 100 endpoints | as sign-off | within 0.4 ps (top) and 2.2 ps (lane); output ports 18 to 42 ps worse in the flow | top within 0.6 ps, and output ports 18 to 34 ps worse in the flow. In the lane the flow reads setup at SS up to 16.9 ps worse and hold at FF up to 3.8 ps better (+3.8 against +1.1 ps at the worst end), from the lane ECO's own extraction, and agrees within 1.6 ps on sign-off's parasitics (Flow and sign-off timing, Layouts after the kit-update ECO) | runs/flow_signoff_correlation.rst |
| Two clean builds and the signed-off build | identical | 40 of 40 files the same | ECO run twice: the same `final.def`, `final.v` and GDS | runs/layout_repeatability.rst, runs/eco.rst |
| Strip triangles per 1,000 core cycles, slowest lane | >= 950 | 1,120 | 1,120 | bench `+test=workload` |
| List triangles per 1,000 core cycles (U = 2) | >= 633 | 660 | 660 | bench `+test=workload` |
| Drain primitives per 1,000 raster cycles | >= 1,900 | 1,993 on the workload; 493 to 1,500 on runs of one to three entries per bin and group (open), 1,972 and 2,000 on runs of four | the same (RTL unchanged) | bench, `make probe-drain` |
| Coverage, lines and branches | >= 90% | lane 100% / 100%, top 100% / 99.7% | unchanged | signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 control | lane 28 and 19, top 29 and 20 | lane 28 and 19, top 29 and 20 | signoff mutants |
| Lane cells (synthesized) | locked plan 140,000, bar 1.5 times | 46,146 | 55,510 in the swapped synthesis netlist | runs/signoff.csv |
| Top cells (synthesized) | planned 40,000, bar 60,000 | 49,268 | 49,520 in the swapped synthesis netlist | runs/signoff.csv |
| Power, workload at TT | | top 691.8 mW, lane 105.1 mW | top 697.2 mW, lane 106.3 mW | sign-off power |

Placed slack of the top (run `top_s4`, +35.7 ps on core_clk and +94.1 ps on raster_clk
at SS) and the earlier figures are in the run records under `runs/`.

## What is closed and what is open

Closed: the specification, plan and design review; the reference model and protocol
models; the full-size RTL (frozen, with the SRAM gate after freeze); the testbench (12
runs, Verilator and four-state simulation, 100% of lines); synthesis, floorplans, power
grids, scan, placement, clock trees, routing and GDS of both levels; the whole sign-off
runs of both levels before the update (SIGNOFF PASS); the kit update and its check; the
ECO of both levels, with no banned instance left, the lane's pins and outline unmoved
and one lane database for all four placements; the whole sign-off run of the lane's ECO
and its release run (SIGNOFF PASS); the whole sign-off run of the top's ECO and its release run (SIGNOFF PASS); the summed drop, flat timing, the
equivalence proofs, the scan flush, the four-state check and the floorplan and routed
checks, before and after the ECO; the integration notes and `make handoff`.

Open, in `signoff/pending` with its figure:

- The drain on bins that hold one to three entries per group reaches 500, 1,000 and
  1,500 primitives per 1,000 raster cycles with batches rotating over the lanes, and
  493, 986 and 1,479 from lane 0 alone, against 1,900 (`make probe-drain`, eight
  cases). The drain's fetch takes a new bin run only when no row read is in flight, so a
  run that fits in one queue row costs two raster cycles. Runs of four entries meet the
  goal (2,000 and 1,972). A drain that fetches ahead and reads two runs a cycle in
  different banks has been specified, reviewed and model-checked, and written in RTL to
  the reviewed specification, where it reaches 2,000 on the four rotating cases and
  1,918 to 1,986 from lane 0 alone. It is not in this release: it adds about 9,000 cells
  to the top, needs two more raster scan chains and 14 bench runs where sign-off takes
  12, lane 0 alone refuses part of the probe's window, and it would need the top to be
  laid out, signed off and taken through the ECO again (design review, finding 26).

Not done for this release:

- `make signoff` from a clean clone, which rebuilds both levels, signs them off, applies
  the kit update, runs both ECOs, signs off both ECO configurations and runs the own
  checks in one call (about four hours), has not been run. The whole runs above were
  made on the main build folder, whose layouts a clean build repeats exactly and whose
  ECO a second run repeats exactly.
- `make handoff` collected both levels (320 files, with the top ECO's LEF and Liberty
  written once the top's ECO views were added to `make eco-caribou_bin`, after its sign-off
  runs; they were not compared with another build).
- CI does not run the kit update, the ECOs, the banned-instance count of the ECO
  netlists or their proofs, since the CI run already takes about 48 minutes. Only
  `make signoff` runs them. CI runs the banned-instance count's failing tests on both
  closed netlists and every post-ECO check against missing files.

Weaknesses found and not mended:

- Mutants that no test catches: lane 20 and 98 change no output (a
  k-induction proof of each mutated unit and identical ports in all runs
  stand for that); lane 21 moves only the cycle in which an indexed batch's
  last beat leaves, which the interface specification does not fix; top 18
  holds back a record of lane 0 only while 13 of its records are stored
  behind the FIFO's full head register, and the lane then already has its
  16 groups in flight, so its appender waits in the same cycles as without
  the mutant. Every port, the lanes' `prim_ready` included, stays identical
  in every cycle of all 12 runs, and `+test=review_a` holds the record back
  for 248 core cycles.
- The DRC check runs its deck on a sample of windows, so a marker outside
  the sample can stand unseen.
- The repair rounds of the route stages and of the lane's kit-update ECO time the
  router's own extraction, which reads single endpoints up to 22 ps from sign-off either
  way. The ECO stage ends on OpenROAD's extraction, as sign-off does, and
  mends hold there, and the final stage agrees with sign-off within 3.6 ps
  away from output ports, but reads the output ports 18 to 42 ps worse than
  sign-off, whose timer takes the port budget's reference register the
  other way round.
- Global routing adds about 4,000 hold buffers on the top's scan paths,
  because about half of its chain hops cross from one clock gate's branch to
  another. Stitching each gate's flops together cut them to 1,528 but left
  18 router violations, so it is not taken (design review, finding 28).
- The plan's room for the kit update (3% of the period on long M1 to M4
  routes, 20 ps on SLVT launches) is not kept: 181 lane and 11 top setup
  ends lie under the low-metal margin (runs/near_critical_endpoints.rst).
- The top's VDD drop is 1.433% of its 1.5% after the ECO (1.424% before), at a
  clock leaf buffer in an SRAM pin channel. Spreading those buffers over rails of their own was
  tried (run `top_s6_f`) and is not in the flow.
- The top's equivalence proof takes the RTL's `x` places (the bin writer's
  request queues read past their sixth entry) as don't-care, so it says
  nothing about the values there.
- Where a long wire's split point lies over the SRAM row, the timing ECO
  still puts a strong driver's buffer halfway, and the legalizer moves it to
  the nearest free row: on run `top_s6_f` a 120 um net across the row kept
  loads at 0.413 ns at sign-off. The signed-off layouts have no such split.
- The top's kit-update ECO clocks lanes 0, 2 and 3 later through a `BUFx4` on each
  `core_clk` pin, 33 to 69 ps at SS, to close the export bus into their `slot_valid`
  inputs. The lanes' views and flat timing include it, but a chip that times the block
  from the top's views alone sees only its ports.
- The lane ECO's sign-off hold at FF is +1.1 ps, 2.7 ps under the flow's figure, and the
  lane's clock skew rose from 26.3 to 86.2 ps, from the ECO's clock-delay buffers on
  late registers.
- The lane's kit-update ECO ends on the router's own extraction, which reads about 10% more
  wire capacitance than sign-off's on the same layout. Its final timing parts from sign-off
  by up to 16.9 ps of setup at SS and 3.8 ps of hold at FF, and the lane views that the top
  reads were written from it. Flat timing with the lane's sign-off parasitics reads -0.1 ps
  of hold at FF, from the top's `export_data` port into lane 2's slot input registers (Flow
  and sign-off timing, Layouts after the kit-update ECO).
- The ECO's clock-slew bound (66 ps at SS) stands for sign-off's 60 ps at TT by a ratio
  read on one layout; the top's worst clock pin reads 57.6 ps at TT.

## Using the repository

The test command is:

    make test

It runs the reference model's self-test, checks that the committed vectors
equal the generator's, runs the 12 testbench runs and the drain probe (whose
miss is listed), and tests the floorplan, routed, views, summed-drop and kit update
checks, the timing comparison, the build comparison, the handoff and the pin map on bad cases, and runs each
post-ECO check without the ECO's files, where it must fail. Other targets:

| Command | Result |
|---|---|
| `make synth` | synthesis of both levels, with cell counts in `build/<level>/synth/cells.txt`; the top reads the lane's views, so the lane is laid out first |
| `make place` | both levels through placement (the lane's views come from its routed database) |
| `make route` | both levels through routing, the timing ECO stage, fill and GDS |
| `make check-floorplan` | the placed levels held to the floorplan and scan targets |
| `make check-route` | the routed levels held to no router violation, open net or negative slack |
| `make check-views` | each corner's lane view held to its own clock-to-output delays (FF below TT below SS) |
| `make final-ends`, `make compare-timing` | every endpoint's slack of the final layouts in each mode and corner, and the worst 100 set beside the last sign-off run |
| `make final-ends-eco`, `make compare-timing-eco` | the same on both ECO layouts, beside the ECO's whole sign-off runs; `ECO_REPORTS_<level>=DIR` writes the reports elsewhere |
| `make scan-flush`, `make xcheck` | the scan flush through every chain, and the four-state check |
| `make flat-timing`, `make equiv` | flat timing across the hierarchy, and the equivalence proofs |
| `make census`, `make scan-hops` | placed cells by kind at four stages, and the top's scan hops by clock branch |
| `make near-critical` | sign-off's ends within 25 ps, by launching Vt and wire layer (outside CI) |
| `make compare-builds OTHER=DIR [ECO=1]` | the netlists, every stage's DEF and figures, the GDS of both levels and the lane's views set beside another build's, with a checksum table; `ECO=1` adds the ECO's netlists, stage DEFs and figures, GDS and views |
| `make signoff` | everything rebuilt, both levels signed off whole and the own checks run, then the kit update, both ECOs, their whole sign-off runs and `make eco-checks` (outside CI) |
| `make sim-four-state` | the testbench runs in four-state simulation |
| `make model` | the protocol model checks (outside CI) |
| `make kit-update`, `make check-kit-update` | the updated kit for the ECO in `build/kit_update`, and its check against `build/kit` |
| `make kit-update-nets` | two routed lane nets extracted with the old and the new rules, and their capacitance checked |
| `make eco-bin_lane` | the lane's kit-update ECO on its closed database, with GDS, views and timing, in `build/bin_lane/eco` |
| `make eco-caribou_bin` | the top's kit-update ECO on its closed database with the lane ECO's views and GDS, in `build/caribou_bin/eco` |
| `make eco-changes-<level>`, `make equiv-eco-<level>`, `make equiv-eco-synth-<level>` | the ECO's instance changes by kind, and the proofs of the ECO netlist and the swapped synthesis netlist against the RTL |
| `make check-eco-banned-<level>`, `make test-eco-banned-<level>` | the banned-instance count of an ECO netlist, and its test on the closed netlist, where it must fail |
| `make eco-checks` | the floorplan, routed, views, summed-drop, scan flush, four-state and flat timing checks and the proofs on both ECO layouts, each also as its own target with `-eco` |
| `make handoff` | both levels' databases, GDS, views, SPEF, SDC and sign-off reports before and after the ECO in `build/handoff`, with a sha256 manifest, and fails on any missing item |
| `make pin-map` | the pin map of the integration notes, written from the routed top's DEF and the lane's LEF |

The project needs the machine's `signoff` command for sign-off, Verilator,
OpenROAD and KLayout, Python 3 and the ASAP7 platform under `$FLOW_HOME`. The
synthesis, layout, simulation and equivalence tools and their versions are
listed in `tools/README.rst`, which is the only place that names them. CI runs
`.ci/run`.

## Documents

- `doc/interface.rst`: the ports and registers, bit for bit
- `doc/plan.rst`: structure, clocking, budgets and throughput
- `doc/floorplan.rst`: outlines, macros, pins, power grid and scan
- `doc/constraints.rst`: clocks, port budgets and exceptions
- `doc/protocol.rst`: the bin queue protocol models
- `doc/design_review.rst`: the review findings and what covers them
- `doc/closure.rst`: clock trees, routing, the timing ECO stage and the views
- `doc/own_checks.rst`, `doc/equivalence_and_flat_timing.rst`: the checks of our own
- `doc/eco.rst`: the kit update and the ECOs of both levels, and how to run them on a later kit
- `doc/integration.rst`: the integration notes for the chip team, with the pin map in `doc/integration_pins.rst`
