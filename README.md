# Caribou-BIN

Caribou-BIN is the primitive binning assembler of a GPU geometry engine. It
takes clip-space positions and connectivity from the shader export, assembles
triangles in four lanes, culls those that cannot be seen, and queues every
survivor in each of 64 screen bins that it touches. A drain on the raster
clock sends each bin's primitives to attribute refetch, two a cycle, in
submission order within the bin. It is built in ASAP7 as four hardened lane
partitions (`bin_lane`) and a top (`caribou_bin`) with 56 SRAMs, at 1.40 GHz
(`core_clk`) and 1.20 GHz (`raster_clk`).

![Top level after routing](runs/caribou_bin_small.png)

Both levels are routed to GDS on the frozen RTL. The lane passes its whole
sign-off run (SIGNOFF PASS). The top's whole run fails by small margins on its
static drop, on one setup path, on the slew of one pin and on one via
enclosure rule of its power grid, and is not signed off. Every miss is
listed below and in `signoff/pending`. RTL freeze is declared in the plan's
last chapter, at commit `bea934e`.

## Targets and results

| Target | Limit | Result | Source |
|---|---|---|---|
| Lane sign-off, whole run | SIGNOFF PASS | PASS, 27 checks | runs/bin_lane_signoff.rst |
| Lane setup / hold, sign-off, both modes | >= 0 | +1.9 ps (func SS) / +5.6 ps (func FF) | runs/bin_lane_signoff.rst |
| Lane static drop | <= 0.5% | 0.413% VDD and VSS | runs/bin_lane_signoff.rst |
| Top sign-off, whole run | SIGNOFF PASS | FAIL: 25 checks pass; ir, drc, slack and electrical miss (all in signoff/pending) | runs/caribou_bin_signoff.rst |
| Top static drop | <= 1.5% | 1.79% VDD, 1.62% VSS (open; 12.3% and 20.5% before the lane and SRAM grids) | runs/caribou_bin_signoff.rst |
| Top setup / hold, sign-off | >= 0 | -5.5 ps (func SS, `export_valid` to lane 3, 4 endpoints, open) / met at FF | runs/caribou_bin_signoff.rst |
| Top routed, flow timing | setup and hold met, no router violation | +0.5 ps SS setup (-0.7 ps in a clean rebuild, open), +8.0 ps FF hold, 0 violations | runs/runs.csv, top_s3_final |
| Flat timing, top with lanes, func | >= 0 | -2.7 ps setup SS (`export_valid` to lane 3, open), +2.9 ps hold FF | runs/flat_timing.txt |
| core_clk, top, placed at SS | slack >= -36 ps | +35.9 ps | runs/top_placement.csv, top_slew_split |
| raster_clk, top, placed at SS | slack >= -42 ps | +93.2 ps | runs/top_placement.csv, top_slew_split |
| Strip triangles per 1,000 core cycles, slowest lane | >= 950 | 1,120 | bench `+test=workload` |
| List triangles per 1,000 core cycles (U = 2) | >= 633 | 660 | bench `+test=workload` |
| Drain primitives per 1,000 raster cycles | >= 1,900 | 1,993; 2,000 on two-row runs | bench `+test=workload` |
| Coverage, lines and branches | >= 90% | lane 100% / 100%, top 100% / 99.7% | signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 control | lane 28 and 19, top 29 and 20 | signoff mutants |
| Lane cells (synthesized) | locked plan 140,000, bar 1.5 times | 45,655 | runs/signoff.csv |
| Top cells (synthesized) | planned 40,000, bar 60,000 | 48,962 | runs/signoff.csv |
| SLVT share | <= 28% | lane 11.8%, top 5.2% | build/<level>/synth/cells.txt |
| Scan chains | <= 1,500 flops | lane 10 of about 1,255, top 12 of at most 1,493 | make scan-flush |
| Equivalence of the layout netlist with the RTL | proved | both levels proved (top: the RTL's listed x places taken as don't-care) | doc/equivalence_and_flat_timing.rst |

Figures come from the runs recorded under `runs/`: the frozen RTL of commit
`bea934e`, the layouts and sign-off runs of commit `8e8af2d`, and the bench
figures from `make bench` on the same tree. Flat timing was rerun on those
layouts with sign-off's parasitics.

## What is closed and what is open

Closed: the specification, plan and design review; the reference model and
protocol models; the full-size RTL (frozen); the testbench (12 runs,
Verilator and four-state simulation, 100% of lines); synthesis, floorplans,
power grids, scan, placement, clock trees, routing and GDS of both levels;
the lane's whole sign-off run; the equivalence proofs of both levels' layout
netlists; the scan flush through all 62 chains; the four-state check of the
control outputs; the routed and floorplan checks. In the top's whole run the
hold checks, the port buffers, crossings, equivalence, gate-level simulation,
LVS, routing, clocks, mutants and the levels check pass.

Open, each in `signoff/pending` with its figure:

- The top's static drop: 1.79% on VDD at a clock buffer of the bin writer,
  east of the SRAM row, where only the core's grid feeds the rows, and 1.62%
  on VSS at the lanes' pins, against 1.5%. Grids of their own over the lanes
  and the SRAMs, and M8 and M9 every 5.4 um, brought it down from 12.3% and
  20.5%. The summed drop of the two levels fails with it.
- Setup at SS on `export_valid` to lane 3's `slot_valid`: -5.5 ps at
  sign-off, -2.7 ps in flat timing. The port's 290 ps budget leaves little
  for the 152 um from the handshake above lane 2.
- One pin of the held `scan_en` tree at 0.352 ns against a slew limit of
  0.32 ns at SS.
- 175 DRC markers of the V7 enclosure by M7 (V7.M7.EN.1), where the core's M7
  straps start 0.5 um above the SRAM row with a via at their very end.
- The top's routed setup in the flow read +0.5 ps in one build and -0.7 ps
  in a rebuild from a clean checkout at the same thread count, so the top's
  layout does not repeat exactly.

Weaknesses found and not mended:

- Mutants that no test catches: lane 20 and 98 change no output (a
  k-induction proof of each mutated unit and identical ports in all runs
  stand for that); lane 21 moves only the cycle in which an indexed batch's
  last beat leaves, which the interface specification does not fix; top 18
  only holds back a record of lane 0 while 13 or more of its records wait
  for the drain.
- The drain goal holds on the bench's patterns. By reading of the drain's
  fetch, a bin with one entry per group fetches one row every two cycles, so
  the drain would fall below 1,900 there; this was not measured.
- The top's equivalence proof takes the RTL's `x` places (the bin writer's
  request queues read past their sixth entry) as don't-care, so it says
  nothing about the values there.
- The SRAM enables are not gated during scan shift, so the flush reports
  collisions in the SRAM model.

Not started: the kit-update ECO.

## Using the repository

The test command is:

    make test

It runs the reference model's self-test, checks that the committed vectors
equal the generator's, runs the 12 testbench runs, and tests the floorplan,
routed and summed-drop checks on bad cases. Other targets:

| Command | Result |
|---|---|
| `make synth` | synthesis of both levels, with cell counts in `build/<level>/synth/cells.txt` |
| `make place` | both levels through placement (the lane's views come from its routed database) |
| `make route` | both levels through routing, the timing ECO stage, fill and GDS |
| `make check-floorplan` | the placed levels held to the floorplan and scan targets |
| `make check-route` | the routed levels held to no router violation, open net or negative slack |
| `make scan-flush`, `make xcheck` | the scan flush through every chain, and the four-state check |
| `make flat-timing`, `make equiv` | flat timing across the hierarchy, and the equivalence proofs |
| `make signoff` | everything rebuilt, both levels signed off whole, and the own checks (outside CI) |
| `make sim-four-state` | the testbench runs in four-state simulation |
| `make model` | the protocol model checks (outside CI) |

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
