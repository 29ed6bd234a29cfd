# Manatee-HSR

Manatee-HSR is the hidden-surface tag sorter of a tile-based display GPU. It
sits between triangle setup and the shader: it takes the depth-sloped spans of
one 32x32-pixel tile on a 64-bit valid/ready bus, keeps a sorted list of
visible pieces for every scanline, and sends the shader one 32-bit run of a
primitive tag for every visible piece, in scanline and x order. The block is
implemented in sky130hd at 75 MHz as four copies of one hardened lane
partition (`hsr_lane`) and a top level, the spine (`manatee_hsr`), which holds
the eight 512x32 SRAMs, the node ports, the run merge and the APB registers.

![Top level of run s4 (clean make signoff), routed and filled: four lanes along the north edge, SRAM rows A and B below the spine strip](runs/top_route.png)

The lane is signed off: `signoff run signoff/hsr_lane.toml` ends in
`SIGNOFF PASS` on its routed, filled GDS, from the clean `make signoff` of
run s4 as in runs s1 and s2. The top is **not signed off**. In run s4 every
net is routed, and DRC, LVS, routing, parasitics, antennas, hold at every
corner, port skew and IR pass; the misses stand in `signoff/pending`: setup
on `scan_en` into the clock gates (-0.468 ns on four endpoints), clock slew
on four pins (181 ps against 150), slew on long wires and the SRAMs'
address pins (241 pins at the slow corner), and the throughput goal. The
RTL is frozen at commit `b9e8055`.

`make signoff` rebuilt both levels from a clean checkout of commit
`2db953c` to GDS, ran `signoff` on both and the own checks (run s4,
[runs/third_pass.rst](runs/third_pass.rst)); `runs/signoff.csv` is its
record.

## Targets and results

Figures are from run s4, the clean `make signoff`
([runs/third_pass.rst](runs/third_pass.rst)), unless a row names another
run; [runs/index.rst](runs/index.rst) lists every run. Runs s3b to s3e were
trials of the top in the working build.

| target | specified | measured | run |
|---|---|---|---|
| core clock, ss, max RC, 5% OCV, 0.4 ns uncertainty | 13.333 ns, no negative slack | lane +0.074 ns (sign-off); top -0.468 ns on four `scan_en` endpoints (sign-off), missed; flat across both levels -0.738 ns (`scan_en`) and -0.255 ns on 96 register paths, missed | s4 |
| hold, ff, min RC, 0.05 ns uncertainty | no negative slack | lane +0.087 ns (sign-off); top +0.080 ns (sign-off); flat +0.021 ns | s4 |
| walk steps per lane per busy cycle | 1.0 | 0.990 (lowest lane, workload run), pending | q1, s4 |
| skew between any two registers, both levels | 0.8 ns | 1.320 ns at ss, missed (SRAM clock pins from 4.379 ns, lane registers to 5.699 ns); 0.431 ns at ff | s4 |
| insertion, `clk` pin to any register | 6.0 ns | 5.984 ns at ss (late arrival) | s4 |
| spread of the four lane tap arrivals | 150 ps | 19 ps at ss, 9 ps at ff, routed | s4 |
| hold buffers, share of cell area | under 8% a level | lane 1.87%, top 2.52% | s4 |
| static IR drop | lane 1%, top 2% | lane 0.008%, top 0.46% | s4 |
| lane starting utilization | 50% | 50.3% (750 x 480 um); 67.3% routed | p4, s4 |
| lane cells (estimate, locked ceiling) | 15,000 (30,000) | 24,003 synthesized, 26,389 placed | s4 |
| spine cells (estimate, locked ceiling) | 13,000 (26,000) | 13,974 synthesized, 25,309 placed with the clock tree, repair and hold buffers | s4 |
| block outline | near 1.6:1 | 3,190 x 2,000 um | p3 |
| global route overflow | 0 | lane 0, top 0 | s4 |
| DRC, LVS, antennas | clean | both levels clean | s4 |
| scan shift through every chain | pass | lane 2 chains, top 8 chains, pass | s4 |
| four-state reset, control outputs known | pass | RTL and final netlists of both levels, pass | s4 |
| coverage, lines and branches | 90% | lane 99.7% and 99.6%; top passes (90%) | s2 |
| mutants, all and control | 85% of 30, 70% of 20 | lane and top pass | s4 |

## Status

Done: the RTL of both levels (frozen), the testbench and its reference
model, scan stitching by location with lockup latches, the lane's tree from
its centre pin, the top's scripted H-tree with its tap nets routed to the
lanes' pins, the spine's tree balanced group by group to the lanes'
registers, routing with antenna repair, an ECO stage on the routed layout
that repairs over a placement estimate beneath the extraction and routes in
sessions of its own, fill and GDS at both levels, views from the routed
lane, the hand-off target, and the sign-off of the lane.

Open, with figures in `signoff/pending`:

- Setup at the top: `scan_en` reaches the clock gates' `SCE` pins through
  nine buffers, 6.76 ns after the port; four endpoints missed by up to
  0.468 ns in run s4 (0.007 ns in run s3d).
- Clocks: four spine clock pins reach 181 ps of slew at typical (150 ps
  allowed), on gate nets whose far clusters lie several hundred um out.
- Slew on long wires: 241 pins over 1.5 ns at the slow corner in run s4,
  the worst 1.742 ns; registers fed from the south edge through about 1 mm
  of wire, and the SRAMs' address pins.
- The throughput goal: 0.990 walk steps a cycle against 1.0.

Misses of the project's own checks in run s4: flat setup at the slow corner
(-0.738 ns on four `scan_en` paths under a maximum delay, -0.255 ns on 96
register paths of `clk`) and skew at the slow corner (1.320 ns, set by the
SRAMs' clock pins, which arrive from 4.379 ns).

Known weaknesses, found by analysis and not fixed:

- `p0_valid` and `lanes_ready` pass several gates and buffers in the spine
  before a lane input, so their spine-side delay exceeds the lane budget
  as placed; in run s3d flat timing missed on `lanes_ready` by 0.188 ns.
- Synthesis merges the per-lane reset and end-of-tile registers, so one flop
  drives all four lanes.
- The lanes' fast timing views are about 60 ps kinder to spine-to-lane hold
  paths than flat timing across both levels; the top's ECO repairs hold to
  0.08 ns for that reason.
- The ECO's repair takes no bound on wire length: a 600 um bound inserted
  977 buffers and stalled the stage, so it is not set.
- The lane's ECO route can run long: in run s4 one antenna diode after a
  clean first route brought 727 violations back, and the route took 17
  iterations, about 50 minutes, to reach 0.

## Layout

```
rtl/          SystemVerilog, one module per file
tb/           top-level testbench and the SRAM simulation model
model/        reference model and the generator of tests/cases/
tests/        test inputs written by the project (tests/cases/) and tests of the model and own checks
constraints/  SDC of each level, both modes
flow/         one Yosys or OpenROAD script per stage, settings by stage and level
scripts/      floorplan and scan check, scan shift and four-state simulations,
              flat timing, clock figures, hold-buffer share, utilization, power feeds
signoff/      sign-off configurations, locked limits, power feeds and pending items
doc/          specification, interface, review, verification, model, integration
runs/         run table, run records, sign-off record and layout pictures
```

## Tools

The project needs the `signoff` command, which is the project's sign-off:
only `SIGNOFF PASS` from it counts as signed off. It also needs Yosys with
`read_slang`, OpenROAD and OpenSTA (`sta`), KLayout, Verilator, Icarus
Verilog, Python 3 with pytest, GNU make, the sky130A PDK with its SRAM macros
in `$PDK_ROOT`, and OpenROAD-flow-scripts' sky130hd platform files in
`$FLOW_HOME`. Layout pictures need `xvfb-run`.

## Use

The test command, which CI runs through `.ci/run`, is

```
make ci
```

It runs the model's tests and the tests of the own checks (each check on a
good and a bad input), `signoff run --only lock,design,bench,coverage,mutants`
at both levels, the lane from synthesis through global placement with the
floorplan and scan check, and `signoff run --early` at both levels.

`make signoff` builds both levels from the sources to GDS, runs
`signoff run` on the lane and then on the top, and runs the own checks
(`make own-checks`); `make signoff SIGNOFF_ARGS=--record` renews
runs/signoff.csv. `make handoff` writes the hand-off views of both levels
(GDS, LEF, Liberty, netlist, SPEF, SDC) to `build/handoff/`. Every stage
writes `build/LEVEL/N_stage.odb` and is redone only when the content of one
of its inputs changes. `build/` is not part of the repository.
