# Manatee-HSR

Manatee-HSR is the hidden-surface tag sorter of a tile-based display GPU. It
sits between triangle setup and the shader: it takes the depth-sloped spans of
one 32x32-pixel tile on a 64-bit valid/ready bus, keeps a sorted list of
visible pieces for every scanline, and sends the shader one 32-bit run of a
primitive tag for every visible piece, in scanline and x order. The block is
implemented in sky130hd at 75 MHz as four copies of one hardened lane
partition (`hsr_lane`) and a top level, the spine (`manatee_hsr`), which holds
the eight 512x32 SRAMs, the node ports, the run merge and the APB registers.

![Top level after placement: four lanes along the north edge, SRAM rows A and B below the spine strip](runs/top_place.png)

The design is **not signed off**. Both levels are placed at full size on the
planned floorplan, and the lane has been routed once without a router
violation. The top's clock tree and routing, the GDS of both levels and the
whole sign-off run are not done yet.

## Targets and results

The figures come from the RTL and flow at commit `98017ea`; each names its run
in [runs/index.rst](runs/index.rst).

| target | specified | measured | run |
|---|---|---|---|
| core clock, slow corner, 5% OCV, 0.4 ns uncertainty | 13.333 ns | lane WNS +1.200 ns, top +0.831 ns after placement; -0.422 and +0.238 ns with trial global-route parasitics | p4 |
| walk steps per lane per busy cycle | 1.0 | 0.990 (lowest lane, workload run) | q1 |
| lane starting utilization | 50% | 50.3% (750 x 480 um) | p4 |
| lane cells (estimate, locked ceiling) | 15,000 (30,000) | 24,666 | p4 |
| spine cells (estimate, locked ceiling) | 13,000 (26,000) | 13,986 | p4 |
| block outline | near 1.6:1 | 3,190 x 2,000 um, 1.6:1 | p3 |
| top-level global route overflow | 0 | 213, on `clk` at the lanes' centre pins (no clock tree yet) | p4 |
| lane global route overflow | 0 | 0 | p4 |
| setup and hold at ss and ff with extracted parasitics | met | not run (no routed layout) | |
| skew, insertion, tap spread | 0.8 ns, 6.0 ns, 150 ps | not run (no clock tree) | |
| hold buffers per level | under 8% of cell area | not run | |
| static IR drop | 1% lane, 2% top | not run | |
| DRC, LVS, antennas | clean | not run | |
| lane routing | no violation, no antenna | 0 and 0 after detailed routing (older clock tree) | r1 |
| testbench on RTL | pass | 12 of 12 runs pass | |
| mutants | 26 of 30, 14 of 20 control | top 30 of 30 and 19 of 20; lane 24 of 30 (pending) | |

## Status

Closed: the specification and its review, the reference model, the RTL of
both levels, the self-checking testbench, the constraints by mode, and the
flow through detailed placement at both levels, with the lane's clock tree
and routing stages. Open items stand in `signoff/pending`: the throughput
goal (0.990 against 1.0) and the lane-level mutant score.

Known weaknesses, found by review or analysis and not yet fixed:

- The walker has no priority for a refused step (review finding T9).
- `p0_valid` passes about a dozen gates in the node port before a register,
  and its spine-side delay (5.6 to 6.8 ns by lane) exceeds the 6.0 ns lane
  budget as placed (doc/plan.rst, Lane port budgets).
- The lane's met4 VDD strap runs through the centre clock pin, and the lane
  abstract blocks met1 to met4 over the pin, so the top's clock overflows
  there in global routing (213 edges).
- Synthesis merges the per-lane reset and end-of-tile registers, so one flop
  drives all four lanes.
- The lane's final stage (fill, supplies, GDS) has not run, and its routed
  clock tree is older than the current tree script, which misses one
  clock-gating check by 19 ps at global route.

Not yet built: scan chains across the lanes with lockup latches, the top's
clock H-tree, routing of the top, the GDS of both levels, hand-off views
from routed databases, the power feeds at the ends of the met5 straps, IR
analysis, and the sign-off run in full. The RTL is not frozen.

## Layout

```
rtl/          SystemVerilog, one module per file
tb/           top-level testbench and the SRAM simulation model
model/        reference model and the generator of tests/cases/
tests/        test inputs written by the project (tests/cases/) and model tests
constraints/  SDC of each level, both modes
flow/         one Yosys or OpenROAD script per stage, settings by stage and level
scripts/      the floorplan and scan check
signoff/      sign-off configurations, locked limits and pending items
doc/          specification, interface, review, verification, model, integration
runs/         run table, run records and layout pictures
```

## Tools

The project needs the `signoff` command, which is the project's sign-off:
only `SIGNOFF PASS` from it counts as signed off. It also needs Yosys with
`read_slang`, OpenROAD, Verilator, Python 3 with pytest, GNU make, the
sky130A PDK with its SRAM macros in `$PDK_ROOT`, and OpenROAD-flow-scripts'
sky130hd platform files in `$FLOW_HOME`. Layout pictures need `xvfb-run`.

## Use

The test command, which CI runs through `.ci/run`, is

```
make ci
```

It runs the model's unit tests, `signoff run --only lock,design,bench,mutants`
at both levels, the lane from synthesis through global placement with the
floorplan and scan check, and `signoff run --early` at both levels.

`make lane` builds the lane through detailed placement and writes its views
for the top; `make top` builds the top through detailed placement. Every
stage writes `build/LEVEL/N_stage.odb` and is redone only when the content of
one of its inputs changes. `build/` is not part of the repository.
