# Caribou-BIN

Caribou-BIN is the primitive binning assembler of a GPU geometry engine. It
takes clip-space positions and connectivity from the shader export, assembles
triangles in four lanes, culls those that cannot be seen, and queues every
survivor in each of 64 screen bins that it touches. A drain on the raster
clock sends each bin's primitives to attribute refetch, two a cycle, in
submission order within the bin. It is built in ASAP7 as four hardened lane
partitions (`bin_lane`) and a top (`caribou_bin`) with 56 SRAMs, at 1.40 GHz
(`core_clk`) and 1.20 GHz (`raster_clk`).

![Top level after the kit-update ECO, run top_eco_s14](runs/caribou_bin_eco_small.png)

The drain's order unit of this commit keeps each lane's groups that are taken and not yet
returned as a one-bit list in take order, so that an empty group never holds back a
record, and takes an empty record while its holder is still busy (plan, RTL freeze, and
run record "Full and empty groups at the drain"). The layouts of this commit are runs
`lane_s7_c` and `top_s14` before the kit update and `lane_eco_s9` and `top_eco_s14` after
its ECO, on the RTL of commit `e92acb3`, which this commit keeps, by the layout scripts of
commit `d198ab1`; the later commits change only comments, documents and records. Every
scan chain of the top begins and ends on a flop of its clock's own tree, since both ends
are port registers (Floorplan, Scan), and the routed ECO stage splits clock leaves whose
sinks pass 50 ps at SS (Routing and closure).

All four layouts are signed off by whole runs. `make signoff` in a clean clone of commit
`ecf56c6` rebuilt every one of them file for file, equal to the main build (run record
"Layout repeatability"), and its whole runs passed the lane (SIGNOFF PASS, 28 checks) and
the top (SIGNOFF PASS, 29 checks) before the update, both with the lock compared (run
records "Lane sign-off", tenth run, and "Top sign-off", seventeenth run). After the
update, the lane ECO's whole run (SIGNOFF PASS, 29 checks) and the top ECO's (SIGNOFF
PASS, 30 checks) passed in the main build on the same DEFs (run record "Kit-update ECO
record"). The clean clone then passed both ECOs' whole runs again (SIGNOFF PASS, 29 and
30 checks, with the figures of the main build's runs) and `make eco-checks` (floorplan,
route, views, summed drop, scan flush, four-state check, flat timing and proofs), so
`make signoff` passed on commit `ecf56c6` from a clean checkout.

The previous top, runs `top_s11_c` and `top_eco_s11`, was signed off before the update and
after its ECO (release run SIGNOFF PASS, 31 checks), on the RTL of commit `e5b515a`, which
still stalled the drain behind a third empty group of a lane and took empty records only
into a free holder. It rebuilds from the layout scripts of commit `917c34b` and the ECO
scripts of commit `2bde9f1`, and its figures are in the README of commit `e5b515a`. The top before it, runs `top_s10_e` and
`top_eco_s10`, rebuilds from the layout scripts of commit `bb71d7a` and the ECO scripts of
commit `b5dd010`; its ECO failed clock slew at TT. Release 1.0 was marked on the top of
runs `top_s7_d` and `top_eco_s9`, whose RTL still cut a group at its 32nd primitive and
spent two raster cycles of the refetch port on each empty group. Its layouts and ECO
scripts rebuild at commit `48856de`, and its figures are in the README of that commit.

The RTL is the frozen RTL of commit `bea934e` with three changes after freeze (plan, RTL
freeze): every SRAM's enables are held off in scan shift, a group of 32 stays open until
the lane's next beat while the drain returns empty groups without a read, and the order
unit keeps each lane's groups in a list so that empty groups wait without holding back
any record. The drain's rate on sparse bins is still missed, and is listed below and in
`signoff/pending`.

## Targets and results

The figures below are those of this commit's layouts, unless a row says otherwise.
Before the update: runs `lane_s7_c` and `top_s14`, with the whole sign-off runs of the
clean clone of `make signoff` at commit `ecf56c6`, whose figures equal those of the main
build's runs on the same DEFs. After the ECO: runs `lane_eco_s9` and `top_eco_s14`, with
the whole sign-off runs of the main build and the ECO's own timing.
Testbench figures are those of this commit's testbench.

| Target | Limit | Before the update | After the ECO | Source (document, run record or command) |
|---|---|---|---|---|
| Lane sign-off, whole run | SIGNOFF PASS | PASS, 28 checks | PASS, 29 checks; `--release` PASS, 30 (build of `top_eco_s11`) | "Lane sign-off", "Kit-update ECO record" |
| Lane setup / hold, sign-off | >= 0 | +6.0 ps (func SS) / +2.1 ps (func FF) | +3.3 ps (func SS) / +3.3 ps (func FF) | as above |
| Lane static drop | <= 0.5% | 0.347% VDD, 0.313% VSS | 0.347% VDD, 0.313% VSS | as above |
| Lane outline, pins | <= 16,520 um2, frozen in the ECO | 91.152 x 181.170 um, 16,514 um2 | the same; LEF identical, frozen check passes | as above |
| Top sign-off, whole run | SIGNOFF PASS | PASS, 29 checks | PASS, 30 checks | "Top sign-off", "Kit-update ECO record" |
| Top setup / hold, sign-off | >= 0 | +7.8 ps (func SS) / +2.7 ps (func FF) | +4.6 ps (func SS) / +3.2 ps (func FF) | as above |
| Top slew, sign-off | <= 0.32 ns, clock slew <= 60 ps at TT | 0.300 ns at SS; clock slew 40.1 ps at TT | 0.317 ns at SS; clock slew 41.0 ps at TT | as above |
| Top port register skew, sign-off | <= 35.7 ps core_clk, 41.7 ps raster_clk | 12.2 ps, 8.0 ps | 12.3 ps, 8.1 ps | as above |
| Top static drop | <= 1.5% | 1.411% VDD, 1.214% VSS | 1.421% VDD, 1.231% VSS | as above |
| Top outline, pins, supply layers | <= 116,710 um2, frozen in the ECO | 441.072 x 264.600 um, 116,708 um2 | the same outline; frozen check passes | as above |
| Lane and top drop added | <= 2% | 1.758% VDD, 1.526% VSS | 1.768% VDD, 1.544% VSS | `make check-ir-sum`, `make check-ir-sum-eco` |
| Banned instances | none after the ECO | lane 3,809, top 657 | 0 and 0 | `make check-eco-banned-<level>` |
| SLVT share of the placed cells | <= 28% | lane 14.5%, top 7.2% | lane 20.2%, top 7.2% | final DEFs, fill and taps aside |
| Flow timing after routing, setup SS / hold FF | met | lane +6.4 / +2.1 ps, top +7.7 / +2.6 ps (installed kit) | lane +3.4 / +3.4 ps, top +4.8 / +3.2 ps (updated kit, the ECO's timing step) | "Routing and closure", "Kit-update ECO record" |
| Flat timing, top with lanes, both modes | >= 0 | +7.7 ps setup (func SS), +2.1 ps hold (func FF), runs/flat_timing.txt | +3.4 ps setup (func SS), +3.2 ps hold (func FF), runs/flat_timing_eco.txt | `make flat-timing`, `make flat-timing-eco` |
| Equivalence of the layout netlists with the RTL | proved | sign-off's `equiv` passed on both levels; `make equiv` proved both routed netlists | `make equiv-eco-<level>` proved both ECO netlists | "Equivalence and flat timing" |
| Scan chains, SRAM access in shift | all chains flush, none | lane 10 chains, top 52 chains (its 12 and the lanes' 40) flush, no SRAM access; four-state check passed | the same on both ECO netlists | `make scan-flush`, `make scan-flush-eco` |
| Final timing against sign-off, worst 100 endpoints | as sign-off | not run on `top_s14` | not run | "Flow and sign-off timing" |
| Two clean builds | identical | lane and top: the clean clone of `make signoff` at `ecf56c6` and CI's clean clone of `8451ac3` built the main build's final DEFs and GDS | lane and top ECO: the clean clone of `make signoff` built the main build's DEFs and GDS | "Layout repeatability" |
| Strip triangles per 1,000 core cycles, slowest lane | >= 950 | 992 | 992 (RTL unchanged) | bench `+test=workload` |
| List triangles per 1,000 core cycles (U = 2) | >= 633 | 658 | 658 (RTL unchanged) | bench `+test=workload` |
| Drain primitives per 1,000 raster cycles | >= 1,900 | 2,000 on the workload; 500, 1,000 and 1,500 on runs of one to three entries per bin and group (open), 2,000 on runs of four; 2,000 on each of the thirteen drain-groups streams with a goal of 1,900, over full groups, wholly culled batches and lane 0's groups followed by one to three culled batches | the same (RTL unchanged) | bench, `make probe-drain`, `make test-drain-groups` |
| Coverage, lines and branches | >= 90% | lane 100% / 100%, top 100% / 99.5% | unchanged | signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 control | lane 28 and 19, top 28 and 19 | the same | signoff mutants |
| Lane cells (synthesized) | locked plan 140,000, bar 1.5 times | 46,146 | 55,510 in the swapped synthesis netlist | runs/signoff.csv |
| Top cells (synthesized) | planned 40,000, bar 60,000 | 50,108, buffers and ties aside (50,237 in all) | 50,340, buffers and ties aside, in the swapped synthesis netlist | runs/signoff.csv |
| Power, workload at TT | | top 692.2 mW, lane 105.1 mW | top 697.1 mW, lane 106.2 mW | sign-off power |

Placed slack of the top (run `top_s4`, +35.7 ps on core_clk and +94.1 ps on raster_clk
at SS) and the earlier figures are in the run records under `runs/`.

## What is closed and what is open

Closed: the specification, plan and design review; the reference model and protocol
models; the full-size RTL (frozen, with the SRAM gate and the drain's group handling after
freeze); the testbench (12 runs, Verilator and four-state simulation, with the drain
probes, the fifteen drain-groups streams and the directed test of one group return a
raster cycle); synthesis, floorplans, power grids, scan, placement, clock trees, routing
and GDS of both levels from this RTL; the lane's whole sign-off run before the update
(SIGNOFF PASS) and, on the same lane ECO, its whole and release runs after it; the kit
update; the ECO of both levels, with no banned instance left; every clock item of the
top's sign-off before the update and after the ECO (clock slew, port register skew); the
top's whole sign-off runs before the update and after the ECO (SIGNOFF PASS); the
integration notes, brought to the delivered layouts. The previous top (runs
`top_s11_c`, `top_eco_s11`) was signed off before the update and after its ECO, with its
own checks, on the earlier RTL.

Open, in `signoff/pending` with its figure:

- The drain on bins that hold one to three entries per group reaches 500, 1,000 and
  1,500 primitives per 1,000 raster cycles, with batches rotating over the lanes and from
  lane 0 alone, against 1,900 (`make probe-drain`, eight cases). The drain's fetch takes
  a new bin run only when no row read is in flight, so a run that fits in one queue row
  costs two raster cycles. Runs of four entries meet the goal (2,000). A drain that
  fetches ahead and reads two runs a cycle in different banks would close it (design
  review, finding 26). It is not in the repository: it adds about 9,000 cells to the top
  and two raster scan chains.

Not done for the layouts of this commit:

- The release runs (`signoff run --release`) were not made on this commit. `make handoff`
  was not made on this commit.
- CI does not run the kit update, the ECOs, the banned-instance count of the ECO
  netlists or their proofs, since the CI run already takes about an hour. Only
  `make signoff` runs them. CI runs the banned-instance count's failing tests on both
  closed netlists and every post-ECO check against missing files.
- `make signoff` takes about five hours with its builds beside the sign-off runs, which
  leaves little room in a working day to repeat it after a fix.

Weaknesses found and not mended:

- Mutants that no test catches: sign-off names the lane's survivors 21 (`bin > 7` stuck
  at 0 in the triangle setup's `column_min`), 22 (`index_held >= leftover` stuck at 1 in
  the assembler's `enough`) and 99 of the control draw (`staged` stuck at 1 in an index
  buffer clock gate's enable). The analysis below was made on the survivors of an earlier
  sign-off run, which numbered them 20, 21 and 98; that they are these three is read from
  the line and change that each names, and was not run again. Lane 21 and 99 change no
  output (a k-induction proof of each mutated unit and identical ports in all runs stand
  for that); lane 22 moves only the cycle in which an indexed batch's last beat leaves,
  which the interface specification does not fix; top 19
  holds back a record of lane 0 only while 13 of its records are stored
  behind the FIFO's full head register, and the lane then already has its
  16 groups in flight, so its appender waits in the same cycles as without
  the mutant. Every port, the lanes' `prim_ready` included, stays identical
  in every cycle of all 12 runs, and `+test=review_a` holds the record back
  for 248 core cycles.
- Top mutant 104 (`take_prim & last` stuck at 0 in the appender's `closes`) changes
  only how a group ends on the carrying form of a batch's last beat, which the lanes
  never send: the triangle setup ends every batch with the empty form.
- Top mutant 4 (`full` in the appender without `~close_pending`) changes the
  outputs only when a group of 32 has taken its batch's end and its close
  must wait, since a primitive beat of the next batch then cuts the group
  again and clears its end-of-batch flag. The close never waits in this
  block. A lane ends every batch with the empty form of the last beat, which
  the appender takes only while it holds an operation credit, and the end
  beat uses none. The previous group's record has left long before, because
  every operation of the group starts after that close's flag writes, and the
  32nd primitive waits for the credit that the 26th returns. A monitor bound into the appender for these runs, and not kept,
  counted 553 such closes in the 12 bench runs, the eight streams of `make
  test-drain-groups` and four uncommitted streams of batches of exactly 32
  survivors that cover the four centre bins or the whole screen, in every lane
  or in lane 0 alone, and each was sent in the core cycle after its end beat.
  The mutant gives the same result as the RTL in all of these runs.
- The DRC check runs its deck on a sample of windows, so a marker outside
  the sample can stand unseen.
- The repair rounds of the route stages time the router's own extraction, which reads
  single endpoints up to 22 ps from sign-off either way. The kit-update ECO times every
  stage of both levels on OpenROAD's extraction. The flow's ECO stage ends on it, and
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
  ends lie under the low-metal margin (run record "Near-critical endpoints").
- The top's VDD drop is 1.421% of its 1.5% after the ECO (1.411% before), at a clock
  leaf buffer in an SRAM pin channel (run `top_eco_s14`). Spreading those buffers over
  rails of their own was tried (run `top_s6_f`) and is not in the flow.
- The top's equivalence proof takes the RTL's `x` places (the bin writer's
  request queues read past their sixth entry) as don't-care, so it says
  nothing about the values there.
- Where a long wire's split point lies over the SRAM row, the timing ECO
  still puts a strong driver's buffer halfway, and the legalizer moves it to
  the nearest free row: on run `top_s6_f` a 120 um net across the row kept
  loads at 0.413 ns at sign-off. In run `top_s11_c` the stage split two
  wires of 205 and 251 um and a scan-enable wire of 87 um halfway and left no pin over
  the limit. After the kit-update ECO of run `top_eco_s14` the worst pin slew is
  0.317 ns at SS, of the 0.32 ns limit (0.300 ns before the update).
- The lane's clock skew rose from 26.3 to 55.2 ps with the ECO's 88 clock-delay buffers
  on late registers.
- The lane views of the closed lane (`flow/views.tcl`) keep the router's default timer
  settings: their SS view gives `core_clk` a minimum period of 704.5 ps, where the lane's
  sign-off slack of +6.0 ps implies 708.0 ps. The tops of runs `top_s11_c` and `top_s13`
  were laid out with them as they are.
- Sign-off's 12 bench runs never return a lane's group while an empty group of the lane
  waits ahead of it in the order unit's list, so one branch of the list step stays
  unreached in the top's coverage (100% of lines, 99.5% of branches). No coverage count
  was made of the drain-groups streams or the directed return test.
- Sign-off's own 12 bench runs do not carry the checks of the drain's returned counts,
  because its bench may not reach inside the design. `make bench`, the drain probes and
  `make test-drain-returns` bind the drain taps and make them.
- The clock-slew bounds of the ECO stages (drivers quickened over 66 ps at SS in the lane
  and 62 ps in the top, and the top's leaves split over 50 ps) stand for sign-off's 60 ps
  at TT by ratios read on earlier layouts. A leaf whose slew is mostly wire falls less from
  SS to TT than one driven by a weak cell. The kit-update ECO quickens drivers and splits
  no leaf. The split reads every `CLK` pin, clock gates' too, which sign-off does not hold
  to the clock-slew limit, and the 32 leaves that it split in run `top_s14` all clock
  clock gates (one of them two tree buffers as well).
- The strip figure times each lane over the second and third of the six strips that it
  bins in the workload's strip phase, warm-up included, and every lane bins each of
  those in 256 core cycles. Later in the phase the top's appender holds lane 3's
  primitive beats back for longer (118 core cycles in the phase, against 52 to 59 in the
  other lanes), and lane 3 bins its last three strips in 260 to 277 core cycles each.
  Over its four measured strips it bins 952 triangles per 1,000 core cycles. These were
  read at the lanes' primitive ports in a build with the lane taps, which the bench that
  sign-off runs does not have.

## Using the repository

The test command is:

    make test

It runs the reference model's self-test, checks that the committed vectors
equal the generator's, runs the 12 testbench runs, the directed test of one
group return a raster cycle and the drain probe (whose miss is listed), each
with the checks of the drain's returned counts, and tests the floorplan,
routed, views, summed-drop and kit update checks, the timing comparison, the build comparison, the handoff and the pin map on bad cases, and runs each
post-ECO check without the ECO's files, where it must fail. Last, it runs the drain over
full and empty groups, which first must refuse a starved window and miss a figure above
two primitives a cycle, and then needs every one of its fifteen streams to reach its
figure. Other targets:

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
| `make signoff` | everything rebuilt, both levels signed off whole and the own checks run, then the kit update, both ECOs, their whole sign-off runs and `make eco-checks`; the next layout, the ECOs and the own checks build beside each sign-off run, about five hours in all (outside CI) |
| `make sim-four-state` | the testbench runs in four-state simulation |
| `make probe-drain`, `make probe-drain-groups` | the drain on sparse bins, and over full and empty groups, with each case's figure and window |
| `make test-drain-returns` | the directed test of one group return a raster cycle, with an empty group held behind a group of 32 |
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

- `doc/interface.rst`, Caribou-BIN interface specification: the ports and registers, bit for bit
- `doc/plan.rst`, Caribou-BIN implementation plan: structure, clocking, budgets and throughput
- `doc/floorplan.rst`, Floorplan: outlines, macros, pins, power grid and scan
- `doc/constraints.rst`, Timing constraints: clocks, port budgets and exceptions
- `doc/protocol.rst`, Bin queue protocol: the bin queue protocol models
- `doc/design_review.rst`, Design review: the review findings and what covers them
- `doc/closure.rst`, Routing and closure: clock trees, routing, the timing ECO stage and the views
- `doc/own_checks.rst`, Scan flush and unknown outputs, and `doc/equivalence_and_flat_timing.rst`, Equivalence and flat timing: the checks of our own
- `doc/eco.rst`, ECO: the kit update and the ECOs of both levels, and how to run them on a later kit
- `doc/integration.rst`, Caribou-BIN integration notes: the integration notes for the chip team, with the pin map in `doc/integration_pins.rst`

Run records, in `runs/` (`runs/signoff.csv`, which `signoff run --record` writes, holds the
last recorded whole run of each configuration: the lane's and the top's of the main build
on `lane_s7_c` and `top_s14`, whose clean-clone runs wrote the same figures, and the lane
ECO's and top ECO's on `lane_eco_s9` and `top_eco_s14`, all four passing):

- `runs/bin_lane_signoff.rst`: Lane sign-off
- `runs/caribou_bin_signoff.rst`: Top sign-off
- `runs/eco.rst`: Kit-update ECO record
- `runs/drain_groups.rst`: Full and empty groups at the drain
- `runs/sram_gate_layouts.rst`: Layouts with the SRAM gate
- `runs/flow_signoff_correlation.rst`: Flow and sign-off timing
- `runs/layout_repeatability.rst`: Layout repeatability
- `runs/near_critical_endpoints.rst`: Near-critical endpoints
