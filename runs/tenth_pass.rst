Run s9's lane signed off, and met1 runs lifted off the top's antenna nets
=========================================================================

This record covers run s9 from its restart at ``757e946`` (the record of the resumed run s9)
to the end of its top, and the trials of the top's antenna misses that ran
beside it on the other cores.

The lane's ECO and sign-off (run s9)
------------------------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` was started again at
08:41 in s9's clone, after ``git pull`` to ``81b7db0`` (records only since
``757e946``). It began at the lane's ECO, as the content hashes said it
should. The first round gave the 45 ``clkbuf_4`` leaves whose registers saw
more than 0.2 ns of slew at the slow corner a ``clkbuf_16``. With the
neighbours that detailed placement moved, 67 cells changed, and their 127
nets and 203 nets of 87 abutting cells were routed again. The router began
at 2,626 violations, stood at 75, 18 and 4 through the middle passes, where
each stubborn-tiles pass took about 14 minutes, and ended at 0 after 20
passes and 1 h 57 min (10 h 36 min of processor time). The antenna round
after it found no net over the ratio. The second round changed no clock
buffer and routed one cell in 7 minutes. The final stage ended at about
11:00:

==========================  ================  ================
lane figure (final stage)   s9, first final   s9, after the ECO
==========================  ================  ================
setup, slow                 +0.239 ns         +0.244 ns
hold, fast                  +0.088 ns         +0.038 ns
cell area                   212,118 um2       212,953 um2
hold buffers                1.68%             1.68%
antenna nets                0                 0
router markers after fill   50                48
==========================  ================  ================

The lane's sign-off run that followed (at ``81b7db0``) passed every check
but one item::

   FAIL  clocks       10 of 11 items passed, 399 s
           fail pending/*: nothing fails under the pending row hsr_lane:clocks: remove the row
   ...
   SIGNOFF FAIL hsr_lane (not signed off): 26 passed; failed: clocks; not applicable: lock, frozen, macros, rebuilt, levels, faults, record

Clock slew at the typical corner read 148.83 ps against 150, the worst at
``u_clipper.s8_slot0_present_reg/CLK``, with no pin over (730 pins in the
first sign-off, worst 395.16 ps). The margin is 1.2 ps. Port skew read
0.214 ns at the slow corner against 0.3. Slack read +0.244 ns for setup and
+0.038 ns for hold. DRC, LVS, antenna, electrical, IR, gatesim, coverage and
mutants passed as before. ``fb33b08`` removes the pending row. The lane's
sign-off was run again at 12:07 in s9's clone at ``93d85b4`` with
``make signoff-lane THREADS=7 SIGNOFF_ARGS=--record``, on the same
databases, beside the top's build::

   SIGNOFF PASS hsr_lane: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record

The bench figures that it records for the lane (tested through the top)
give 1 walk step per lane per busy cycle in the workload and five-lines
runs, and 0.406 in the write-heavy run against 0.299 predicted.

Less met1 at the top's global route (trials a3, a3b, a3c)
---------------------------------------------------------

The top's two antenna nets of t13 break the rule on met1 pieces that the
global route lays: its guides held 1,099 met1 runs longer than 100 um
(``global_route_guides.txt``). Three trials repeated t13's global route from
its clock-tree database with less met1:

=====================================  =========  =========  =========  =========
figure                                 t13        a3         a3b        a3c
=====================================  =========  =========  =========  =========
signal layers                          met1-5     met2-5     met2-5     met1-5
met1 adjustment                        0.45       (unused)   (unused)   0.95
met2 to met5 adjustments               .35/.1     .35/.1     .25/.05    .35/.1
overflow, first route                  0          15         85         0
met1 runs over 100 um in the guides    1,099      0          0          232
setup, slow, detailed route            -0.387 ns  -          -          +0.843 ns
hold, fast, detailed route             -0.131 ns  -          -          -0.287 ns
nets over the ratio, detailed route    509        -          -          554
nets over the ratio, after two rounds  2          -          -          1
=====================================  =========  =========  =========  =========

Without met1, the global route overflowed on met4 at the SRAMs' top edges
(a gcell with no met4 capacity beside ``u_sram_link1``'s ``dout0`` pins, for
example), and the stage stops on overflow. With met1 at 0.95, it routed
cleanly and the detailed route had 1.2 ns more setup slack. But after two
antenna rounds the one net left over the ratio was again a reset net on
met1 at ``u_node_port2.link_p1_enable_copy_reg/RESET_B`` (460.3 against 400):
less met1 does not keep such a net off met1. The setting was not taken, and
a3c was stopped in its third antenna round.

Met1 runs lifted off the antenna nets (trial a4)
------------------------------------------------

A diode helps a gate only where it joins the piece of metal at the gate.
The guides of such a net still hold the long met1 run, and the router joins
each round's diode to the net above met1. Trial a4 took t13's detailed route
database (509 nets over the ratio, 112 of them on met1). It rewrote the
guides of those 112 nets, keeping met1 only in the gcells at the ends of each
run and in those that hold a pin, and moved the runs to met2 and met3. It
removed the nets' wires and routed them in the flow's route sessions, which
needed three retries for pins without access points (``DRT-1231`` on reset
pins of nets that were not touched, as in t13's own antenna rounds). The
route ended at 0 violations. 108 of the 112 nets came out under the ratio on
met1, and no other net went over on met1. The other four,
``u_run_merge.g_buffer[3].arriving_data[*]``, went back onto met1 under the
met2 copy of their runs, since the router also uses the layers next to a
guide's (ratios of 913 to 1,841).

Trial a4b ran the stage of ``93d85b4`` (below) on the same database, with
the runs on met3 alone. Its first round lifted the same 280 runs of 112 nets
and routed them to 0 violations, after three retries for pins without
access points. 419 nets stayed over the ratio, as in a4, and 2 of them on
met1. For ``u_run_merge.g_buffer[3].arriving_data[7]`` the router laid
414 um of met1 at y = 1450.27 under a guide that allows only met3 there
(ratio 1,885). ``u_node_port1.depth_p1_addr_copy[0]`` kept 129 um of met1
(481.6). The stage's second round found no run left to lift on either net
and ended. Lifting thus takes 110 of 112 nets off met1. The router does not
treat a guide's layer as a bound, so the rest is left to chance.

``93d85b4`` makes this a stage of the top. It runs after the antenna stage
and again after the ECO (``flow/antenna_lift.tcl``,
``flow/antenna_lift_repair.tcl``), in at most two rounds each
(``antenna_lift_rounds``). It lifts only nets over the ratio on met1, and
takes the runs to met3 alone, with met1 and met2 in the end and pin gcells.
The lane's stages and their inputs are unchanged.

The top of run s9
-----------------

The run's make was stopped at 11:14 in the top's clock tree stage, at the
start of its second minute, and started again at ``93d85b4`` with
``make -k signoff-top own-checks THREADS=8 SIGNOFF_ARGS=--record``, so
that it would take the new stage. The top's stages before the clock tree
(synthesis to detailed placement, 11:06 to 11:11) do not read the files
that changed and were kept. Stage times on eight threads:

==========================  ============  ==========================================
stage                       time          result
==========================  ============  ==========================================
clock tree                  11:14-11:21   setup +0.619 ns, hold +0.050 ns
global route                11:21-11:29   no overflow, 544 nets over the antenna ratio
detailed route              11:29-11:53   0 violations, 488 nets over the ratio
antenna rounds              11:53-12:19   21, then 4, then 2 nets over the ratio
lift after the antennas     12:19-12:24   2 nets on met1 lifted (7 runs), then 0 over
ECO, two rounds             12:24-13:01   9, 1, 0 and 0 nets over the ratio in its rounds
lift after the ECO          13:01-13:02   no net over the ratio, nothing lifted
final                       13:02-13:04   setup +0.069 ns, hold +0.068 ns, 110 markers
==========================  ============  ==========================================

The lift after the antenna stage took ``u_node_port1.depth_p1_addr_copy[1]``
(581.4 against 400 at ``hold6861/A``) and ``net4522`` (663.6 at
``u_node_port2.request_wdata[33]_reg/D``) off met1, and both came out under
the ratio. The ECO began with setup +0.242 ns and hold -0.004 ns on
sign-off's extraction and ended at +0.077 ns and +0.080 ns, with 1,446 hold
buffers (4.78% of the cell area).

The top's sign-off followed at 13:04 (31 minutes, 28 of them in DRC)::

   FAIL  antenna      1 of 2 items passed, 128 s
           fail pending/*: nothing fails under the pending row manatee_hsr:antenna: remove the row
   OPEN  electrical   15 of 19 items passed, 226 s
           fail slew/func/ss_100C_1v60: 25 pins over; worst clkbuf_leaf_34_clk/A 2.331 ns (at most 1.5), ...
           fail slew/func/tt_025C_1v80: 10 pins over; worst clkbuf_leaf_34_clk/A 1.599 ns (at most 1.5), ...
   PASS  slack        42 of 42 items passed, 232 s
   PASS  clocks       16 of 16 items passed, 311 s
   FAIL  gatesim      0 of 24 items passed, 362 s
           fail synth/test=workload: fails from seed2, seed3, ones: %Error: hsr_write_table.sv:210: Assertion failed in hsr_tb.dut.u_u_lane3.u_write_table ...
   PASS  ir           2 of 2 items passed, 566 s
   PASS  lvs          11 of 11 items passed, 1024 s
   PASS  drc          3 of 3 items passed, 1682 s
   SIGNOFF FAIL manatee_hsr (not signed off): 26 passed; failed: gatesim, antenna; open: electrical; not applicable: lock, frozen, rebuilt, faults, record

Setup slack read +0.113 ns at the slow corner and hold slack +0.068 ns at the
fast corner, the IR drop 0.465% (8.364 mV) against 2%, clock slew at the
typical corner 112.7 ps. No net was over the antenna ratio, so the pending
row for antennas was removed (``374ded1``).

Electrical: 25 pins over 1.5 ns at the slow corner, on two nets. 13 are the
inputs of leaf buffers on ``clknet_2_2_0_clk``: one ``clkbuf_16`` of the
spine's tree in the centre gap at (1,629, 1,017) um drives 13 leaf buffers
spread over 560 x 1,200 um of the east half. Its route holds 993 um of met1
and 1,011 um of met2 of its 3.4 mm (its guides hold both layers), although
the clock layers are met3 to met5. The cause is not yet traced. The
other 12 pins are ``place4497/A`` and the eleven antenna diodes on its net,
from a lane output, at 1.552 ns. The global route's repair put those diodes
there, and the ECO's slew rule treats only ``buf`` cells. Every SRAM input
passes. The row stays in ``signoff/pending`` with these figures.

Gatesim: the top's netlist is simulated with the lanes from their RTL, and
the sign-off starts every register at random or at one. The lane registers
its reset on entry without a reset of its own, so in the first cycle the
lane's units read the reset as released, and the write table's check at
``hsr_write_table.sv:210`` judged random state at 7 ns. The lane's own
gate-level runs simulate its netlist, which holds no checks, and passed.
``e2e7ed5`` first armed the checks of the write table, free hand, span queue
and walker with a register under `` `ifndef SYNTHESIS``. The 48 runs passed
with it, and synthesis gave both netlists byte for byte, but sign-off's
design check failed it as code that synthesis and simulation read
differently (``rtl/tool_switches``). Without the switch, the unused register
changed the lane's netlist. ``a1fd290`` therefore returns the RTL to that of
``12d0896`` and has the bench hold every check off (``$assertoff``) until the
reset has been low for two edges. In a session built from the sign-off's own
command files, all 48 runs of the top's synthesised netlist then passed.
With the checks switched on before the first edge, the write table's check
failed at 7 ns, as in sign-off.

Sign-off at ``a1fd290`` and the hand-off views
----------------------------------------------

At 14:00 s9's clone was moved to ``a1fd290``. Synthesis of both levels ran
again, since the RTL files' content hashes had changed twice, and gave
netlists byte for byte equal to s9's, so no later stage ran. The two
sign-off runs were then started side by side, the top's on cores 0 to 7
(``make signoff-top THREADS=8 SIGNOFF_ARGS=--record``) and the lane's
20 seconds later on cores 8 to 14 (``THREADS=7``)::

   SIGNOFF PASS hsr_lane: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
   SIGNOFF FAIL manatee_hsr (not signed off): 26 passed; failed: lvs, levels; open: electrical; not applicable: lock, frozen, rebuilt, faults, record

The top's gatesim passed, 24 of 24 items. Its LVS gave an error on the
lane (``inside/hsr_lane: nothing shows that this macro is clean``), and
levels failed (``hsr_lane: no run of its own has judged this GDS``). Both
runs used the lane's sign-off folder at once: when the top's run began, it
held a lane run that had been stopped a minute before, with no verdict,
and the lane's new run emptied it 20 seconds later. The top's first run,
at ``93d85b4``, passed LVS with the lane's passing run in place. With the
lane's passing run of ``a1fd290`` in its folder, ``signoff run
signoff/manatee_hsr.toml --only lvs,levels -j 8 --out
build/signoff/manatee_hsr_lvs`` then gave::

   PASS  lvs          11 of 11 items passed, 872 s
   PASS  levels       1 of 1 items passed, 0 s

A partial run is no verdict, so the top's full sign-off was run once more
at ``a1fd290`` at 15:20, alone, on cores 0 to 13
(``make signoff-top THREADS=14 SIGNOFF_ARGS=--record``), with the lane's
passing run in place::

   PASS  gatesim, mutants, ir, lvs (1168 s), drc (2127 s), levels and 22 more
   OPEN  electrical   15 of 19 items passed
   SIGNOFF OPEN manatee_hsr (not signed off): 28 passed; open: electrical; not applicable: lock, frozen, rebuilt, faults, record

``runs/signoff.csv`` holds the figures of this run and of the lane's run at
``a1fd290``. Electrical stayed open with the same 25 pins. DRC
took 48 minutes this time, against 28 in the first run.

``make handoff`` at ``a1fd290``, on a clean tree of s9's clone, wrote the 38
views of both levels without building anything again. The listing begins::

   commit a1fd29077cc6f51399678d59cf41b3b8a0bcf3e5
   tree clean

   sources
     a67910b69e7ec706310bfb8663f606e0  build/hsr_lane/12_final.odb
     b72a5a0a0ea8c39c20ace66972a18486  build/manatee_hsr/12_final.odb

The pin and budget tables of doc/generated were written from s9's build by
``make pin-tables lane-budgets RUN=s9``.

Run s9 against run s4
---------------------

Run s4 (``2db953c``) was the last complete ``make signoff`` before the
closure pass (the record of runs s3b to s4). The own checks of s9 ran in the same
make, at ``93d85b4``, on the final databases.

========================================  ========================  ==========================
figure                                    run s4                    run s9
========================================  ========================  ==========================
lane verdict                              SIGNOFF PASS              SIGNOFF PASS
top verdict                               SIGNOFF FAIL              SIGNOFF FAIL
lane setup / hold (sign-off)              +0.074 / +0.087 ns        +0.244 / +0.038 ns
top setup / hold (sign-off)               -0.468 / +0.080 ns        +0.113 / +0.068 ns
flat setup, func, slow corner             -0.738 ns                 -0.026 ns (3 port paths)
flat hold, func, fast corner              +0.021 ns                 +0.038 ns
skew, slow / fast corner                  1.320 / 0.431 ns          0.825 / 0.500 ns
insertion, slow corner                    5.984 ns                  5.935 ns
tap spread, slow corner                   19 ps                     69 ps
clock slew at typical, top                181.4 ps (4 pins over)    112.7 ps
pins over 1.5 ns at the slow corner, top  241                       25
hold buffers, lane / top                  1.87% / 2.52%             1.68% / 4.78%
IR drop, lane / top                       0.008% / 0.46%            0.007% / 0.465%
walk steps per busy cycle                 0.990                     1.000
antenna nets, top (final stage)           0                         0
========================================  ========================  ==========================
