# Caribou-BIN

Caribou-BIN is the primitive binning assembler of a GPU geometry engine. It
takes clip-space positions and connectivity from the shader export, assembles
triangles in four lanes, culls those that cannot be seen, and queues every
survivor in each of 64 screen bins that it touches. A drain on the raster
clock sends each bin's primitives to attribute refetch, two a cycle, in
submission order within the bin. It is built in ASAP7 as four hardened lane
partitions (`bin_lane`) and a top (`caribou_bin`) with 56 SRAMs, at 1.40 GHz
(`core_clk`) and 1.20 GHz (`raster_clk`).

![Top level after placement](runs/caribou_bin_placed.png)

The design is not signed off. It is at its trial netlist: the full-size RTL
passes its testbench, both levels are synthesized and placed, and the lane is
also routed to GDS with setup met. The top's placed timing on `core_clk` is
still open, and so are the top's routing on the current RTL and the sign-off
runs of whole levels.

## Targets and results

| Target | Limit | Result | Source |
|---|---|---|---|
| core_clk, lane, placed at SS | 714 ps, slack >= -36 ps | +1.2 ps | lane placement, commit of this README |
| raster_clk, top, placed at SS | slack >= -42 ps | +11.2 ps | runs/top_placement.csv, run top_final |
| Crossings, top, 714 ps max delay | slack >= -36 ps | +203.6 ps | runs/top_placement.csv, run top_final |
| core_clk, top, placed at SS | slack >= -36 ps | -287.2 ps (open: scan ports -287.2, lane slot handshake -189.7, bin writer -66.6) | runs/top_placement.csv, run top_final |
| Lane routed at SS / FF | setup and hold met, no router violation | +1.1 ps setup, +8.3 ps hold, 0 violations | runs/runs.csv, lane_route |
| Strip triangles per 1,000 core cycles, slowest lane | >= 950 | 1,121 | bench `+test=workload` |
| List triangles per 1,000 core cycles (U = 2) | >= 633 | 660 | bench `+test=workload` |
| Drain primitives per 1,000 raster cycles | >= 1,900 | 1,993 | bench `+test=workload` |
| Lane cells (synthesized) | planned 70,000, bar 210,000 | 45,680 | runs/synthesis.rst |
| Top cells (synthesized) | planned 40,000, bar 60,000 | 49,103 (44,049 at first synthesis) | runs/top_placement.csv, runs/synthesis.rst |
| Mutants caught | 26 of 30, 14 of 20 control | lane 28 and 19, top 29 and 20 | signoff --only mutants |
| SLVT share | <= 28% | lane 15.0%, top 3.5% | runs/synthesis.rst |
| Lane utilization | 62% | 62% planned, 64% placed | lane placement |
| Scan chains | <= 1,500 flops | lane 10 x about 1,250 | lane placement |

Figures come from the runs recorded under `runs/`, made on the RTL of the
commit "Register the appender-writer link, capture record FIFO heads, and
fence the top's units"; the bench figures come from `make bench` on the
same commit.

## What is closed and what is open

Closed: the interface specification and plan, the reference model, the
full-size RTL of both levels, the self-checking testbench (12 runs, Verilator
and four-state simulation), synthesis with cell counts and the choice of
`U = 2`, the floorplans, power grids, scan insertion and placement of both
levels, and the lane's clock tree and routing.

Open: `core_clk` placed timing of the top (the scan ports against half the
period over up to 400 um, the lanes' slot handshake along the north edge,
and the bin writer's request loop), the top's routing on the current RTL (a
routing run of it left 41 router violations), whole sign-off runs of both
levels, flat timing across the hierarchy, coverage, the scan flush and
four-state checks of the netlists, and the kit-update ECO. No whole sign-off
run has been made yet, so no level has a sign-off verdict.

## Using the repository

The test command is:

    make test

It runs the reference model's self-test, checks that the committed vectors
equal the generator's, runs the 12 testbench runs, and tests the floorplan
check on a bad case. Other targets:

| Command | Result |
|---|---|
| `make synth` | synthesis of both levels, with cell counts in `build/<level>/synth/cells.txt` |
| `make place` | both levels through placement (the lane's views come from its routed database) |
| `make check-floorplan` | the placed levels held to the floorplan and scan targets |
| `make sim-poppy` | the testbench runs in four-state simulation |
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
