# Manatee-HSR

Manatee-HSR is the hidden-surface tag sorter of a tile-based display GPU. It
sits between triangle setup and the shader: it takes the depth-sloped spans of
one 32x32-pixel tile on a 64-bit valid/ready bus, keeps a sorted list of
visible pieces for every scanline, and sends the shader one 32-bit run of a
primitive tag for every visible piece, in scanline and x order. The block is
implemented in sky130hd at 75 MHz as four copies of one hardened lane
partition (`hsr_lane`) and a top level, the spine (`manatee_hsr`), which holds
the eight 512x32 SRAMs, the node ports, the run merge and the APB registers.

![Top level of run s1: four lanes along the north edge, SRAM rows A and B below the spine strip](runs/top_route.png)

The lane is signed off: `signoff run signoff/hsr_lane.toml` ends in
`SIGNOFF PASS` on its routed, filled GDS (run s1). The top is **not signed
off**: its sign-off run ends in `SIGNOFF OPEN`, 24 checks passing and every
miss on `signoff/pending`. The four clock tap nets from the H-tree to the
lanes' centre pins are not routed, the spine's clock spread misses the skew
and insertion targets, and slew is over its limit on `test_mode` and the
SRAMs' `wmask` pins. The RTL is frozen at commit `b9e8055`.

## Targets and results

Figures are from run s1 ([runs/first_pass.rst](runs/first_pass.rst)) unless a
row names another run; [runs/index.rst](runs/index.rst) lists every run.

| target | specified | measured | run |
|---|---|---|---|
| core clock, ss, max RC, 5% OCV, 0.4 ns uncertainty | 13.333 ns, no negative slack | lane +0.097 ns (sign-off); top +0.094 ns (sign-off); flat across both levels +0.027 ns | s1 |
| hold, ff, min RC, 0.05 ns uncertainty | no negative slack | lane +0.083 ns (sign-off); top +0.017 ns (sign-off); flat +0.012 ns | s1 |
| walk steps per lane per busy cycle | 1.0 | 0.990 (lowest lane, workload run), pending | q1, s1 |
| skew between any two registers, both levels | 0.8 ns | 2.004 ns at ss, missed (spine 4.19 to 6.19 ns); 0.730 ns at ff | s1 |
| insertion, `clk` pin to any register | 6.0 ns | 6.501 ns at ss, missed | s1 |
| spread of the four lane tap arrivals | 150 ps | 20 ps at ss, 10 ps at ff, estimates without the unrouted tap nets | s1 |
| hold buffers, share of cell area | under 8% a level | lane 1.81%, top 3.64% | s1 |
| static IR drop | lane 1%, top 2% | lane 0.008%, top 0.41% on VDD and VSS | s1 |
| lane starting utilization | 50% | 50.3% (750 x 480 um); 67.2% routed | p4, s1 |
| lane cells (estimate, locked ceiling) | 15,000 (30,000) | 24,003 synthesized, 26,321 placed | s1 |
| spine cells (estimate, locked ceiling) | 13,000 (26,000) | 13,986 synthesized, 25,116 placed with the clock tree, repair and hold buffers | s1 |
| block outline | near 1.6:1 | 3,190 x 2,000 um | p3 |
| global route overflow | 0 | lane 0, top 0 | s1 |
| DRC, LVS, antennas | clean | lane clean; top DRC and antennas clean, LVS clean but for the 4 open tap nets | s1 |
| scan shift through every chain | pass | lane 2 chains, top 8 chains of 2,276 to 2,278 flops, pass | s1 |
| four-state reset, control outputs known | pass | RTL and final netlists of both levels, pass | s1 |
| coverage, lines and branches | 90% | lane 99.7% and 99.6%; top passes (90%) | s1 |
| mutants, all and control | 85% of 30, 70% of 20 | lane 26 and 19; top 30 and 19 | s1 |

## Status

Done: the RTL of both levels (frozen), the testbench and its reference
model, scan stitching by location with lockup latches, the lane's tree from
its centre pin, the top's scripted H-tree and the spine's tree balanced to
the lanes' registers, routing with antenna repair, an ECO stage on the
routed layout, fill and GDS at both levels, views from the routed lane,
the hand-off target, and the sign-off of the lane.

Open, with figures in `signoff/pending`:

- The detailed router finds no access point on the lanes' centre clock pins
  (DRT-0073), so the four tap nets from the H-tree to the lanes are not
  routed. Sign-off's routing, lvs and parasitics checks fail on them, and
  the flat timing and clock scripts fail on their missing parasitics.
- The spine's registers spread over 2.0 ns at the slow corner, because the
  tree builder leaves gated branches far apart across the strip. That
  misses the skew (0.8 ns) and insertion (6.0 ns) targets and fails
  sign-off's port skew at the top. Eight clock pins behind node-port gates
  also exceed the clock slew limit.
- Slew: `test_mode` reaches its loads unbuffered and the SRAMs' `wmask`
  pins are driven slowly (electrical).
- The throughput goal: 0.990 walk steps a cycle against 1.0.

Known weaknesses, found by analysis and not fixed:

- `p0_valid` passes about a dozen gates in the node port before a register,
  so its spine-side delay exceeds the 6.0 ns lane budget as placed. Flat
  timing across both levels still meets setup.
- Synthesis merges the per-lane reset and end-of-tile registers, so one flop
  drives all four lanes.
- `test_mode` is held by case analysis, so port buffering skips it and it
  reaches its loads unbuffered (5.6 ns of slew at the slow corner); the
  SRAMs' `wmask` pins see 4.0 ns at typical.
- The top was placed and routed with the views of the routed lane before
  the lane's ECO (three cells resized); its ECO, final stage, flat timing
  and sign-off use the views after it. The lane of run s1 had one ECO round,
  and the flow now runs two.
- The flat timing and clock scripts fail on run s1 because the four tap
  nets have no parasitics; their slack figures leave that wiring out.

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
