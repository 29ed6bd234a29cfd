# Manatee-HSR

Manatee-HSR is the hidden-surface tag sorter of a tile-based display GPU. It
sits between triangle setup and the shader: it takes the depth-sloped spans of
one 32x32-pixel tile on a 64-bit valid/ready bus, keeps a sorted list of
visible pieces for every scanline, and sends the shader one 32-bit run of a
primitive tag for every visible piece, in scanline and x order. The block is
implemented in sky130hd at 75 MHz as four copies of one hardened lane
partition (`hsr_lane`) and a top level, the spine (`manatee_hsr`), which holds
the eight 512x32 SRAMs, the node ports, the run merge and the APB registers.

<img src="runs/s12_top_route.png" width="640" alt="Top level of run s12, routed: cells coloured by unit, SRAMs and lanes outlined, H-tree in red">

*Top level of run s12, routed: spine cells coloured by unit (node ports
green, span input and router yellow, run merge magenta, APB blue, clock tree
red), the four lanes along the north edge, the eight SRAMs in two rows, the
H-tree's trunk up the centre gap. The routed lane, which run s12 takes from
run s11, is `runs/s11_lane_route.png`.*

**The design is not signed off: release 1.2's GDS breaks the kit's
antenna rule at both levels.** Measured on a clean build of release 1.2
(`8b69240`) with the cells' and macros' own layout, 180 partial nets of the
top are over their bound, among them 1,245 on met3 against 400
(`u_node_port0.request_wdata[27]_reg/D`) and 9,458 on met4 against 3,826
(`u_node_port1.depth_p0_addr_copy[5]_reg/D`), and 12 of the lane, among
them 5,719 on met4 against 2,952 (`p0_wdata[46]_reg/D`). That build's GDS
files were not at hand, so `make check-gds-antenna` has not been run on
them; on release 1.2's lane as far as its detailed route and antenna
rounds, rebuilt in run s13, the check finds 15 partial nets over their
bound, up to 7,175 on met3 against 2,774. Release 1.2 gave
`SIGNOFF PASS` at both levels because every antenna repair of the flow and
sign-off's `antenna` check read the pins' areas from LEF data: the kit's
cell LEF gives the diode a gate area that its layout lacks, so each diode
divided a ratio by up to 3.7, and a macro's LEF holds none of the wires
behind its pins (the specification, Antennas). The flow now reads copies
of the kit's abstracts with the areas that the layouts hold, gives a net
that diodes would not mend a buffer beside its pin in every antenna round,
gives a lane output diffusion in the abstract only where its wires stay at
or below its pin's layer, and ends each level with a stage that measures
antennas on the GDS and repairs them. No layout built with these changes has been signed off yet; run s14
([its record](runs/sixteenth_pass.rst)) lays out both levels with them from
an empty build folder.

**Release 1.2, the layout of the mended RTL (run s12).** The RTL last
changed at `6637263`: the destination of each clock-domain transfer now
acknowledges a standing request through a reset of its own domain, so a
word loaded before that reset is never delivered after it (the
specification, Clock-domain transfers). Release 1.1 delivered such a word:
the first snapshot after an APB reset alone was as old as the reset, and
a CTRL word superseded before a core reset alone was applied after it.
The bench runs `apb_reset_snapshot` and `core_reset_ctrl` fail on release
1.1's RTL and pass on the mended one. The mend touches the spine alone, so
run s12 ([its record](runs/fourteenth_pass.rst)) takes the lane from run
s11, database for database, and lays out the top again from synthesis, in
a clone whose stages ran at commits `6637263` to `bf30618`. The top needed
one stage more, a last repair after its ECO (`flow/clock_split.tcl`): it
split the loads of one spine clock buffer whose loads saw 1.77 ns at the
slow corner, put delay cells ahead of both halves so that each kept its
clock arrival, and put a delay cell ahead of 45 clock buffers whose
registers came too early for the skew target. Both levels gave
`SIGNOFF PASS` (lane 27 checks at `53698d7`, top 29 at `bf30618`), and
every own check then in the tree passed; the GDS antenna check came later.

**Release 1.1** (run s11, [its record](runs/thirteenth_pass.rst), commit
`739157f`) and **release 1.0** (run s10, [its record](runs/twelfth_pass.rst),
commit `54df437`) each had defects in their RTL, mended since with a test
that fails before the mend (the specification, RTL freeze). `8713050` and
`b8980a6` mended release 1.0 (the forwarding table's bank rotation read two
banks out of range in a four-state simulator, and a tile's counts followed
the next CTRL word); `6637263` mends release 1.1. The lane's RTL last
changed for release 1.1 and is proved equal to release 1.0's synthesized
lane netlist by `scripts/release_equivalence/`, outside the build and CI,
run at `376a5d6`.

## Targets and results

Figures are from run s12, whose lane is run s11's; the last column is
release 1.1's run s11 at `35eeaff`. `runs/signoff.csv` holds s12's sign-off
figures, and [the run table](runs/index.rst) lists every run.

| target | specified | measured (run s12, `bf30618`) | release 1.1 (run s11, `35eeaff`) |
|---|---|---|---|
| core clock, ss, max RC, 5% OCV, 0.4 ns uncertainty | 13.333 ns, no negative slack | lane +0.237 ns, top +0.289 ns (sign-off) | lane +0.237 ns, top +0.203 ns |
| hold, ff, min RC, 0.05 ns uncertainty | no negative slack | lane +0.025 ns, top +0.079 ns (sign-off) | lane +0.025 ns, top +0.080 ns |
| flat timing across both levels, ss and ff, both modes | no negative slack | func setup +0.237 ns at ss, hold +0.025 ns at ff; shift setup +14.173 ns at ss, hold +0.025 ns at ff | func setup +0.203 ns, hold +0.025 ns |
| walk steps per lane per busy cycle | 1.0 | 1.000 (workload run, every lane; sign-off's bench) | 1.000 |
| skew between any two registers, both levels | 0.8 ns | 0.663 ns at ss, 0.343 ns at ff | 0.724 ns at ss, 0.289 ns at ff |
| insertion, `clk` pin to any register | 6.0 ns | 5.620 ns at ss, 2.130 ns at ff | 5.778 ns at ss, 2.126 ns at ff |
| spread of the four lane tap arrivals | 150 ps | 46 ps at ss, 7 ps at ff | 15 ps at ss, 4 ps at ff |
| clock slew at typical | 150 ps | lane 136.7 ps, top 114.8 ps | lane 136.7 ps, top 113.7 ps |
| slew at ss | 1.5 ns | pass at both levels (sign-off) | pass |
| lane input hold budget, all four placements | at least 0.3 ns | 0.410 ns at ff, 1.286 ns at ss | 0.430 ns at ff, 1.438 ns at ss |
| hold buffers, share of cell area | under 8% a level | lane 2.20%, top 7.12% | lane 2.20%, top 7.53% |
| static IR drop | lane 1%, top 2% | lane 0.0075%, top 0.465% | lane 0.0075%, top 0.468% |
| power at typical | (recorded) | lane 11.33 mW, top 172.0 mW (142.7 mW of it the SRAMs) | lane 11.33 mW, top 172.4 mW |
| lane outline | 360,000 um2 | 750 x 480 um (360,000 um2) | same |
| top outline | 6,380,000 um2 | 3,190 x 2,000 um (6,380,000 um2) | same |
| lane cells (estimate, locked ceiling) | 15,000 (30,000) | 24,767 synthesized, 26,217 placed | same |
| spine cells (estimate, locked ceiling) | 13,000 (26,000) | 14,582 synthesized, 29,709 placed | 14,582 and 29,904 |
| global route overflow | 0 | lane 0, top 0 | 0 |
| DRC, LVS, antennas by `check_antennas` | clean | clean at both levels (sign-off), with each diode counted as gate area | clean, likewise |
| antennas on the GDS, macros' and cells' own layout included | clean | not met: top 180 partial nets over their bound (up to 1,245 against 400 on met3), lane 12 (up to 5,719 against 2,952 on met4); the design is not signed off | not measured |
| scan shift through every chain | pass | lane 2 chains of 1,721, top 8 chains of up to 2,380 flops, pass | pass |
| four-state reset and traffic, outputs known | pass | final netlists of both levels after reset, the top's with span traffic; the RTL of both levels, pass | same |
| coverage, lines and branches | 90% | top 99.839% and 99.329%, lane 99.747% and 99.636% (sign-off) | same |
| mutants, all and control | 85% of 30, 70% of 20 | top 96.7% and 90%, lane 86.7% and 95% (sign-off) | top 100% and 90%, lane same |

## Status

Closed in the closure pass, each at its cause: the top's setup miss (the
modes hold `scan_en` low in functional mode and time it in shift mode, and
a planned tree carries it), clock slew at typical at both levels (clock
gates cloned by location, and the lane's weak clock leaves made
`clkbuf_16` by its ECO), the SRAMs' input slew (an input register for each
macro beside its pins, and a buffer beside the macro for inputs driven from
further than 100 um), the span and run wires' slew, insertion and skew, the
throughput goal (1.000), the lane's detailed route and antenna repair
(diodes in the rows' gaps, so that each round reroutes only their nets),
the top's antennas as `check_antennas` judged them with each diode counted
as gate area (nets still over the ratio on met1 are routed again with met1
only at their pins; the GDS shows them open, above), slew at the slow corner and skew at the top (a
stage lifts the spine's inner clock nets back onto met3 to met5 after the
global route's repairs), the lanes' input hold budget (the top's ECO asks
every lane input for it), and the flat session's port reference (the
spine's registers, as the constraints specify). After release 1.0 the lane
takes a last repair stage after its ECO (`flow/eco_fix.tcl`), which splits
clock leaves over the typical corner's slew limit, places diodes that the
antenna rounds found no gap for, and repairs the timing that this moves.
After release 1.1 the top takes a last repair stage after its ECO
(`flow/clock_split.tcl`), which splits the loads of a clock buffer over the
slow corner's slew limit between it and a copy beside it, brings both
halves back to their clock arrival with delay cells, lifts registers that
arrive before the skew target's floor, and repairs the timing that this
moves. The last stage before the final one at both levels is now
`11_antenna_gds` (`flow/antenna_gds.tcl`, the specification, Antennas): it
streams the routed level, measures every partial net on the GDS with
`scripts/gds_antenna`, gives each net over the limit diodes or a buffer
beside its worst pin, routes the changed nets again and ends with one ECO
round. Every stage reads the run-time copies of the kit's LEF in
`build/kit/` (`flow/kit_lef.py`), whose diode has diffusion and no gate
area and whose SRAM inputs have 0.06 um2 of gate area each. No layout has
been built through these changes to the end yet, so the own check
`check-gds-antenna` stands open in `signoff/pending` under the key
`gds_antenna` with release 1.2's figures, and the design is not signed off.

At `af615a6`, which commits run s12's sign-off record, `signoff run
--release` gave `SIGNOFF PASS` at both levels (lane 28 checks, top 30), and
`make handoff` wrote the 16 views of each level from s12's databases. This
is release 1.2 (the specification, Release 1.2), which is not signed off,
since its GDS breaks the kit's antenna rule at both levels (above). The
hand-off constraints name the same reference register for each port's mean
clock arrival as sign-off's own constraints, in every mode and corner at
both levels.

Known weaknesses:

- The top's 2,231 hold buffers are 7.12% of its cell area, against 8%
  allowed. Its ECO's first round inserted 796 of them after it had held all
  680 lane inputs to the lanes' 0.3 ns input hold budget. A later ECO has
  little room at the top.
- The top's last repair stage rests on figures of run s12: its register
  floor of 4.690 ns at the slow corner is the lanes' latest register in a
  flat check of that run (5.468 ns) less the 0.8 ns skew target, with
  20 ps to spare. The flow's session sees the top alone, with the lanes as
  timing views, so it cannot measure the lanes' registers itself; a new
  tree at the top or a new lane needs the floor derived again. In the
  flow's view 45 buffers' registers came before the floor, many of which
  the flat check had put later (the node ports' read capture registers, by
  85 ps or more); the difference was not traced, and the stage delayed them all.
  The lanes' taps also arrived 0.15 ns earlier in the final layout than
  in the flat check from which the floor was derived, not traced either.
  Its ECO round writes the top's `reports/eco_start_summary.txt`
  and `reports/eco_summary.txt` over the ECO's own; the stage's logs
  (`logs/11_clock_split_*`) keep its figures.
- Each lane's two `scan_in` pins arrive after the 6.0 ns input budget in
  functional mode (lockup latches open while `clk` is low), as in every
  run; shift mode times them at its own period and passes.
- The one-free-node case of the design review is reached in every lane by
  the `free_drain` case of the `freelist` run (`38674da`), as the node-port
  probe build counts it (`tb/probes/free_list.sh`), but no append arrives
  in the grant cycle of the last node's read or while that read is in
  flight.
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
- The lane's build is long: its detailed route, two antenna rounds, two
  ECO rounds and the last repair stage took 4 h 50 min at eight threads in
  run s11, so a change that reaches the lane costs most of a working day to
  sign off again. The antenna stage adds its rounds and an ECO round to
  each level.
- The GDS antenna check skips every partial net that reaches a tap, and a
  tie cell's output reaches one through the cell's poly, so tie nets are
  not judged. Beyond 22.5 um2 of diffusion it holds the PWL's last ratio
  (11,600), where OpenROAD extends the last slope. `name_violations.tcl`
  has no test in CI, since it needs a routed database.
- `check_antennas`, which drives the flow's antenna repairs and sign-off's
  `antenna` check, reads of a macro pin only its gate and diffusion areas,
  on every layer: it reads neither a pin's partial metal areas nor the
  LAYER of its gate area (`scripts/antenna_probe/probe.tcl`). At the top
  it therefore sees none of the lane's wires behind its pins, and counts a
  lane input's gate on layers that do not yet join it. The lane's abstract
  withholds the diffusion of an output whose wires rise above its pin's
  layer, which is stricter than the layout on the layers above. Only the
  GDS check and the last stage judge the lane's own wires at the top.
- The buffers of the antenna rounds (`flow/antenna_buffers.tcl`) take the
  gate of every input on a net as its partial net's, which can choose a
  larger buffer than the layout needs, and go beside the net's worst pin
  only; their delay is left to the ECO rounds (0.14 ns of setup in their
  first round on a trial top).
- The antenna stage repairs a net at its worst pin only. A buffer it adds
  sits on that pin's path, and its delay is left to the ECO round after;
  a pin with no free gap within reach keeps its violation, which the stage
  lists.
- The lane's last repair stage's ECO round writes its summaries under the
  ECO's names in the same way (`logs/11_eco_fix_*` keep its figures). The
  two last repair stages repeat code of each other and of
  `flow/reroute.tcl` and `flow/eco.tcl` (the split into two groups by
  location, the round loop, the lock around legalization); sharing it would
  change the content hashes of stages that are built already, so it waits
  for a full rebuild. `flow/antenna_buffers.tcl` repeats the PWL reading of
  `flow/antenna_gds_edit.tcl` and the report reading of
  `flow/free_diodes.tcl`; it was written beside them and is not merged with
  them yet.
- The SRAM has only a typical Liberty view, so every figure through an
  SRAM is an estimate (the integration notes, What the views leave out).
- `BUSY` and `BUSY_STEPS` are checked against a value only in the bench's
  `ctrl_tile` run, against its own first pass with counting on, and the
  bench reads the counters mid-tile only where no lane walks. The control
  apply's branch for a word applied in the cycle in which an empty tile
  opens and closes is reached by no run.
- The four-state check counts the write table's three- and four-piece
  steps at every `tail` value only in the RTL run, since a netlist has no
  named write table. In the RTL run an `if` or `case` on X takes one
  branch, so X can be hidden behind a condition.
- The equivalence of the mended lane RTL to release 1.0's lane netlist is
  an induction step from two cycles in which every point agreed; reset is
  not checked, and the release's routed netlist was not at hand.

- Mutant 21 of the top's sign-off, the status transfer's request
  synchronizer with its first stage never reset, survives: after an APB
  reset it lets the first snapshot arrive up to one `pclk` cycle sooner,
  within the specification's bound, so no test of the specified behaviour
  can catch it.
- The bench package's constant `STATUS_RESET` is `0x1`, while the
  interface gives `STATUS` a reset value of `0x3`; no test reads the
  constant, and the bench checks `STATUS` against its own expectations.
- The bench runs `apb_reset_snapshot` and `core_reset_ctrl` are in the
  top's bench list only; the lane's sign-off runs the bench without them.
- The first snapshot after a core reset holds zeros, so a zero counter read
  cannot tell it from a late one until a span has been counted. The bound
  on its arrival after a core reset is derived from the handshake and is
  checked at the ports only as far as that allows.
- The edges at which `STATUS.CORE_RESET` sets and the snapshot registers
  clear after `rst_n` falls are derived from the RTL and not checked at the
  ports. The bench reads the registers in a core reset only from 6 `pclk`
  cycles after its start. Every run has `pclk` at 25 ns, where a core reset
  of 8 `clk` cycles already lasts 4.27 `pclk` cycles, so the `pclk` part of
  the core reset's minimum is never the binding one.
The RTL last changed at `6637263` (the specification, RTL freeze).

## Layout

```
rtl/          SystemVerilog, one module per file
tb/           top-level testbench and the SRAM simulation model; tb/probes/ the breakdown build
model/        reference model and the generator of tests/cases/
tests/        test inputs written by the project (tests/cases/) and tests of the model and own checks
constraints/  SDC of each level, both modes
flow/         one Yosys or OpenROAD script per stage, settings by stage and level
scripts/      floorplan and scan check, scan shift and four-state simulations,
              equivalence of a lane netlist to the RTL,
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
Verilog, Python 3 with pytest and KLayout's Python module (`klayout.db`),
GNU make, the sky130A PDK with its SRAM macros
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
(`make own-checks`, the GDS antenna check of both levels among them);
`make signoff SIGNOFF_ARGS=--record` renews
runs/signoff.csv. `make handoff` writes the hand-off views of both levels to
`build/handoff/` (GDS, LEF with antenna areas, Liberty at three corners,
the netlist with and without supply pins, SPEF, and the SDC of each mode
and corner) with a MANIFEST of each view's source database, md5 and commit.
`signoff run signoff/hsr_lane.toml --release` and then the same for
`signoff/manatee_hsr.toml` apply the release bars on a built tree; each
compares its figures with `runs/signoff.csv`. The integration notes say
which view serves which corner and mode.
`python3 scripts/release_equivalence/release_equivalence.py NETLIST` proves
an `hsr_lane` netlist equal to the lane's RTL, register for register; it is
not part of the build or CI, and the record of run s11 gives its run on
release 1.0's lane netlist at `376a5d6`.
`openroad -no_init -no_splash -exit scripts/antenna_probe/probe.tcl` shows
which of a macro pin's antenna statements `check_antennas` reads; it is not
part of the build or CI.
`make pin-tables lane-budgets RUN=<run>` writes the tables of
`doc/generated/` from a routed build. `sh tb/probes/breakdown.sh` counts the
busy cycles without a walk step by cause. Every stage
writes `build/LEVEL/N_stage.odb` and is redone only when the content of one
of its inputs changes. `build/` is not part of the repository.
