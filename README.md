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
signed off**. In run s2 every net is routed, the four clock tap nets to the
lanes' centre pins included, and DRC, LVS, parasitics, slack at every corner
and IR pass; the misses that remain stand in `signoff/pending`: a few late
spine registers (port skew 0.661 ns against 0.5), clock slew on five pins
(202 ps against 150), slew on long input wires (170 pins at the slow
corner), and the throughput goal. The RTL is frozen at commit `b9e8055`.

## Targets and results

Figures are from run s2 ([runs/second_pass.rst](runs/second_pass.rst)) unless
a row names another run; [runs/index.rst](runs/index.rst) lists every run.
Run s2 was run stage by stage. The clean `make signoff` of this pass (run
s3) stopped before the top on faults of the flow that are now fixed, and
its lane missed sign-off's port skew (0.786 ns against 0.3), so
`runs/signoff.csv` still holds run s1.

| target | specified | measured | run |
|---|---|---|---|
| core clock, ss, max RC, 5% OCV, 0.4 ns uncertainty | 13.333 ns, no negative slack | lane +0.097 ns (sign-off); top +0.211 ns (sign-off); flat across both levels +0.060 ns | s2 |
| hold, ff, min RC, 0.05 ns uncertainty | no negative slack | lane +0.083 ns (sign-off); top +0.037 ns (sign-off); flat -0.022 ns on 16 spine-to-lane inputs, missed | s2 |
| walk steps per lane per busy cycle | 1.0 | 0.990 (lowest lane, workload run), pending | q1, s2 |
| skew between any two registers, both levels | 0.8 ns | 2.292 ns at ss, missed (SRAM clock pins at 3.56 ns, not yet balanced in s2); 0.768 ns at ff | s2 |
| insertion, `clk` pin to any register | 6.0 ns | 6.142 ns at ss (late arrival), missed | s2 |
| spread of the four lane tap arrivals | 150 ps | 12 ps at ss, 10 ps at ff, routed | s2 |
| hold buffers, share of cell area | under 8% a level | lane 1.81%, top 1.38% | s2 |
| static IR drop | lane 1%, top 2% | lane 0.008%, top 0.46% | s2 |
| lane starting utilization | 50% | 50.3% (750 x 480 um); 67.2% routed | p4, s1 |
| lane cells (estimate, locked ceiling) | 15,000 (30,000) | 24,003 synthesized, 26,321 placed | s1 |
| spine cells (estimate, locked ceiling) | 13,000 (26,000) | 13,974 synthesized, 25,667 placed with the clock tree, repair and hold buffers | s2 |
| block outline | near 1.6:1 | 3,190 x 2,000 um | p3 |
| global route overflow | 0 | lane 0, top 0 | s2 |
| DRC, LVS, antennas | clean | both levels clean | s2 |
| scan shift through every chain | pass | lane 2 chains, top 8 chains, pass | s2 |
| four-state reset, control outputs known | pass | RTL and final netlists of both levels, pass | s2 |
| coverage, lines and branches | 90% | lane 99.7% and 99.6%; top passes (90%) | s2 |
| mutants, all and control | 85% of 30, 70% of 20 | lane 26 and 19; top 30 and 19 | s2 |

## Status

Done: the RTL of both levels (frozen), the testbench and its reference
model, scan stitching by location with lockup latches, the lane's tree from
its centre pin, the top's scripted H-tree with its tap nets routed to the
lanes' pins, the spine's tree balanced group by group to the lanes'
registers, routing with antenna repair, an ECO stage on the routed layout
that routes in sessions of its own, fill and GDS at both levels, views from
the routed lane, the hand-off target, and the sign-off of the lane.

Open, with figures in `signoff/pending`:

- Clocks: after routing four spine port registers stand up to 0.661 ns from
  the mean arrival (0.5 ns allowed) and five clock pins reach 202 ps of slew
  at typical (150 ps allowed).
- Slew on long wires: nets from the span port on the south edge to the
  spine strip keep about 1 mm of wire behind one small buffer (170 pins over
  1.5 ns at the slow corner, the worst 3.67 ns); three drivers exceed their
  capacitance limit.
- The throughput goal: 0.990 walk steps a cycle against 1.0.
- `make signoff` has not yet rebuilt both levels from a clean checkout to a
  sign-off record (run s3, runs/second_pass.rst). Its lane, routed with the
  present flow, missed port skew: three registers behind a weak clock gate
  on a long routed net stood 0.786 ns after the mean (0.3 ns allowed). The
  ECO now upsizes such gates; that is not yet measured end to end.

Misses of the project's own checks in run s2: flat hold at the fast corner
(-0.022 ns on 16 spine-to-lane inputs), and skew and insertion at the slow
corner. Commits `873c409` (SRAM clock pins balanced, spine aimed 0.1 ns
below the lanes) and `878a287` (top ECO repairs hold to 0.08 ns) address
them and are not yet measured on a routed top.

Known weaknesses, found by analysis and not fixed:

- `p0_valid` passes about a dozen gates in the node port before a register,
  so its spine-side delay exceeds the 6.0 ns lane budget as placed. Flat
  timing across both levels still meets setup.
- Synthesis merges the per-lane reset and end-of-tile registers, so one flop
  drives all four lanes.
- The lanes' fast timing views are about 60 ps kinder to spine-to-lane hold
  paths than flat timing across both levels.
- Run s2's lane is run s1's routed lane (keep-out frame 1.3 um around the
  clock pin); lanes routed by the present flow get a 2.5 um frame.
- The ECO's repair takes no bound on wire length: a 600 um bound inserted
  977 buffers and stalled the stage, so it is not set.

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
