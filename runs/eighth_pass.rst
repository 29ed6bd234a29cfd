Runs s8 and s9: antenna diodes in the rows' gaps, and the top's skew
=====================================================================

Run s7 (see the record of run s7) routed the lane of ``09df54a`` to 0 router
violations with 121 nets over the antenna ratio, 107 of them on met3. Its
first antenna round, ``repair_antennas`` on the routed database with a 10%
margin, placed 495 diodes, legalized them by moving their neighbours,
rerouted 1,402 nets and began the detailed route at 10,417 violations.
This record covers the trials that led to ``a2bd006`` and the clean runs
started since.

Antenna trials at global route
------------------------------

Each trial ran the global route stage of the lane from run s7's clock tree
database (``9_cts.odb``, identical in content to that of later commits) in
a build folder of its own. "Nets over" counts the nets that
``check_antennas`` finds over the ratio on the global route's wires after
the repair.

=====  ==================================  ======  ======  ===========  =========  ==============
trial  repair after the global route       diodes  jumps   nets over    overflow   setup at GR
=====  ==================================  ======  ======  ===========  =========  ==============
s7     none                                0       0       144          0          +0.039 ns
a5     repair_antennas, 5 iterations, 30%  516     24      n/a          GRT-0232   stopped
g1     repair_antennas -jumper_only, 10%   0       9       137          0          not read
g3     repair_antennas, 1 iteration, 0%    226     8       n/a          152        stopped
g4     repair_antennas, 1 iteration, 10%   295     11      n/a          GRT-0232   stopped
g5     flow/free_diodes.tcl, 40 um reach   167     0       11           0          +0.018 ns
=====  ==================================  ======  ======  ===========  =========  ==============

Jumpers lift a wire to the next layer of its own direction. The lane
routes on met1 to met4, and met3, on which 107 of s7's 121 nets break the
rule, has no layer above it that runs the same way inside the lane, so
the router found a jumper for 9 of 158 violations (g1). In a5, g3 and g4
the repair legalized its diodes beside the gates by moving the cells
around them, and the full route of the repaired netlist, which the lane
takes after timing repair, overflowed.

``flow/free_diodes.tcl`` reads the gate pins over the ratio from the
check's report and puts one ``diode_2`` in the nearest gap of the rows
beside each, at most 40 um from it, moving no cell; only the diodes' nets
are then routed again, incrementally. In g5 the 167 diodes stood 0.8 to
38.9 um from their gates (median 3.1 um, 35 beyond 10 um), every pin
found a gap, and the global route ended with no overflow and 11 nets over
the ratio on its wires.

Antenna round after the detailed route
--------------------------------------

Trial a9 ran the antenna stage of ``a2bd006``'s flow on run s7's first
detailed route (121 nets over the ratio, 143 gate pins): 143 diodes, 0.8
to 34.6 um from their gates (median 3.0 um), and 121 nets rerouted with no
neighbour's net. The router's first pass ended at 6,420 violations
(10,417 in s7's round of 495 diodes and 1,402 nets), then 4,173, 3,300,
2,918 and 2,519 after the next four passes. The trial was stopped after
75 minutes on seven threads shared with other runs: a round after the
detailed route stays slow on the lane even when it moves no cell, and the
protection has to come before the first detailed route, as in g5.

Skew at the top (trial t4)
--------------------------

Trial t4 (the record of run s7) measured 0.927 ns of skew at the slow
corner with the project's clock figures script. A dump of the arrival
at each of the spine's 4,715 flip-flop clock pins (the 16 SRAM clock pins
left out), read in the same flat session, shows the spine's spread set by
five registers; the other 4,710 lie between 4.861 and 5.462 ns, and the
lanes' registers between 4.922 and 5.538 ns:

=================================================  ========  ==================================
register                                           arrival   behind
=================================================  ========  ==================================
``u_node_port3.busy_strobe_reg``                   4.721 ns  four delay cells, ``clock_reach_175193``
``u_node_port2.link_p1_addr_copy[7,8]_reg``        4.797 ns  ``clock_reach_195195``
``u_run_merge.g_buffer[1].arriving_data[17,18]``   5.648 ns  four delay cells after ``clkbuf_leaf_42_clk_regs``
=================================================  ========  ==================================

The late pair's leaf buffer arrives 1.412 ns after the level-4 buffer
that drives it (``clkbuf_4_6_0_clk_regs``, ten loads, 0.431 pF); which
wire of that net takes the time has not been traced. The five outliers
are the only registers outside a window of 0.8 ns. The ECO's clock
balance moves each group by one delay cell a round and never past the
latest register; at the start of t4's second round its log read the
spine at 4.701 to 5.649 ns and delayed 186 groups, and no round followed
to measure them. ``a2bd006`` gives the top a third ECO round.

Trial t5 ran that third round and the final stage on t4's database (four
threads). The round added a fine cell ahead of the H-tree root, since its
lane views put the lanes' registers at 4.844 to 5.453 ns, and delayed 43
spine groups. The flat clock figures then read:

=================  ==========  ==========  =======
slow corner        t4          t5          limit
=================  ==========  ==========  =======
skew               0.927 ns    0.971 ns    0.8 ns
insertion          5.930 ns    5.978 ns    6.0 ns
tap spread         0.117 ns    0.118 ns    0.150 ns
spine              4.721 to    4.722 to
                   5.648 ns    5.647 ns
lanes              4.922 to    5.077 to
                   5.538 ns    5.694 ns
=================  ==========  ==========  =======

The round moved the lanes 0.155 ns later, past the spine's latest
register, and neither outlier: the third round is dropped again, and the
last round instead treats single registers.

Single registers in the last ECO round
--------------------------------------

In the last round ``flow/eco_clock.tcl`` now reads each spine flip-flop's
arrival before its edits. A register later than the lanes' latest by
more than 0.05 ns, behind a chain of delay cells that clock nothing else,
has the chain's first coarse cell made a fine one. A register earlier than
``eco_clock_outlier_window`` below the latest (after that trim, and
counting a delay that the round gave its group by its estimate) gets a
delay cell of its own on its clock net. Trials t6 and t7 ran t4's second
round again with this, from t4's first-round database and extraction,
and then the final stage, on four threads.

=================  ==========  ==========  ==========  =======
slow corner        t4          t6          t7          limit
=================  ==========  ==========  ==========  =======
outlier window     n/a         0.72 ns     0.68 ns
skew               0.927 ns    0.817 ns    0.739 ns    0.8 ns
insertion          5.930 ns    5.815 ns    5.812 ns    6.0 ns
tap spread         0.117 ns    0.116 ns    0.114 ns    0.150 ns
spine              4.721 to    4.721 to    4.797 to
                   5.648 ns    5.462 ns    5.462 ns
lanes              4.922 to    4.922 to    4.922 to
                   5.538 ns    5.538 ns    5.536 ns
skew at ff         0.288 ns    0.284 ns    0.265 ns    0.8 ns
setup, final       +0.087 ns   +0.087 ns   +0.083 ns
hold, final        +0.063 ns   +0.064 ns   +0.063 ns
hold buffers       5.48%       5.48%       5.48%       8%
router markers     98          94          94
antenna nets       1           1           1
=================  ==========  ==========  ==========  =======

Setup, hold, hold buffers, router markers and antenna nets are the final
stage's own figures; the router markers are those of its check after
fill, not traced. None of t5 to t7 was given to ``signoff``, and flat
timing, scan, the hold share and IR were not run on them.

In t6 the round made two coarse cells fine, which brought the two
run-merge registers from 5.648 to 5.462 ns and the insertion from 5.930
to 5.815 ns. It read the lanes' latest register from their views at
5.489 ns, 0.049 ns earlier than flat timing, so its floor stood at
4.769 ns; ``u_node_port3.busy_strobe_reg``, which it read at 4.723 ns,
was 0.046 ns under it, less than the half of a fine cell that the rule
asks, and stayed. t7 widens the margin with a window of 0.68 ns: the
round gave that register a delay cell of its own, and the earliest
register is now ``u_node_port2.link_p1_addr_copy[8]_reg`` at 4.797 ns.
``481ac4f`` takes the rule and the window of t7 and returns the top to
two ECO rounds. The margin under the skew limit, 0.061 ns, rests on the
lanes' views reading their latest register about 0.05 ns early.

Runs
----

Run s8 was ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean
clone of ``567ea05``, started at 21:33. It was stopped at 22:17 in the
lane's first detailed route, when trial g5 showed the diodes at global
route, and run s9, the same command in a clean clone of ``a2bd006``, was
started at 22:18 on cores 0 to 7.

Sign-off's layout and timing checks on t7
-----------------------------------------

``signoff run signoff/manatee_hsr.toml --only layout,timing`` on t7's
final database (lane views of run s6's lane after trial a3's first ECO
round) gave ``SIGNOFF FAIL``: 13 checks passed (grid, macros, power,
parasitics, slack, corners, placement, clocks, constrained, sdc,
exceptions, ir, routing), antenna failed and electrical stayed open on its
pending row. The function, logic, decks and project groups were not run.
Setup slack read +0.025 ns and hold +0.063 ns.

* antenna: one net, ``net3731`` on met1 at
  ``u_node_port1.link_p1_enable_copy_reg/RESET_B``, ratio 424 against 400,
  the net that the final stage also counted.
* electrical: 6 pins over 1.5 ns at the slow corner in each mode, the
  worst ``u_sram_link3.u_macro/addr0[8]`` at 1.590 ns, then addr0[3] of
  link3 (1.339 ns), addr0[3] of link2 (1.263 ns) and addr0[6] of link3
  (1.253 ns), and ``gate_delay_3625566/A`` at 1.538 ns. The SRAM nets are
  driven by the per-macro address copy ``link_p0_addr_copy[*]_reg``
  (``sdfrbp_1``), which stands 238 to 284 um from the macro's pin, beside
  the two other registers that its net feeds (``reading_address[*]_reg``
  and the scan input of another register): the placement that puts a
  macro's input register beside its pins takes only a register that
  drives the macro alone. ``gate_delay_3625566`` is a delay cell of the
  ECO's clock balance on ``clknet_4_6_0_clk_regs``, 1,255 um from that
  net's driver ``clkbuf_4_6_0_clk_regs``, whose nine leaf buffers lie 81
  to 380 um from the delay cell: the level-4 buffer of the spine's tree
  stands far from its leaves, which is also the 1.412 ns hop above.

The level-4 buffers of the spine's register tree (``clkbuf_4_*_0_clk_regs``
in t7's final database) stand 0.5 to 1.4 mm from their farthest load, and
several far from their loads' centre:

==========================  ==================  ==================  ==========
buffer                      at (um)             loads' centre (um)  farthest
==========================  ==================  ==================  ==========
``clkbuf_4_4_0_clk_regs``   849, 821            215, 1,368          1,377 um
``clkbuf_4_3_0_clk_regs``   839, 133            1,150, 675          1,359 um
``clkbuf_4_9_0_clk_regs``   2,329, 242          2,265, 839          1,288 um
``clkbuf_4_6_0_clk_regs``   992, 729            1,473, 1,360        1,286 um
``clkbuf_4_0_0_clk_regs``   659, 721            432, 260            1,023 um
==========================  ==================  ==================  ==========

The 1.412 ns hop to t4's two latest registers and the delay cell over
the slew limit are on one of them (``clkbuf_4_6_0_clk_regs``). Moving the tree's inner buffers to their loads after the
tree stage is the next step for the spine's skew, slew and insertion, and
has not been tried.

Router markers after fill at the top
------------------------------------

The final stage's full check (``drt::check_drc``, after fill) found 94
markers in t7, where the ECO's own route had reported 0. All 94 are
metal spacing on li1 with a single net named as their source, each 0.17
by 0.02 to 0.04 um: 90 on nets of the scan-enable tree
(``scan_enable_leaf_*_net``) and 4 on two other nets. The four that were
looked up lie on the ``SCE`` pin of an ``sdfxtp_1`` flip-flop, 2.56 um
from the cell's west edge. The kit's DRC deck has not been run on t7. Run
s3e's top had 58 li1 spacing markers of this check and run s4's top 79
(the run table), and both passed sign-off's DRC decks, but no run has
matched those markers to the deck's result one by one. Why the
scan-enable pins draw them is not traced.

Run s9's lane repeated g5 to the figure through global route (setup
+0.018 ns, hold +0.111 and +0.081 ns, 212,028 um2, 0 overflow, 11 nets
over the ratio on the route's wires). Its first detailed route, from
22:30 to 00:37 on eight threads (127 minutes, with trials on the other
cores), ended at 0 violations with 28 nets over the antenna ratio, against
121 in s7 (setup +0.400 ns, hold +0.096 and +0.063 ns on the route's own
extraction). The antenna stage's first round placed 36 diodes, 0.8 to 39.0
um from their gates (median 2.8 um), and rerouted their 28 nets with no
other net; the router's first pass ended at 2,643 violations, and its
passes read 1,434, 1,274, 1,024, 655, 442, 432, 410, 344, 308 and 301
violations, the last by 02:27, 110 minutes into the round. The session's end stops s9
there: a resumed ``make signoff`` starts the antenna stage again from
``11_route.odb``, which the stage's own database leaves unchanged. The
round's slow tail is the lane's full routing, as in trial a9, and not the
count of nets.
