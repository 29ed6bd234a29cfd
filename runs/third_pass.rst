Runs s3b to s4: sighted ECO repair, spine tree by midrange, clean record
========================================================================

Runs s3b to s3e take the top again from its clock tree stage, each with the
flow of one commit, in the working build; their lane is run s1's routed
lane with the views of run s2. Run s4 is the record of this pass: ``make
signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone, pinned to eight
threads. Commits are named where a figure depends on them.

=====  ====================  ==================================================
run    flow                  change against the run before
=====  ====================  ==================================================
s3b    ``d22f557``           ECO reroutes abutting cells' nets, routes in up
                             to five sessions (the top of run s2's flow after
                             ``873c409`` and ``878a287``)
s3c    ``de8b971`` with the  ECO repairs over a placement estimate beneath
       midrange balance      the extraction; spine groups balanced by the
                             middle of their range; far-load buffers within
                             400 um stand beside the driver
s3d    ``2db953c``           far registers join a nearer leaf net of their
                             own gate; ECO reloads parasitics after upsizing
                             a clock gate
s3e    ``2db953c`` with a    far-load buffers within 600 um stand beside the
       wider reach           driver as a ``clkbuf_16``; not committed
s4     ``2db953c``           clean ``make signoff``, both levels
=====  ====================  ==================================================

The ECO's blind repair
----------------------

In run s3b the top's setup at sign-off fell to -0.684 ns (47 endpoints, from
``run_ready`` to ``u_run_merge.g_buffer[3].read_pointer[2]_reg``) and slew at
the slow corner rose to 252 pins, the worst 4.906 ns. The path shows why:
``input4608``, a ``buf_4`` at the south edge, drove 1.25 mm of wire to the
spine strip with 1.30 ns of slew after routing, inside the 1.5 ns limit but
within the ECO's 10% margin. The ECO's second round put a ``clkbuf_2``
(``wire7144``) 280 um up that net; the rest of the wire, 285 fF, then had
2.33 ns of slew and 1.89 ns of delay. With only the extraction loaded, the
resizer has no parasitics for the nets it makes (EST-0027) and sizes new
buffers for their pins alone. Every one of the worst slew pins of run s3b
sat behind such a buffer (``wire7136`` to ``wire7144``).

The ECO now estimates parasitics from placement first and reads the
extraction over them (commit ``de8b971``). A probe on run s3b's routed top
showed the mix: nets in the extraction keep its values (247 fF on
``input4608``'s net), and a net that a repair changes or makes is estimated
again (a probe buffer's new net: 102 fF). Swapping a clock gate's master
leaves the estimate stale, and the resizer then stops with EST-0104; this
stopped the lane's first ECO round in the first attempt of run s4, and the
ECO now loads both again after upsizing a gate (commit ``2db953c``).

Spine tree
----------

``flow/gate_balance.tcl`` delays each group of the spine's tree until it
stands with the latest. A group counted by its mean, and one gate's group
(``u_node_port0.u_p1_capture_gate``) held nine registers behind a far-load
buffer that arrived 0.3 to 0.5 ns after its near registers, so that in run
s3b they stood 0.652 ns after the mean arrival (port skew limit 0.5 ns).
Groups now count by the middle of their range (run s3c).

The far-load buffers stood at their cluster, so the driver's net kept the
long wire: in run s3b a ``clkbuf_16`` drove 450 um of wire and its near
registers had 188 ps of clock slew at typical. In run s3c the buffer stood
beside the driver for clusters within 400 um, and the tree builder's longest
case then showed what that cannot cover: a register 1.5 mm from its driver,
a ``clkbuf_16`` of the tree's second level, whose buffer then drove the
whole 1.5 mm (72 pins over the clock slew limit, the worst 637 ps at
typical). Since run s3d a far register first moves to the nearest leaf net
of its own gate (or of the root) whose driver lies within 100 um (20
registers moved); only the rest get a buffer.

Sign-off of runs s3b to s3d (top)
---------------------------------

=====================================  ====================  ====================  ====================
check                                  run s3b               run s3c               run s3d
=====================================  ====================  ====================  ====================
setup, ss (0 ns)                       -0.684 ns, 47 miss    +0.105 ns             -0.007 ns, 1 miss
hold, ff (0 ns)                        +0.081 ns             +0.085 ns             +0.079 ns
port skew, clk, ss (0.5 ns)            0.652 ns, 9 over      0.528 ns, 6 over      passes
clock slew, tt (150 ps)                188 ps, 5 pins        637 ps, 72 pins       190 ps, 6 pins
signal slew, ss (1.5 ns)               252 pins, 4.906 ns    242 pins, 2.132 ns    325 pins, 2.372 ns
signal slew, tt (1.5 ns)               59 pins, 2.803 ns     passes                10 pins, 1.552 ns
capacitance, ss                        9 pins, 263.8 fF      passes                passes
power (record 171.47 mW)               175.70 mW             176.38 mW             175.59 mW
DRC, LVS, routing, parasitics, IR      pass                  pass                  pass
=====================================  ====================  ====================  ====================

Each run's ``signoff run signoff/manatee_hsr.toml`` ended ``SIGNOFF FAIL``,
with ``record`` failed on power against run s1's record in all three. The
miss of run s3d is ``scan_en`` to ``u_apb_regs.u_response_gate.u_cell/SCE``
at the slow corner. The slew pins of runs s3c and s3d are the eight SRAMs'
address pins (up to 1.66 ns in run s3c) and ``u_span_in.entry`` registers
behind long wires from the south edge; the tree at typical misses on
``lane_rd_data[9]_reg`` and its neighbours, whose gate's far cluster lies
450 um out and had its buffer at the cluster.

Own checks of runs s3b to s3d
-----------------------------

=============================  ====================  ====================  ====================
check                          run s3b               run s3c               run s3d
=============================  ====================  ====================  ====================
flat timing, ss, func          fail, -0.947 ns       fail, -0.061 ns       fail, -0.188 ns
flat timing, ff hold           pass, +0.040 ns       pass, +0.030 ns       pass, +0.020 ns
skew, ss (0.8 ns)              fail, 1.270 ns        fail, 1.211 ns        fail, 1.097 ns
insertion, ss (6.0 ns)         pass, 5.975 ns        fail, 6.081 ns        pass, 5.913 ns
tap spread, ss (150 ps)        20 ps                 49 ps                 15 ps
=============================  ====================  ====================  ====================

Shift mode passed flat timing in all three, and the scan flush, four-state
reset, hold-buffer share (top 1.65% in run s3d) and utilization passed. In
run s3d the flat setup miss is ``lanes_ready_reg`` in the spine to lane 3's
write-table clock gates, through four buffers in the spine and three in the
lane (the path's views met); the slow-corner skew is set by SRAM clock pins
(``u_sram_link2`` ``clk0`` at 4.535 ns), against the latest lane register
at 5.632 ns. At the fast corner the skew is 0.378 ns.

Run s3e
-------

Run s3e tried to take the 450 um cluster of ``lane_rd_data[9]_reg``'s gate
off the driver's net as well: far-load buffers within 600 um (400 um in run
s3d) stood beside the driver, as a ``clkbuf_16``. Sign-off then passed
``slack`` (setup +0.099 ns, hold +0.080 ns) but clock slew at typical grew to
63 pins, the worst 503 ps on ``lane_rd_data[111]_reg``, and port skew came
back (0.580 ns, 3 registers over); signal slew at the slow corner was 294
pins, the worst 1.917 ns. The change was worse on the tree's two checks
than run s3d and was not committed; the flow stays as in run s3d. The own
checks were not run on run s3e.

Run s4
------

Run s4 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone
of commit ``2db953c``, pinned to eight cores. A first attempt at commit
``de8b971`` stopped in the lane's first ECO round with EST-0104 (above); the
attempt before it, at ``d22f557``, was stopped in the lane's detailed route
once run s3b had shown the ECO's blind repair.

The lane was synthesized, placed and routed to 0 violations in 80 minutes.
Its first ECO round routed clean, then its antenna check found one net,
and the route after the diode began again at 727 violations and took 17
optimization iterations, about 50 minutes, to reach 0. The second round,
the final stage and the three views followed, then the top from its
synthesis to GDS in about 35 minutes, both sign-off runs and the own
checks. ``runs/signoff.csv`` is the record that this run wrote.

Sign-off of run s4
~~~~~~~~~~~~~~~~~~

The lane ends ``SIGNOFF PASS hsr_lane: 27 passed``. It is the first lane
routed with the 2.5 um keep-out frame to pass: port skew 0.225 ns (limit
0.3 ns; run s3 missed at 0.786 ns before the ECO upsized weak clock gates,
one gate here), clock slew 142 ps at typical, setup +0.074 ns, hold +0.087
ns, IR drop 0.0076%, 26,389 placed cells at 67.3% utilization.

The top ends ``SIGNOFF FAIL manatee_hsr (not signed off): 26 passed;
failed: slack; open: clocks, electrical, goals``. DRC, LVS, routing,
parasitics, antennas, IR (0.458%), port skew (0.442 ns) and hold at every
corner (+0.080 ns) pass.

=====================================  ============================================
check                                  run s4, top
=====================================  ============================================
setup, ss (0 ns)                       -0.468 ns, 4 endpoints, 1.862 ns in all
hold, ff (0 ns)                        +0.080 ns
port skew, clk, ss (0.5 ns)            0.442 ns, passes
clock slew, tt (150 ps)                181 ps, 4 pins
signal slew, ss (1.5 ns)               241 pins, worst 1.742 ns
power                                  175.69 mW
=====================================  ============================================

The setup miss is ``scan_en`` to the clock gates' ``SCE`` pins: the port's
net reaches ``u_apb_regs.u_ctrl_gate`` through nine buffers that repair
built, 6.76 ns after the port, against a budget that the port's input
delay leaves. Run s3d missed the same path by 0.007 ns. The clock slew
misses are spine registers on gate nets with far clusters
(``lane_rd_data[126]_reg``), and the slew misses are, as in run s3d,
registers fed from the south edge and the SRAMs' address pins.

Own checks of run s4
~~~~~~~~~~~~~~~~~~~~

=============================  =================================================
check                          run s4
=============================  =================================================
scan flush, both levels        pass (lane 1,749 shifts, top 2,342)
four-state reset               pass, RTL and final netlists of both levels
flat timing, ss, func          fail, -0.738 ns on four ``scan_en`` paths under a
                               maximum delay; -0.255 ns on 96 ``clk`` paths
flat timing, ss, shift         pass, setup +15.220 ns, hold +0.368 ns
flat timing, ff, func/shift    pass, hold +0.021 ns
clock figures, ss              fail, skew 1.320 ns (SRAM clock pins from
                               4.379 ns); insertion 5.984 ns, tap spread 19 ps
clock figures, ff              pass, skew 0.431 ns, insertion 2.213 ns,
                               tap spread 9 ps
hold-buffer share              lane 1.87%, top 2.52%
utilization                    pass, lane 67.3%, top 13.5%
=============================  =================================================

``make signoff`` therefore ended with an error from ``own-checks``, as it
does on any miss (it runs with ``-k``, so every check ran). The top's
routed, filled layout of run s4 is ``runs/top_route.png``.
