# Caribou-BIN

Caribou-BIN is the primitive binning assembler of a GPU geometry engine. It
takes clip-space positions and connectivity from the shader export, assembles
triangles in four lanes, culls those that cannot be seen, and queues every
survivor in each of 64 screen bins that it touches. A drain on the raster
clock sends each bin's primitives to attribute refetch, two a cycle, in
submission order within the bin. It is built in ASAP7 as four hardened lane
partitions (`bin_lane`) and a top (`caribou_bin`) with 56 SRAMs, at 1.40 GHz
(`core_clk`) and 1.20 GHz (`raster_clk`).

![Top level after routing, run top_s7_d](runs/caribou_bin_small.png)

Both levels are routed to GDS and pass their whole sign-off runs (SIGNOFF
PASS) on the layouts of commit `934f130`: the lane of run `lane_s7_c` and the
top of run `top_s7_d`, with the locked limits including the outline goals.
The RTL is the frozen RTL of commit `bea934e` with one change after freeze,
which holds every SRAM's enables off in scan shift (plan, RTL freeze). Two
builds of that code from empty build folders gave the same files at every
stage as each other and as the build that was signed off. The project's own checks still miss one figure, the drain's rate on
sparse bins, listed below and in `signoff/pending`.

## Targets and results

| Target | Limit | Result | Source |
|---|---|---|---|
| Lane sign-off, whole run | SIGNOFF PASS | PASS, 28 checks | runs/bin_lane_signoff.rst, eighth run |
| Lane setup / hold, sign-off, both modes | >= 0 | +6.0 ps (func SS) / +2.1 ps (func FF); shift +2,187 / +2.1 ps | runs/bin_lane_signoff.rst |
| Lane static drop | <= 0.5% | 0.347% VDD, 0.313% VSS | runs/bin_lane_signoff.rst |
| Lane outline | <= 16,520 um2 | 91.152 x 181.170 um, 16,514 um2 | runs/bin_lane_signoff.rst |
| Top sign-off, whole run | SIGNOFF PASS | PASS, 29 checks | runs/caribou_bin_signoff.rst, eighth run |
| Top setup / hold, sign-off, both modes | >= 0 | +3.5 ps (func SS) / +2.5 ps (func FF); shift +156.6 / +2.5 ps | runs/caribou_bin_signoff.rst |
| Top slew, sign-off | <= 0.32 ns | 0.194 ns | runs/caribou_bin_signoff.rst |
| Top port register skew, sign-off | <= 35.7 ps core_clk, 41.7 ps raster_clk | 28.9 ps, 21.8 ps | runs/caribou_bin_signoff.rst |
| Top static drop | <= 1.5% | 1.424% VDD, 0.915% VSS | runs/caribou_bin_signoff.rst |
| Top outline | <= 116,710 um2 | 441.072 x 264.600 um, 116,708 um2 | runs/caribou_bin_signoff.rst |
| Lane and top drop added | <= 2% | VDD 0.347% + 1.424% = 1.772%, VSS 1.228% | make check-ir-sum |
| Top routed, flow timing | setup and hold met, no router violation | +3.4 ps SS setup, +2.6 ps FF hold, 0 violations, 0 wiring faults | runs/sram_gate_layouts.rst, top_s7_d |
| Final timing against sign-off, worst 100 endpoints | as sign-off | worst slacks within 0.4 ps (top) and 2.2 ps (lane) in both modes at SS, TT and FF; output ports 18 to 42 ps worse in the flow | runs/flow_signoff_correlation.rst |
| Two clean builds and the signed-off build | identical | 40 of 40 files the same in each comparison (netlists, every stage's DEF and figures, GDS) | runs/layout_repeatability.rst |
| Flat timing, top with lanes, both modes | >= 0 | +3.4 ps setup SS, +2.1 ps hold FF | runs/flat_timing.txt |
| core_clk, top, placed at SS | slack >= -36 ps | +35.7 ps | runs/top_placement.csv, top_s4 |
| raster_clk, top, placed at SS | slack >= -42 ps | +94.1 ps | runs/top_placement.csv, top_s4 |
| Strip triangles per 1,000 core cycles, slowest lane | >= 950 | 1,120 | bench `+test=workload` |
| List triangles per 1,000 core cycles (U = 2) | >= 633 | 660 | bench `+test=workload` |
| Drain primitives per 1,000 raster cycles | >= 1,900 | 1,993 on the workload; 493 to 1,500 on runs of one to three entries per bin and group (open), 1,972 and 2,000 on runs of four | bench `+test=workload`, `make probe-drain` |
| Coverage, lines and branches | >= 90% | lane 100% / 100%, top 100% / 99.7% | signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 control | lane 28 and 19, top 29 and 20 | signoff mutants |
| Lane cells (synthesized) | locked plan 140,000, bar 1.5 times | 46,146 | runs/signoff.csv |
| Top cells (synthesized) | planned 40,000, bar 60,000 | 49,268 | runs/signoff.csv |
| SLVT share | <= 28% | lane 12.9%, top 5.7% | build/<level>/synth/cells.txt |
| Scan chains | <= 1,500 flops | lane 10 of at most 1,255, top 12 of at most 1,493 | make scan-flush |
| SRAM access in scan shift | none | none of 56 SRAMs (8 in the lane) | make scan-flush |
| Equivalence of the layout netlist with the RTL | proved | both levels proved (top: the RTL's listed x places taken as don't-care) | doc/equivalence_and_flat_timing.rst |

Figures come from the runs recorded under `runs/`: the RTL of commit
`bea934e` with the SRAM gate, the layouts of commit `934f130` and the eighth
whole sign-off run of each level, flat timing on those layouts with
sign-off's parasitics, and the bench figures from `make bench` on the same
tree. The placed-slack rows are of an earlier layout (run `top_s4`).

## What is closed and what is open

Closed: the specification, plan and design review; the reference model and
protocol models; the full-size RTL (frozen, with the SRAM gate after
freeze); the testbench (12 runs, Verilator and four-state simulation, 100%
of lines); synthesis, floorplans, power grids, scan, placement, clock trees,
routing and GDS of both levels; the whole sign-off runs of both levels
(SIGNOFF PASS), among them setup and hold in both modes at every corner,
DRC, slew, port register skew, the static drop, LVS, crossings, equivalence,
gate-level simulation, mutants, the levels check and the outline goals; the
summed drop; flat setup and hold in both modes; the equivalence proofs of
both levels' layout netlists; the scan flush through all 62 chains with no
SRAM access in shift; the four-state check of the control outputs; the
routed and floorplan checks; clean builds that repeat the signed-off one
exactly.

Open, in `signoff/pending` with its figure:

- The drain on bins that hold one to three entries per group reaches 500,
  1,000 and 1,500 primitives per 1,000 raster cycles with batches rotating
  over the lanes, and 493, 986 and 1,479 from lane 0 alone, against 1,900
  (`make probe-drain`, eight cases). The drain's fetch takes a new bin run
  only when no row read is in flight, so a run that fits in one queue row
  costs two raster cycles. Runs of four entries meet the goal (2,000 and
  1,972). A drain that fetches ahead and reads two runs a cycle in different
  banks has been specified, reviewed and model-checked, and written in RTL,
  where it reached 2,000 on seven of the eight cases; it adds about 9,000
  cells to the top and needs two more raster scan chains, and it is not in
  this revision (design review, finding 26).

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
- The repair rounds of the route and ECO stages time the router's own
  extraction, which reads single endpoints up to 22 ps from sign-off either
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
- The top's VDD drop is 1.424% of its 1.5%, at a clock leaf buffer in an
  SRAM pin channel. Spreading those buffers over rails of their own was
  tried (run `top_s6_f`) and is not in the flow.
- The top's equivalence proof takes the RTL's `x` places (the bin writer's
  request queues read past their sixth entry) as don't-care, so it says
  nothing about the values there.
- Where a long wire's split point lies over the SRAM row, the timing ECO
  still puts a strong driver's buffer halfway, and the legalizer moves it to
  the nearest free row: on run `top_s6_f` a 120 um net across the row kept
  loads at 0.413 ns at sign-off. The signed-off layouts have no such split.
- `make signoff` from a clean clone, which rebuilds and signs off both
  levels and runs the own checks in one call, has not been run on this
  commit; the whole runs above were made on the main build folder, which a
  clean build repeats exactly.

The kit update is built at build time (`make kit-update`, in `build/kit_update`) and
checked: it bans 48 cells and raises wire capacitance by 10% on M1 to M4 and 6% on M5
to M7, and two extracted lane nets read x1.1000 and x1.0616
(runs/kit_update.rst). The lane's ECO (`make eco-bin_lane`) was tried on two lanes
(runs/eco.rst). On the earlier layout it replaced 3,950 banned instances and went from
-4.6 to +3.1 ps of setup at SS under the update. On the lane signed off here it
replaced all 3,809, none is left, but setup ends at -7.5 ps at SS (TNS -24.2 ps) on
the transform's product pipeline after four rounds, with hold +3.6 ps at FF. The top's
ECO (`make eco-caribou_bin`) was tried on the signed-off top with that lane ECO in place
(run record Top ECO trial). It replaced all 750 banned instances and went from -11.9 to
+3.5 ps of setup at SS and from -2.7 to +2.6 ps of hold at FF, on OpenROAD's extraction
of the updated rules, and routed clean. Its trial sign-off passes setup, hold and the limits,
but fails the lanes' minimum period at SS by the lane ECO's own 7.5 ps. Not done:
closing the lane's ECO on this lane, a whole sign-off run of either ECO on the updated
views, and the release.

## Using the repository

The test command is:

    make test

It runs the reference model's self-test, checks that the committed vectors
equal the generator's, runs the 12 testbench runs and the drain probe (whose
miss is listed), and tests the floorplan, routed, summed-drop and kit update
checks, the timing comparison and the build comparison on bad cases. Other targets:

| Command | Result |
|---|---|
| `make synth` | synthesis of both levels, with cell counts in `build/<level>/synth/cells.txt`; the top reads the lane's views, so the lane is laid out first |
| `make place` | both levels through placement (the lane's views come from its routed database) |
| `make route` | both levels through routing, the timing ECO stage, fill and GDS |
| `make check-floorplan` | the placed levels held to the floorplan and scan targets |
| `make check-route` | the routed levels held to no router violation, open net or negative slack |
| `make final-ends`, `make compare-timing` | every endpoint's slack of the final layouts in each mode and corner, and the worst 100 set beside the last sign-off run |
| `make scan-flush`, `make xcheck` | the scan flush through every chain, and the four-state check |
| `make flat-timing`, `make equiv` | flat timing across the hierarchy, and the equivalence proofs |
| `make census`, `make scan-hops` | placed cells by kind at four stages, and the top's scan hops by clock branch |
| `make near-critical` | sign-off's ends within 25 ps, by launching Vt and wire layer (outside CI) |
| `make compare-builds OTHER=DIR` | the netlists, every stage's DEF and figures, and the GDS of both levels set beside another build's, with a checksum table |
| `make signoff` | everything rebuilt, both levels signed off whole, and the own checks (outside CI) |
| `make sim-four-state` | the testbench runs in four-state simulation |
| `make model` | the protocol model checks (outside CI) |
| `make kit-update`, `make check-kit-update` | the updated kit for the ECO in `build/kit_update`, and its check against `build/kit` |
| `make kit-update-nets` | two routed lane nets extracted with the old and the new rules, and their capacitance checked |
| `make eco-bin_lane` | the lane's kit-update ECO on its closed database, with GDS, views and timing, in `build/bin_lane/eco` |
| `make check-eco-banned`, `make test-eco-banned` | the banned-instance count of the ECO's netlist, and its test on the closed lane |
| `make eco-caribou_bin` | the top's kit-update ECO on its closed database with the lane's ECO in place, with GDS and timing, in `build/caribou_bin/eco` |
| `make check-eco-banned-caribou_bin`, `make test-eco-banned-caribou_bin` | the same count on the top's ECO netlist, and its test on the closed top |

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
- `doc/eco.rst`: the kit update and the ECOs of the lane and the top
