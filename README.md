# Manatee-HSR

Manatee-HSR is the hidden-surface tag sorter of a tile-based display GPU. It
sits between triangle setup and the shader: it takes the depth-sloped spans of
one 32x32-pixel tile on a 64-bit valid/ready bus, keeps a sorted list of
visible pieces for every scanline, and sends the shader one 32-bit run of a
primitive tag for every visible piece, in scanline and x order. The block is
implemented in sky130hd at 75 MHz as four copies of one hardened lane
partition (`hsr_lane`) and a top level, the spine (`manatee_hsr`), which holds
the eight 512x32 SRAMs, the node ports, the run merge and the APB registers.

![Top level of run s2: four lanes along the north edge, SRAM rows A and B below the spine strip](runs/top_route.png)

The lane is signed off: `signoff run signoff/hsr_lane.toml` ends in
`SIGNOFF PASS` on its routed, filled GDS (runs s1 and s2). The top is **not
signed off**. In run s3d, the top routed with the present flow, every net is
routed and DRC, LVS, routing, parasitics, hold at every corner, port skew
and IR pass; the misses stand in `signoff/pending`: one setup endpoint by
0.007 ns, clock slew on six pins (190 ps against 150), slew on long wires
and the SRAMs' address pins (325 pins at the slow corner), and the
throughput goal. The RTL is frozen at commit `b9e8055`.

`make signoff` has not yet rebuilt both levels from a clean checkout to a
sign-off record: the clean run of this pass (run s4) had not passed the
lane's ECO when this pass ended, so `runs/signoff.csv` still holds run s1
([runs/third_pass.rst](runs/third_pass.rst)).

## Targets and results

Figures are from run s3d ([runs/third_pass.rst](runs/third_pass.rst)) for
the top and from runs s1 and s2 for the lane, unless a row names another
run; [runs/index.rst](runs/index.rst) lists every run. Runs s2 to s3e were
run stage by stage in the working build; run s3d's lane is run s1's routed
lane with run s2's views.

| target | specified | measured | run |
|---|---|---|---|
| core clock, ss, max RC, 5% OCV, 0.4 ns uncertainty | 13.333 ns, no negative slack | lane +0.097 ns (sign-off); top -0.007 ns on one endpoint (sign-off), missed; flat across both levels -0.188 ns, missed | s2, s3d |
| hold, ff, min RC, 0.05 ns uncertainty | no negative slack | lane +0.083 ns (sign-off); top +0.079 ns (sign-off); flat +0.020 ns | s2, s3d |
| walk steps per lane per busy cycle | 1.0 | 0.990 (lowest lane, workload run), pending | q1, s3d |
| skew between any two registers, both levels | 0.8 ns | 1.097 ns at ss, missed (SRAM clock pins from 4.535 ns, lane registers to 5.632 ns); 0.378 ns at ff | s3d |
| insertion, `clk` pin to any register | 6.0 ns | 5.913 ns at ss (late arrival) | s3d |
| spread of the four lane tap arrivals | 150 ps | 15 ps at ss, 5 ps at ff, routed | s3d |
| hold buffers, share of cell area | under 8% a level | lane 1.81%, top 1.65% | s2, s3d |
| static IR drop | lane 1%, top 2% | lane 0.008%, top 0.46% | s1, s3d |
| lane starting utilization | 50% | 50.3% (750 x 480 um); 67.2% routed | p4, s1 |
| lane cells (estimate, locked ceiling) | 15,000 (30,000) | 24,003 synthesized, 26,321 placed | s1 |
| spine cells (estimate, locked ceiling) | 13,000 (26,000) | 13,974 synthesized, 25,672 placed with the clock tree, repair and hold buffers | s3d |
| block outline | near 1.6:1 | 3,190 x 2,000 um | p3 |
| global route overflow | 0 | lane 0, top 0 | s1, s2, s3e |
| DRC, LVS, antennas | clean | both levels clean | s2, s3d |
| scan shift through every chain | pass | lane 2 chains, top 8 chains, pass | s3d |
| four-state reset, control outputs known | pass | RTL and final netlists of both levels, pass | s3d |
| coverage, lines and branches | 90% | lane 99.7% and 99.6%; top passes (90%) | s2 |
| mutants, all and control | 85% of 30, 70% of 20 | lane 26 and 19; top 30 and 19 | s2 |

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

- Setup at the top: in run s3d one endpoint, `scan_en` to the APB response
  clock gate's `SCE`, missed by 0.007 ns; runs s3c and s3e met setup.
- Clocks: six spine clock pins reach 190 ps of slew at typical (150 ps
  allowed), on a gate's net whose far cluster lies 450 um out.
- Slew on long wires: 325 pins over 1.5 ns at the slow corner in run s3d,
  the worst 2.372 ns; among them the SRAMs' address pins (up to 1.66 ns)
  and registers fed from the south edge through about 1 mm of wire.
- The throughput goal: 0.990 walk steps a cycle against 1.0.
- The lane routed with the present floorplan (2.5 um frame round the clock
  pin) missed port skew in run s3 (0.786 ns against 0.3); the ECO's
  clock-gate upsizing since is not yet measured at sign-off.
- The clean `make signoff` record (run s4): its lane's first ECO round was
  still in detailed routing, after an antenna repair, when this pass ended.

Misses of the project's own checks in run s3d: flat setup at the slow corner
(-0.188 ns, `lanes_ready_reg` in the spine to lane 3's write-table clock
gates, a path whose views met) and skew at the slow corner (1.097 ns, set by
the SRAMs' clock pins).

Known weaknesses, found by analysis and not fixed:

- `p0_valid` and `lanes_ready` pass several gates and buffers in the spine
  before a lane input, so their spine-side delay exceeds the lane budget
  as placed; flat timing misses on `lanes_ready` (above).
- Synthesis merges the per-lane reset and end-of-tile registers, so one flop
  drives all four lanes.
- The lanes' fast timing views are about 60 ps kinder to spine-to-lane hold
  paths than flat timing across both levels; the top's ECO repairs hold to
  0.08 ns for that reason.
- The top of runs s3b to s3e uses run s1's routed lane (keep-out frame 1.3
  um round the clock pin); lanes routed by the present flow get 2.5 um.
- The ECO's repair takes no bound on wire length: a 600 um bound inserted
  977 buffers and stalled the stage, so it is not set.
- The lane's ECO route can run long: in run s4 one antenna diode after a
  clean first route brought 727 violations back, and the route was still
  at 79 after 17 iterations.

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
