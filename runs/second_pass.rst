Runs s2 and s3: tap nets routed, spine tree balanced by script
================================================================

Run s2 takes the top through the whole flow again, from its floorplan, with
the tap nets routed and the spine's tree balanced by ``flow/gate_balance.tcl``.
Its lane is the routed lane of run s1 (the same ECO database), with only the
final stage and the views written again. Run s2 was run stage by stage and
is a trial: the record of this pass is run s3, a ``make signoff`` in a clean
clone. Commits are named where a figure depends on them.

Tap nets
--------

In run s1 the detailed router found no access point on the lanes' centre
clock pins (DRT-0073) and the four tap nets stayed open. A one-lane test
(the lane abstract, one ``clkbuf_16`` beside it, one net) reproduced the
message in 2 s and showed the cause: the router reaches a macro pin by a
short met4 stub and a via4 beside the pin, not by a via on the pin, and the
lane's 1.3 um hole in its met4 blockage left no room for it. With the hole
widened symmetrically, 1.4 um of clearance still failed and 1.5 um routed.

A met5 pad on the lane's pin (commit ``be54d99``) also routed, but broke the
lane's layer limit: the lane's sign-off failed ``routing`` with
``top_layer: 1 nets above met4: clk on met5``. It was taken out again
(commit ``00ef36c``). The lane abstract now cuts its hole as the widest box
around the pin that holds none of the lane's drawn met4, read from an
abstract of every shape (``flow/abstract.tcl``). For the routed lane of run
s1 that box is 1.81 um clear to the west and east, 2.735 um to the south
and 2.15 um to the north, and the one-lane test routes. The lane's keep-out
frame grows from 1.3 to 2.5 um for lanes routed from now on (run s3).

In run s2 the top's detailed route reached all four lane pins with no
violation, and the top's sign-off passed ``routing``, ``lvs`` and
``parasitics`` (the three pending rows of run s1 then failed as rows with
nothing under them, and are removed).

Spine tree
----------

The tree builder balances the spine's 190 gated branches with chains of
delay buffers ahead of the gates. In run s1 the branch means spread from 3.8
to 6.3 ns at the slow corner. ``flow/gate_balance.tcl`` takes those buffers
out (94 on ``clk``; ``pclk`` keeps its own, since taking them out spread
its port registers over 1.43 ns in the first trial), buffers clock sinks
more than 100 um from their driver (63 buffers; one leaf had driven ten
registers 480 um away with 0.71 ns of slew), and then delays each early group
until all stand within 0.1 ns of the latest. The groups are the registers
behind one gate, the ungated registers of one leaf net, each lockup latch,
and each SRAM clock pin (from commit ``873c409``; before that the SRAMs'
pins arrived 1.6 ns early in the routed top).

====================================  =================  =================
slow corner, after the tree stage     run s1             run s2
====================================  =================  =================
spine registers, earliest to latest   3.78 to 6.27 ns    5.04 to 5.76 ns
hold buffers after the tree stage     946                291
====================================  =================  =================

Figures from ``build/manatee_hsr/reports/cts_summary.txt`` (placement
parasitics). Run s2's tree stage is the one before commit ``873c409``.

ECO
---

The ECO's detailed route stopped with DRT-1231 on four reset pins that its
repair had not touched (``status_counters[307]_reg/RESET_B`` and three
more). Routing those nets again in the same session, and then every net,
both kept 550 violations through 64 iterations. The route now runs in a
session of its own (``flow/eco_route.tcl``); after DRT-1231 the next session
starts again from the repaired database and first takes the wires off the
nets of the pins named. On run s2's top that route ended with no violation.
A bound of 600 um on the wire behind one driver (``eco_max_wire_length``)
was tried once: it inserted 977 buffers and the ECO then ran for over 28
minutes in one thread before its route, so it was stopped and is not set.

Sign-off of run s2
------------------

The lane is run s1's layout with the new abstract:
``SIGNOFF PASS hsr_lane: 28 passed``, setup +0.097 ns (ss), hold +0.083 ns
(ff), as in run s1.

The top ends ``SIGNOFF FAIL``: 24 checks pass, DRC and IR among them. The
failed ones are ``routing``, ``lvs`` and ``parasitics``, which fail only
because their pending rows of run s1 now have nothing under them, and
``record``, whose power (175.08 mW) differs from run s1's record
(171.47 mW). Open with their pending rows:

=====================================  ================================  ==========================
check                                  run s1                            run s2
=====================================  ================================  ==========================
setup, ss / hold, ff                   +0.094 / +0.017 ns                +0.211 / +0.037 ns
port skew, clk, ss (0.5 ns)            1.016 ns, 1,769 registers over    0.661 ns, 4 registers over
port skew, pclk, ss (0.75 ns)          0.072 ns                          passes
clock slew, tt (150 ps)                1,139 ps, 8 pins over             202 ps, 5 pins over
signal slew, ss (1.5 ns)               506 pins, worst 5.64 ns           170 pins, worst 3.67 ns
capacitance, ss                        1 pin                             3 pins, worst 198 fF
IR drop (2%)                           0.41%                             0.46%
walk steps per cycle (1.0)             0.990                             0.990
=====================================  ================================  ==========================

The worst slew is now on ``u_span_in.entry`` registers, whose data comes
from the span port on the south edge through 1 mm of wire behind one small
buffer (``wire6588``, a ``clkbuf_1``, in the first routed top of run s2).
``test_mode`` and the SRAMs' ``wmask`` pins left the list: the repair stage
now gives each constant load its own tie cell and buffers inputs under case
analysis.

Own checks of run s2
--------------------

=============================  =================================================
check                          run s2
=============================  =================================================
scan flush, both levels        pass
four-state reset, netlists     pass
flat timing, ss, func/shift    pass, setup +0.060 ns, hold +0.324 ns
flat timing, ff, func/shift    fail, hold -0.022 ns on 16 spine-to-lane inputs
clock figures, ss              fail, skew 2.292 ns (SRAM clock pins at 3.56 ns),
                               insertion 6.142 ns (late arrival)
clock figures, ff              pass, skew 0.768 ns, insertion 2.237 ns
tap spread                     12 ps (ss), 10 ps (ff)
hold-buffer share              lane 1.81%, top 1.38%
utilization                    pass
=============================  =================================================

The flat hold miss is a lane input fed by a spine register
(``lane_alloc_addr[3]_reg`` to ``u_lane0/alloc_addr_in[3]_reg``): the lanes'
fast views give these paths about 60 ps more than flat timing does. The top's
ECO now repairs hold to 0.08 ns (commit ``878a287``). The SRAM pins and the
spine's target, which set the two clock misses, are the subject of commit
``873c409``.

Run s3
------

Run s3 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone, pinned
to eight threads, started at commit ``00ef36c``; later commits that changed
no input of the stages already built were pulled into the clone as it ran.
It has not produced a record, and ``runs/signoff.csv`` still holds run s1:

- The lane was synthesized, placed, routed (0 violations) and taken through
  its ECO and final stage. Its sign-off failed one check, ``clocks``:
  ``port_skew/func/ss_100C_1v60/clk: 0.78561 ns (at most 0.3),
  u_span_queue.entry_next[6]_reg/CLK at 3.873, mean 3.087; 3 of 3369 port
  registers over``. The three registers sit behind a ``sdlclkp_1`` whose
  routed output net carried 64 fF with 0.97 ns of slew. The ECO now gives
  such gates a ``sdlclkp_4`` (commit ``0a12541``); on the lane it upsized
  one gate, and that ECO round's route then ran its full 64 iterations with
  3 to 5 violations left in the second attempt.
- The top's stages did not start: make found no rule for the lane's typical
  and fast views (fixed in ``0a12541``), and two later attempts stopped in
  the lane's ECO on faults of the flow itself, a report path that the
  route wrapper passed unexpanded (ODB-0269) and a wrong site-width lookup
  in the abutting-cell step. Both are fixed (commits ``f0b5f7b`` and
  ``feebc83``); no clean run has yet passed the lane's ECO with them.

So ``make signoff`` has not yet rebuilt both levels from a clean checkout
to a sign-off record, and the SRAM balancing, the spine target and the top
ECO's 0.08 ns hold margin are not yet measured on a routed top.
