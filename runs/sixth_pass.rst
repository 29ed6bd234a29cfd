Run s6: the lane's smaller clock tree, and trial x2
===================================================

Trial v11 of the previous pass (the record of run s5) built the lane's tree
with ``clkbuf_4`` sink clusters of 25, ``clkbuf_8`` level buffers and no
dummy loads. It took 6,500 um2 out of the lane and converged faster in the
detailed route, but its register arrivals at the slow corner spread from
2.029 to 2.907 ns, against 2.369 to 3.045 ns for the committed tree.

Early registers of v11
----------------------

The arrivals of v11 at global route, read per register at the slow corner
in 0.1 ns bins, show that the spread rests on six registers::

   2.0 ns     3   u_clipper.s7_node_b_rounded[12]_reg (2.029),
                  u_write_table.fill_pending_reg (2.042),
                  u_span_queue.line_used[1]_reg (2.068)
   2.3 ns     3   decide_addr[0], [4], [5]_reg (2.371)
   2.4 ns    56
   2.5 ns   529
   2.6 ns  1477
   2.7 ns  1006
   2.8 ns   362
   2.9 ns     6   u_free_hand.entry_addr[*]_reg, latest 2.907

Without those six the registers lie between 2.419 and 2.907 ns. Each of
them hangs on a net of the tree close to an upper-level buffer. The
branch balance of ``flow/cts.tcl`` evens out gated branches only, by their
mean, and leaves single registers as they are.

Fix
---

Committed in ``cb534fb``: the lane's tree takes v11's settings, and
``flow/cts.tcl`` gives every register that arrives more than
``register_balance_window`` (0.25 ns at the lane) before the mean a
``clkbuf_2`` ahead of its clock pin, one a pass. From run s5's placement
(trial w1, then run s6, which repeated w1 to the figure) the first pass
buffered nine registers and the second found none:

==========================  ================  ================  ================
lane at global route        s5 (``a7e6a5c``)  v11               s6 (``cb534fb``)
==========================  ================  ================  ================
cell area                   218,010 um2       211,512 um2       211,611 um2
setup, slow corner          +0.006 ns         +0.034 ns         +0.039 ns
hold, slow corner           +0.072 ns         +0.139 ns         +0.109 ns
hold, fast corner           +0.083 ns         +0.094 ns         +0.081 ns
hold buffers                305, 1.40%        348, 1.65%        357, 1.69%
overflow                    0                 0                 0
antenna nets left           162               138               144
register arrivals, slow     2.369 - 3.045 ns  2.029 - 2.907 ns  2.426 - 2.904 ns
register arrivals, fast     0.936 - 1.183 ns  0.799 - 1.135 ns  0.937 - 1.134 ns
==========================  ================  ================  ================

The lane's detailed route
-------------------------

Run s6 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean
clone of ``cb534fb``, pinned to eight cores. Its lane repeated w1 to the
figure up to global route. The detailed route began at 06:54:

=========  ======  ======  ======  =====  =====  =====  =====  =====  =====  =====  =====
iteration  0       1       2       3      4      5      6      7      8      9      10
=========  ======  ======  ======  =====  =====  =====  =====  =====  =====  =====  =====
s5         19,246  12,375  12,161  5,052  2,446  1,795  1,487  1,385  1,166  993    718
s6         17,512  11,661  10,574  4,063  1,744  1,025  671    570    549    491    328
=========  ======  ======  ======  =====  =====  =====  =====  =====  =====  =====  =====

The router's congestion map of the lane after global route (trial w1's
database routed again with the stage's layer adjustments, dumped in 50 um
bins) shows the lane full throughout, not in one spot: the most used
gcell in nearly every bin is at 97 to 100% of its adjusted capacity and
the bins' means lie between 80 and 98%, except along the north edge.
Cell density is highest in the pin row, 89 to 97% in the bins along the
south edge, where the port registers stand.

When the first route reached 0 violations (iteration 27, at about 08:55),
the antenna check found 121 nets, and repair placed 495 diodes. The route
after them began again from the global route's guides, at 14,625
violations, and converged again from there: 0 violations after
iteration 34, at about 11:50, nearly three hours after the diodes. The
antenna check then found 7 nets, repair placed 34 diodes, and the third
route began again from the guides at 3,150 violations (1,885 and 1,547
after its next two iterations). Each route after diodes reads all 205,803
guides and runs pin access for every instance: it is a full route, though
the repair moved only the 162 cells that it placed or shifted.

Run s6 was still in that third route when this record was written. It has
no routed lane yet, no top and no sign-off, and ``runs/signoff.csv`` stays
run s4's.

A trial (a1) on the top's routed database of trial x2 took the other way
round: antenna repair inside an incremental global route, in the manner of
the ECO (the wires of the changed cells' nets removed, the rest kept), then
the detailed route in a session of its own. Repair placed 7 diodes on 5
nets and the incremental route ended without GRT-0264, but the detailed
route session, on two threads, ended after 13 minutes without writing its
database; its cause was not traced, so nothing of it is committed.

Trial w2 repaired the lane's antennas on its final global route with
jumpers alone (``repair_antennas -jumper_only``, three iterations), which
move no cell. Of the 258 nets over the limit with the 30% margin, 28 took a
jumper and the rest found no room on met3 and met4; 135 nets stayed over the
limit itself, against 144 without, so the change was dropped and w2's
detailed route stopped at its start.

Top on the new lane (trials x2 to x5)
-------------------------------------

Trial x2 builds the top of ``cb534fb`` from run s5's synthesized netlist on
lane views written from w1's database at global route (Liberty at three
corners from placement parasitics, and the LEF), on seven threads, with the
ECO change of trial x1 (antennas repaired ahead of the slew repair, 30%
slew margin). Its lanes' views put the lane's registers 2.282 to 2.687 ns
behind the clock pin, and the H-tree reached the taps at 2.005 to 2.010 ns
at the tree stage.

==========================  ===========  ===========  ============
top, trial x2               clock tree   global       detailed
                                         route        route
==========================  ===========  ===========  ============
setup, slow corner          +0.571 ns    +0.212 ns    +0.171 ns
hold, fast corner           +0.033 ns    -0.041 ns    -0.019 ns
hold buffers                991, 3.60%   1,300,       1,300, 4.37%
                                         4.51%
overflow                    n/a          0            n/a
router violations           n/a          n/a          0
antenna nets left           n/a          575          5
==========================  ===========  ===========  ============

The detailed route took 59 minutes, and its antenna round found 30 nets,
against 493 in trial x1. x2's first ECO round then stopped in the router::

   eco: 571 cells changed, 1215 of their nets and 438 nets of 527 abutting cells rerouted
   [ERROR GRT-0264] Segment 1 of net port_repeater_net_31 is not a horizontal/vertical line or via.

The antenna repair ahead of the slew repair had run on the detailed wires
before the incremental global route began, which the router's incremental
mode does not take. The change is not committed.

Clock arrivals of the routed top
--------------------------------

The spine's registers, read per group (a clock gate with its registers, the
ungated registers of one leaf net, or an SRAM clock pin) at the slow corner
from x2's routed database and the first ECO round's extraction, lie from
4.431 to 5.400 ns, the node ports' read-data capture registers earliest
and the run merge's buffers latest. At the tree stage they lay from 4.801
to 5.362 ns, and the spine balance had already left the spine 0.214 ns
after its target (4.956 against 4.742 ns), since the gate balance aims
every group at the latest one. The lanes' registers, taken as tap arrival
plus the lane view's range, lie from 4.180 to 4.618 ns, so the two levels
together span 1.22 ns against the 0.8 ns skew target.

``flow/eco_clock.tcl`` balances the routed tree in each ECO round on that
round's extraction. The four lanes are delayed together by a delay cell
ahead of the H-tree's root buffer, which the spine's tree does not pass,
so the tap spread stays as routed. Each spine group whose earliest
register stands more than ``eco_clock_window`` (0.65 ns) before the
latest register of either level gets a delay cell ahead of its gate (or a
buffer, for ungated registers and SRAM pins), as long as its latest
register stays below that latest one. Scan lockup latches take no part,
since the skew figure counts edge-triggered registers and SRAM pins.
Trial x3 ran both ECO rounds on x2's routed database with it, without x1's
ECO change:

============================  ==============  ==============  ==============
x3, slow corner               routed          ECO round 1     ECO round 2
============================  ==============  ==============  ==============
spine groups                  4.431 - 5.400   4.579 - 5.355   4.604 - 5.361
taps                          1.90 - 1.93     2.44 - 2.47     2.44 - 2.47
lanes, tap plus view          4.180 - 4.618   4.718 - 5.154   4.718 - 5.154
both levels                   1.220           0.776           0.757
cells added                   n/a             1 and 73        11
setup                         n/a             -0.083          +0.103
hold, slow / fast             n/a             +0.301/+0.080   +0.304/+0.080
router violations             n/a             0               0
antenna nets                  n/a             1               1
============================  ==============  ==============  ==============

The figures for both levels rest on the lane views of w1's global route,
not on a routed lane, so they are estimates; the project's own clock
figures script, which times both levels flat, needs routed lanes and was
not run on x3.

Slew on the lanes' read-data wires
----------------------------------

After x3's second round, six nets still exceed the 1.5 ns slew limit at
the slow corner (1.513 to 1.556 ns), each from a ``buf_4`` in the spine to
a lane's ``rd_data`` pin about 880 um away with 0.29 pF of wire, and one
SRAM output drives 30 fF against 28. The resizer's repair judges a driver
by the slew at its own pin and leaves what the wire adds on the way to the
loads: 64 buffers have loads above 1.35 ns. The ECO now gives each buffer
whose loads see more than ``eco_load_slew_limit`` (1.35 ns at the top) the
next stronger buffer of its family before the repair. Trial x4 repeats x3
with that change.

x4's first round gave 113 buffers a stronger one and its second 12. After
it, no net exceeds the slew limit and ``u_sram_link2.u_macro/dout0[14]``
still drives 30 fF against 28 fF, into a ``clkbuf_2`` that the resizer had
placed 61 um away. An SRAM output over its capacitance limit now gets a
``buf_4`` beside its pin (``eco_macro_output_buffer``). Trial x5 ran one
more ECO round with it on x4's result. Read on each round's extraction with
the stage's parasitics, at the slow corner for setup and the fast one for
hold:

====================================  ==============  ==============  ==============
top                                   x3, round 2     x4, round 2     x5, round 3
====================================  ==============  ==============  ==============
setup                                 +0.147 ns       +0.130 ns       +0.130 ns
hold                                  +0.080 ns       +0.077 ns       +0.080 ns
pins over the slew limit              6 (12 diodes    0               0
                                      each on the
                                      worst nets)
pins over the capacitance limit       1               1               0
router violations, antenna nets       0, 1            0, 0            0, 0
spine groups (ns)                     4.604 - 5.361   4.612 - 5.371   4.612 - 5.371
lanes, tap plus view (ns)             4.718 - 5.154   4.728 - 5.157   4.728 - 5.157
====================================  ==============  ==============  ==============

Committed in ``282a0f1``. All figures for both levels rest on lane views
from a global route, so they are estimates, and none of x2 to x5 reached a
final stage or sign-off: no routed lane and no lane GDS existed for them.
