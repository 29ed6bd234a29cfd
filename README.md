# Manatee-HSR

Manatee-HSR is the hidden-surface tag sorter of a tile-based display GPU. It
sits between triangle setup and the shader: it takes the depth-sloped spans of
one 32x32-pixel tile on a 64-bit valid/ready bus, keeps a sorted list of
visible pieces for every scanline, and sends the shader one 32-bit run of a
primitive tag for every visible piece, in scanline and x order. The block is
implemented in sky130hd at 75 MHz as four copies of one hardened lane
partition (`hsr_lane`) and a top level, the spine (`manatee_hsr`), which holds
the eight 512x32 SRAMs, the node ports, the run merge and the APB registers.

![Top level of run s9, routed: cells coloured by unit (legend in the picture), SRAMs and lanes outlined, H-tree in red](runs/s9_top_route.png)

**The lane is signed off, and the top's flow at `c4c2b01` gives
`SIGNOFF PASS` on s9's lane; the clean build that is to sign both off in
one run is under way.** Run s9 is a
`make signoff` from a clean clone at eight threads with
`SIGNOFF_ARGS=--record` ([runs/tenth_pass.rst](runs/tenth_pass.rst),
earlier parts in [runs/eighth_pass.rst](runs/eighth_pass.rst) and
[runs/ninth_pass.rst](runs/ninth_pass.rst)), resumed across sessions, with
each stage redone only where its inputs' content changed. Its lane gave
`SIGNOFF PASS`. Its top gave `SIGNOFF OPEN` on slew at the slow corner, and
the own checks missed skew at the slow corner (0.825 ns) and flat setup on
three port paths (-0.026 ns).

Trial t16 ([runs/eleventh_pass.rst](runs/eleventh_pass.rst)) takes s9's top
from its global route through the flow of `0442d30`: the spine's inner clock
nets lifted back onto the clock layers, each lane input held to the lanes'
hold budget in the ECO, a buffer beside macro outputs with slow loads, and a
third ECO round. Its sign-off passed 29 checks
and failed electrical only on the pending row that had nothing left to
excuse (electrical passed once the row was removed), and every own
check passes on it: skew 0.720 ns at the slow corner, flat setup +0.053 ns
with the port reference that the constraints specify (`c71c126`). Trial
t17 built the top by `make` at `c4c2b01` from synthesis, on s9's lane
outputs, and repeated t16 figure for figure; its sign-off gave
`SIGNOFF PASS` (30 checks). Run s10,
a clean `make signoff` of the flow, started at `b58d01e` and is to be
resumed at the release commit. No release has been declared: no clean clone
of one commit has yet been built through both verdicts.

## Targets and results

Figures are from run s9 for the lane and from trial t16 for the top, unless
the row says otherwise; s4 is the clean `make signoff` of `2db953c`, the
last complete one before the closure pass. `runs/signoff.csv` holds s9's
sign-off figures. [runs/index.rst](runs/index.rst) lists every run.

| target | specified | measured (lane s9, top t16) | run s9 top | earlier (run s4, `2db953c`) |
|---|---|---|---|---|
| core clock, ss, max RC, 5% OCV, 0.4 ns uncertainty | 13.333 ns, no negative slack | lane +0.244 ns, top +0.053 ns (sign-off) | +0.113 ns | lane +0.074 ns, top -0.468 ns |
| hold, ff, min RC, 0.05 ns uncertainty | no negative slack | lane +0.038 ns, top +0.082 ns (sign-off) | +0.068 ns | lane +0.087 ns, top +0.080 ns |
| flat timing across both levels, ss and ff, both modes | no negative slack | func ss setup +0.053 ns, func ff hold +0.038 ns, shift ss +13.827 ns, shift ff hold +0.038 ns | func ss -0.026 ns on 3 port paths (all-register reference), missed | func ss setup -0.738 ns, missed |
| walk steps per lane per busy cycle | 1.0 | 1.000 (workload run, every lane; bench of the sign-off) | 1.000 | 0.990 |
| skew between any two registers, both levels | 0.8 ns | 0.720 ns at ss, 0.302 ns at ff | 0.825 ns at ss, missed | 1.320 ns at ss, 0.431 ns at ff |
| insertion, `clk` pin to any register | 6.0 ns | 5.470 ns at ss, 2.020 ns at ff | 5.935 ns | 5.984 ns at ss |
| spread of the four lane tap arrivals | 150 ps | 81 ps at ss, 29 ps at ff | 69 ps | 19 ps at ss |
| clock slew at typical | 150 ps | lane 148.8 ps, top 111.5 ps | 112.7 ps | 181.4 ps, missed |
| slew at ss | 1.5 ns | lane pass, top pass (sign-off) | 25 pins over, worst 2.331 ns | 241 pins over |
| lane input hold budget, all four placements | at least 0.3 ns | 0.435 ns at ff, 1.433 ns at ss | -0.057 ns at ff, missed | |
| hold buffers, share of cell area | under 8% a level | lane 1.68%, top 6.77% | 4.78% | lane 1.87%, top 2.52% |
| static IR drop | lane 1%, top 2% | lane 0.007%, top 0.46% | 0.465% | lane 0.008%, top 0.46% |
| lane outline | 360,000 um2 | 750 x 480 um (360,000 um2) | same | same |
| top outline | 6,380,000 um2 | 3,190 x 2,000 um (6,380,000 um2) | same | same |
| lane cells (estimate, locked ceiling) | 15,000 (30,000) | 24,304 synthesized, 25,568 placed | | |
| spine cells (estimate, locked ceiling) | 13,000 (26,000) | 14,379 synthesized, 28,561 placed | 28,395 | |
| global route overflow | 0 | lane 0, top 0 | 0 | 0 |
| DRC, LVS, antennas | clean | lane clean (s9 sign-off); top clean (t16 sign-off) | clean | both levels clean |
| scan shift through every chain | pass | lane 2 chains of 1,721 (s9), top 8 chains, pass | pass | pass |
| four-state reset, control outputs known | pass | RTL and netlists of both levels (top netlist of t16) | pass | pass |
| coverage, lines and branches | 90% | top pass (t16 sign-off) | 99.83% and 99.76% | |
| mutants, all and control | 85% of 30, 70% of 20 | top pass (t16 sign-off); lane pass (s9) | 100% and 90% | |

## Status

Closed in the closure pass: the top's setup miss (the modes hold `scan_en`
low in functional mode and time it in shift mode, and a planned tree carries
it), clock slew at typical at both levels (clock gates cloned by location,
and the lane's weak clock leaves made `clkbuf_16` by its ECO), the SRAMs'
input slew (an input register for each macro beside its pins, and a buffer
beside the macro for inputs driven from further than 100 um), the span and
run wires' slew, insertion, the throughput goal (1.000), the lane's
detailed route and antenna repair (diodes in the rows' gaps, so that each
round reroutes only their nets), and the top's antennas (nets still over the
ratio on met1 are routed again with met1 only at their pins).

Closed since run s9, in trial t16: slew at the slow corner and skew at the
top (the global route laid some of the spine's inner clock nets on met1 and
met2 after its repairs; a stage now lifts their runs onto met3 to met5), the
lanes' input hold budget (the top's ECO asks every lane input for it), and
the flat setup miss, which came from the flat session's port reference and
not from the design. `signoff/pending` is empty. These closures rest on the
trial until run s10 repeats them in a clean build.

Known weaknesses:

- Trials t16 and t17 use s9's lane; t16's stages were run by script, and
  t17 built only the top by `make`. Neither is the clean build of both
  levels that the release needs.
- The top's setup slack at sign-off is +0.053 ns, against +0.113 ns in s9,
  and its 2,068 hold buffers (1,446 in s9) are 6.77% of its cell area,
  against 8% allowed, after the ECO's repair of the lanes' input hold
  budget.
- Each lane's two `scan_in` pins arrive after the 6.0 ns input budget in
  functional mode (lockup latches open while `clk` is low), as in every
  run; shift mode times them at its own period and passes.
- The one-free-node case of the design review is reached in every lane by
  the `free_drain` case of the `freelist` run (`38674da`), as the node-port
  probe build counts it (`tb/probes/free_list.sh`), but no append arrives
  in the grant cycle of the last node's read or while that read is in
  flight.
- The hand-off SDC picks its reference register from the flow's
  extraction, which takes the technology LEF's cut resistances as sign-off
  does (`200066a`); no run has yet compared the two.
- The lanes' fast timing views are kinder to spine-to-lane hold paths than
  flat timing; the top's ECO repairs hold to 0.08 ns for that reason.
- The met1 lift moved 110 of 112 nets off met1 in trial a4b; the router
  does not hold a guide's layer as a bound, so a net can stay over the
  ratio after the lift. The clock lift rests on the same guides.
- The design's checks are off until the first reset has been low for two
  edges (`a1fd290`): the lane registers its reset on entry without a reset
  of its own, so a gate-level run from random starts reads the reset as
  released at the first edge. Nothing checks the design in those two
  cycles.

The RTL is frozen at `12d0896` (doc/plan.rst, RTL freeze).

## Layout

```
rtl/          SystemVerilog, one module per file
tb/           top-level testbench and the SRAM simulation model; tb/probes/ the breakdown build
model/        reference model and the generator of tests/cases/
tests/        test inputs written by the project (tests/cases/) and tests of the model and own checks
constraints/  SDC of each level, both modes
flow/         one Yosys or OpenROAD script per stage, settings by stage and level
scripts/      floorplan and scan check, scan shift and four-state simulations,
              flat timing, clock figures, hold-buffer share, utilization, power feeds
signoff/      sign-off configurations, locked limits, power feeds and pending items
doc/          specification, interface, review, verification, model, integration;
              doc/generated/ pin and budget tables written by scripts/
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
runs/signoff.csv. `make handoff` writes the hand-off views of both levels to
`build/handoff/` (GDS, LEF with antenna areas, Liberty at three corners,
the netlist with and without supply pins, SPEF, and the SDC of each mode
and corner) with a MANIFEST of each view's source database, md5 and commit.
`make pin-tables lane-budgets RUN=<run>` writes the tables of
`doc/generated/` from a routed build. `sh tb/probes/breakdown.sh` counts the
busy cycles without a walk step by cause. Every stage
writes `build/LEVEL/N_stage.odb` and is redone only when the content of one
of its inputs changes. `build/` is not part of the repository.
