# Manatee-HSR

Manatee-HSR is the hidden-surface tag sorter of a tile-based display GPU. It
sits between triangle setup and the shader: it takes the depth-sloped spans of
one 32x32-pixel tile on a 64-bit valid/ready bus, keeps a sorted list of
visible pieces for every scanline, and sends the shader one 32-bit run of a
primitive tag for every visible piece, in scanline and x order. The block is
implemented in sky130hd at 75 MHz as four copies of one hardened lane
partition (`hsr_lane`) and a top level, the spine (`manatee_hsr`), which holds
the eight 512x32 SRAMs, the node ports, the run merge and the APB registers.

![Top level of run s4, routed: cells coloured by unit (legend in the picture), SRAMs and lanes outlined, H-tree in red](runs/top_route.png)

**Neither level is signed off at the current commit.** The last complete
`make signoff` is run s4 (commit `2db953c`, [runs/third_pass.rst](runs/third_pass.rst)):
the lane gave `SIGNOFF PASS` and the top `SIGNOFF FAIL`, and
`runs/signoff.csv` is its record. The closure pass since then changed the
RTL (lane ports registered at both levels, per-lane and per-macro registers,
the walker's issue rule), the constraints' modes, the top's placement of port
and SRAM registers, the scan-enable tree, the clock tree and the lane's
route settings. The top of the new RTL routes and meets setup and hold at
sign-off on run s4's lane (trial t2, [runs/fourth_pass.rst](runs/fourth_pass.rst)).
The lane of the new RTL now ends global route with no overflow (trial v9,
[runs/fifth_pass.rst](runs/fifth_pass.rst)). A clean `make signoff` of
`a7e6a5c` (run s5) was stopped in the lane's detailed route, which had not
converged after four hours. Run s6, the clean `make signoff` of `cb534fb`
with the lane's smaller clock tree, routed the lane to 0 router violations
in two hours; its antenna diodes then restarted the lane's route twice,
each time as a full route ([runs/sixth_pass.rst](runs/sixth_pass.rst)).
Run s7, the clean `make signoff` of `09df54a`, repeated s6's lane to the
figure through the first route and was in its first antenna round, which
now reroutes only the nets that the diodes touch, when the session ended
([runs/seventh_pass.rst](runs/seventh_pass.rst)). The top of trial t3,
built on a routed lane, met setup and hold after its ECO but left 103
outputs of the ECO's clock delay cells unrouted and missed skew at the
slow corner (0.929 ns); the ECO now opens its incremental route before
its first edit. The lane now places its antenna diodes in the rows' gaps
on the global route's wires (`a2bd006`), and run s9, the clean `make
signoff` of `a2bd006`, routed its lane to 0 violations with 28 nets over
the antenna ratio (121 in s7). Resumed at `9f53033` with the lane's
earlier stages kept, its first antenna round repeated the first attempt
pass for pass and ended clean after three and a half hours. The lane
then reached its final stage (setup +0.239 ns, hold +0.088 ns, no
antenna net) and sign-off gave `SIGNOFF FAIL` on one check only, clock
slew at typical: 730 clock pins over 150 ps behind the tree's `clkbuf_4`
leaves, the worst at 395 ps. The ECO now makes such leaves `clkbuf_16`
(`17802af`, `757e946`), and s9, restarted at `757e946`, was repeating the
lane's ECO when this session's records were written; its lane sign-off,
the top and the own checks follow in the same run
([runs/ninth_pass.rst](runs/ninth_pass.rst)). The top's last ECO round
now treats single registers (`481ac4f`), and far SRAM inputs get a
buffer beside the macro (`05c50e8`): trial t13 read 0.754 ns of skew and
5.613 ns of insertion at the slow corner and the worst SRAM input at
1.002 ns, and sign-off's layout and timing checks on it failed on two
antenna nets and on clock slew at typical behind that ECO round's delay
cells, which `6627cd9` mends (trial t15: no clock pin over 150 ps). No level of the current commit
has been built to GDS and signed off from a clean checkout.

## Targets and results

Each figure names its run and the commit that run was built from. s4 is the
clean `make signoff` of `2db953c`; "s9 lane" is the lane of the clean run
s9, started at `a2bd006` and resumed at `9f53033`, whose lane inputs are
the same, and given to sign-off at `9729f5d`; t1 and t2 are trials of the top built
from `5d05856`, `f3d1476` and `113ea79` in working builds, with run s4's lane
(t1 with s4's RTL, t2 with the RTL of `bf02c0d`); v9 is a trial of the lane
with the flow of `d4db020`, which run s5 repeated; t7 is the top of trial
t4 (flow of `b3c2343` on run s6's routed lane after trial a3's first ECO
round) with its last ECO round run
again by the flow of `481ac4f`, measured with the project's clock figures
script and not given to `signoff`; t13 is trial t8's placement of the top taken through the flow of `05c50e8` on
the same lane views, with sign-off's layout and timing checks, and t15 runs
t13's last ECO round again with the flow of `6627cd9`; the bench figures are from commit
`12d0896`. [runs/index.rst](runs/index.rst) lists every run.

| target | specified | measured | run, commit |
|---|---|---|---|
| core clock, ss, max RC, 5% OCV, 0.4 ns uncertainty | 13.333 ns, no negative slack | lane +0.074 ns; top -0.468 ns | s4, `2db953c` |
| | | lane +0.239 ns (sign-off) | s9 lane, `9f53033` |
| | | top +0.211 ns (sign-off timing only) | t2 |
| | | top +0.022 ns (sign-off timing only) | t13 |
| hold, ff, min RC, 0.05 ns uncertainty | no negative slack | lane +0.087 ns; top +0.080 ns | s4, `2db953c` |
| | | lane +0.088 ns (sign-off) | s9 lane, `9f53033` |
| | | top +0.080 ns | t2 |
| | | top +0.077 ns | t13 |
| flat timing across both levels, ss and ff, both modes | no negative slack | func ss setup -0.738 ns, missed | s4, `2db953c` |
| | | func ss +0.083 ns, ff hold +0.023 ns, shift ss +15.029 ns, pass (run s4's lane netlists) | t2 |
| walk steps per lane per busy cycle | 1.0 | 1.000 (workload run, every lane) | bench, `12d0896` |
| skew between any two registers, both levels | 0.8 ns | 1.320 ns at ss, 0.431 ns at ff | s4, `2db953c` |
| | | 0.889 ns at ss (missed, pending), 0.374 ns at ff | t2 |
| | | 0.739 ns at ss, 0.265 ns at ff | t7 |
| | | 0.754 ns at ss, 0.352 ns at ff | t13 |
| insertion, `clk` pin to any register | 6.0 ns | 5.984 ns at ss | s4, `2db953c` |
| | | 5.553 ns at ss | t2 |
| | | 5.812 ns at ss | t7 |
| | | 5.613 ns at ss | t13 |
| spread of the four lane tap arrivals | 150 ps | 19 ps at ss | s4, `2db953c` |
| | | 34 ps at ss, 13 ps at ff | t2 |
| | | 114 ps at ss | t7 |
| | | 12 ps at ss, 4 ps at ff | t13 |
| clock slew at typical | 150 ps | 181.4 ps, missed | s4, `2db953c` |
| | | pass | t2 |
| | | 238.8 ps, 78 pins over, missed | t13 |
| | | 139.4 ps, pass (own count, sign-off not run) | t15 |
| | | lane 395.16 ps, 730 of 3442 pins over, missed (pending) | s9 lane, `9f53033` |
| slew at ss | 1.5 ns | 241 pins over | s4, `2db953c` |
| | | 108 pins over, worst 1.553 ns (pending) | t2 |
| | | 24 pins over, worst 1.757 ns; SRAM inputs 1.002 ns (pending) | t13 |
| hold buffers, share of cell area | under 8% a level | lane 1.87%, top 2.52% | s4, `2db953c` |
| | | top 4.38% | t2 |
| | | top 4.28% | t13 |
| static IR drop | lane 1%, top 2% | lane 0.008%, top 0.46% | s4, `2db953c` |
| lane outline | 360,000 um2 | 750 x 480 um (360,000 um2) | floorplan |
| top outline | 6,380,000 um2 | 3,190 x 2,000 um (6,380,000 um2) | floorplan |
| lane cells (estimate, locked ceiling) | 15,000 (30,000) | 24,304 synthesized | s5, `a7e6a5c` |
| spine cells (estimate, locked ceiling) | 13,000 (26,000) | 14,391 synthesized | t2, `bf02c0d` |
| global route overflow | 0 | lane 0 (setup +0.006 ns, hold +0.072 ns at global route); top 0 | v9 and s5, `a7e6a5c`; t2 |
| DRC, LVS, antennas | clean | both levels clean | s4, `2db953c` |
| | | top: 2 nets over the antenna ratio (pending); decks not run | t13 |
| | | lane clean (DRC, LVS, antenna) | s9 lane, `9f53033` |
| scan shift through every chain | pass | lane 2 chains, top 8 chains | s4, `2db953c` |
| four-state reset, control outputs known | pass | RTL of both levels | `bf02c0d` |
| coverage, lines and branches | 90% | lane 99.7% and 99.6%, top 99.7% and 99.5% | `12d0896` |
| mutants, all and control | 85% of 30, 70% of 20 | lane and top pass | `12d0896` |

## Status

Closed in this pass, by trial: the top's setup miss (the modes now hold
`scan_en` low in functional mode and time it in shift mode, and a planned
tree carries it), clock slew at typical (clock gates cloned by location),
the SRAMs' address slew (one input register for each macro, placed beside
its pins), the span wires' slew (span and run registers at their pins and a
repeater chain through the centre gap), insertion (5.553 ns), flat timing,
and the throughput goal (1.000).

Open, in `signoff/pending` with their figures from trials t2 to t13:

- Slew at the slow corner. On a routed lane (trial t7) sign-off's
  electrical check found 6 pins over 1.5 ns, SRAM address pins up to
  1.590 ns among them, whose per-macro address registers also feed other
  registers and stood 240 to 290 um from the pins. Every SRAM input driven
  from more than 100 um now gets a buffer beside the macro (`05c50e8`), and
  in trial t13 the worst SRAM input read 1.002 ns; the 24 pins over the
  limit there are on two nets from `u_lane2`'s `p0_wdata` outputs, each
  carrying eleven antenna diodes, up to 1.757 ns (runs/ninth_pass.rst).
- Antennas at the top. Two nets stay over the ratio on met1 after every
  antenna round in t13 (`net3731`, 419.6 against 400, also t7's only miss,
  and `net4471`, 592.2): each round's diode joins the net away from the
  met1 piece at the gate, so the diodes pile up and protect nothing.
- Skew at the slow corner, 0.889 ns against 0.8 in trial t2. The routed
  spine spreads wider than the tree stage's placement parasitics show, and
  the spine balance had left the spine 0.21 ns after the lanes (trial x2:
  1.22 ns for both levels). The ECO now balances the routed tree on each
  round's extraction, with one delay cell ahead of the H-tree root for all
  four lanes; trial x3 estimates 0.76 ns from lane views of a global
  route. Trial t3, the first top on a routed lane since run s4, measured
  0.929 ns with the project's clock figures script, the spine alone
  spreading from 4.718 to 5.648 ns, with 103 of the ECO's delay cells
  left unrouted; with them routed (trial t4) it read 0.927 ns
  (runs/seventh_pass.rst), set by five single registers whose groups the
  ECO moves as a whole. The last ECO round of `481ac4f` gives an early
  register a delay cell of its own and makes a coarse cell fine in the
  private delay chain of a late one: on t4's database (trial t7) the skew
  read 0.739 ns and the insertion 5.812 ns (runs/eighth_pass.rst), and
  trial t13 of `05c50e8` 0.754 ns and 5.613 ns (runs/ninth_pass.rst). The
  margin rests on the lanes' views, which read their latest register about
  0.05 ns earlier than flat timing. The row stays until the flat clock
  figures of a clean run.

Open outside the pending list, because no clean run has measured them:

- The lane's detailed route. The lane's tree now uses `clkbuf_4` sink
  clusters of 25, `clkbuf_8` level buffers and no dummy loads, and buffers
  the few registers that it reaches 0.6 ns early (`cb534fb`): 6,400 um2
  less cell area at global route, registers between 2.426 and 2.904 ns at
  the slow corner. Run s6's lane then routed to 0 violations in about two
  hours (run s5's had 1,159 after four). The router's congestion map shows
  the lane full throughout (most gcells at 97 to 100% of the adjusted
  capacity in nearly every 50 um bin), not in one spot.
- The lane's antenna repair. `repair_antennas` legalizes its diodes by
  moving their neighbours, which overflowed the lane's global route
  (trials a5, g3, g4) and, after the detailed route, rerouted 1,402 nets
  for 121 (run s7); jumpers found a layer for 9 of 158 nets (trial g1).
  The lane now puts one diode in the nearest gap of the rows beside each
  gate over the ratio, moving no cell, on the global route's wires and in
  each antenna round after the detailed route (`a2bd006`). Run s9's first
  detailed route then left 28 nets over the ratio, against 121. A round
  after the detailed route still starts the lane's router at thousands of
  violations (2,643 for s9's 36 diodes, 6,420 for 143 in trial a9) and
  converges slowly: resumed, s9's round took 3 h 29 min on eight threads
  to 0 violations and 0 nets over the ratio, and the lane's first ECO
  round then routed its 22 changed cells in about 40 minutes
  (runs/ninth_pass.rst).
- The RTL freeze waits for a lane of this RTL that is routed and signed off.
- The router's post-fill markers at the top (114 and 127 in trials t1 and
  t2, 94 in t7): in t7 all are li1 spacing with one net as their source,
  90 of them at `SCE` pins of scan flip-flops on the scan-enable tree's
  leaf nets (runs/eighth_pass.rst). Runs s3e and s4 had such markers and
  passed sign-off's DRC decks; the cause is not traced.

Known weaknesses:

- The one-free-node case of the design review is reached in every lane by
  the `free_drain` case of the `freelist` run (`38674da`), as the node-port
  probe build counts it (`tb/probes/free_list.sh`), but no append arrives
  in the grant cycle of the last node's read or while that read is in
  flight.
- The hand-off SDC picks its reference register from the flow's
  extraction, which now takes the technology LEF's cut resistances as
  sign-off does (`200066a`); no run has yet compared the two.
- The lanes' fast timing views are kinder to spine-to-lane hold paths than
  flat timing; the top's ECO repairs hold to 0.08 ns for that reason.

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
