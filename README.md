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
sign-off run (SIGNOFF PASS). The top's whole run fails on its static drop
and on small setup and hold misses, and is not signed off; every miss is
listed below and in `signoff/pending`. RTL freeze is declared in the plan's last chapter, at
commit `bea934e`.

## Targets and results

| Target | Limit | Result | Source |
|---|---|---|---|
| Lane sign-off, whole run | SIGNOFF PASS | PASS, 27 checks | runs/bin_lane_signoff.rst |
| Lane setup / hold, sign-off, both modes | >= 0 | +7.2 ps (func SS) / +5.6 ps (func FF) | runs/bin_lane_signoff.rst |
| Lane static drop | <= 0.5% | 0.414% VDD, 0.409% VSS | runs/bin_lane_signoff.rst |
| Top sign-off, whole run | SIGNOFF PASS | FAIL: 26 checks pass; slack and ir fail, port buffers open (all now in signoff/pending) | runs/caribou_bin_signoff.rst |
| Top static drop | <= 1.5% | 12.3% VDD, 20.5% VSS (open) | runs/caribou_bin_signoff.rst |
| Top setup / hold, sign-off | >= 0 | -4.8 ps (func SS, 2 endpoints) / -3.9 ps (FF, 10 endpoints) (open) | runs/caribou_bin_signoff.rst |
| Top routed, flow timing | setup and hold met, no router violation | +3.6 ps SS setup, +3.3 ps FF hold, 0 violations | runs/runs.csv, top_s2_eco |
| Flat timing, top with lanes, func | >= 0 | +7.2 ps setup SS, +1.9 ps hold FF | runs/flat_timing.txt |
| core_clk, top, placed at SS | slack >= -36 ps | -30.4 ps at db53cc5; -64.8 ps on the current flow (open, met after the tree) | runs/top_handshake_and_scan.rst |
| raster_clk, top, placed at SS | slack >= -42 ps | +75.1 ps | runs/top_handshake_and_scan.rst |
| Strip triangles per 1,000 core cycles, slowest lane | >= 950 | 1,120 | bench `+test=workload` |
| List triangles per 1,000 core cycles (U = 2) | >= 633 | 660 | bench `+test=workload` |
| Drain primitives per 1,000 raster cycles | >= 1,900 | 1,993 | bench `+test=workload` |
| Coverage, lines and branches | >= 90% | lane 100% / 100%, top 100% / 99.7% | signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 control | lane 28 and 19, top 28 and 20 | signoff mutants, whole runs |
| Lane cells (synthesized) | locked plan 140,000, bar 1.5 times | 45,655 | runs/signoff.csv |
| Top cells (synthesized) | planned 40,000, bar 60,000 | 48,962 | runs/signoff.csv |
| SLVT share | <= 28% | lane 11.8%, top 5.2% | build/<level>/synth/cells.txt |
| Scan chains | <= 1,500 flops | lane 10 of about 1,255, top 12 of at most 1,493 | make scan-flush |
| Equivalence of the layout netlist with the RTL | proved | lane proved; top no answer (open) | tools/README.rst |

Figures come from the runs recorded under `runs/`, on the frozen RTL of
commit `bea934e` with the flow of commit `24bb9b8` (the sign-off runs) and `aa95c49` (the routed
flow figures); the bench figures come
from `make bench` on the same tree.

## What is closed and what is open

Closed: the specification, plan and design review; the reference model and
protocol models; the full-size RTL (frozen); the testbench (12 runs,
Verilator and four-state simulation, 100% of lines); synthesis, floorplans,
power grids, scan, placement, clock trees, routing and GDS of both levels;
the lane's whole sign-off run; flat timing across the hierarchy; the scan
flush through all 62 chains; the four-state check of the control outputs;
the routed and floorplan checks, and the top's crossings, equivalence to
synthesis, gate-level simulation, DRC and LVS in its whole run.

Open, each in `signoff/pending` with its figure:

- The top's static drop: 12.3% on VDD and 20.5% on VSS against 1.5%, inside
  the lanes, because the top's grid over the lanes (single-track M7 straps,
  M6 pairs every 10.8 um) is too thin for their 420 mW. The summed drop of
  the two levels fails with it.
- The top's slack at sign-off: setup -4.8 ps at SS on `export_valid` to lane
  3's `slot_valid` (2 endpoints), and hold -3.9 ps at FF from lane 2's
  `prim_data` to its appender (10 endpoints, both modes). The flow's own
  timing read +3.6 ps and +3.3 ps.
- 1,089 export inputs with no port buffer of the top's own, since the lanes
  leave no row above them.
- The equivalence proof of the top's layout netlist, which gives no answer;
  sign-off's own equiv and rtl checks pass.
- The top's placed `core_clk` slack on the current flow (-64.8 ps, bin
  writer request loop), which the tree stage repairs.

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
