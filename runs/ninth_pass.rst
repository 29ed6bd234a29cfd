Run s9 resumed, SRAM input buffers and the spine tree's wires
=============================================================

Run s9 (the record of runs s8 and s9) stopped in the lane's first antenna round
when the session ended. This record covers its resumption and the trials
of the top that ran beside it on the other cores.

Run s9 resumed
--------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` was started again at
02:47 in s9's clone, after ``git pull`` to ``9f53033``. The commits since
``a2bd006`` change the top's flow and the records only, so the lane's
stages up to the detailed route kept their databases (their inputs' hashes
matched), and the antenna stage began again from ``11_route.odb``: the
same 28 nets over the ratio, the same 36 diodes, and the router's passes
repeated the first attempt's counts one for one (2,643, 1,729, 1,434,
1,274, 1,024, 741, 655, 442, 432 violations), as a run at a fixed thread
count should. The route ended at 0 violations after 21 passes and
3 h 29 min (8 h 23 min of processor time), with no net over the antenna
ratio, and the stage's second round found none. The lane's setup slack
was then +0.744 ns and its hold slack +0.095 ns on the route's own
extraction.

The first ECO round repaired 21 slew violations and one setup endpoint
on sign-off's extraction (slack -0.000 ns before, +0.252 ns after; hold
+0.089 ns at the fast corner), changed 22 cells, and routed them to 0
violations in about 40 minutes. Its antenna round placed one diode for
the one net over the ratio, the second round changed one cell, and the
final stage ended at 07:31 with setup +0.239 ns, hold +0.088 ns, no net
over the antenna ratio and 50 router markers after fill.

At 07:23 the clone was pulled to ``9729f5d`` while the lane's ECO ran; no
input of the lane's stages differs between the two commits. The lane's
sign-off run that followed gave::

   FAIL  clocks       8 of 10 items passed, 259 s
           fail slew/func/tt_025C_1v80: 395.16 ps (at most 150), u_clipper.s8_node_slope[3]_reg/CLK; 730 of 3442 pins over
   ...
   SIGNOFF FAIL hsr_lane (not signed off): 26 passed; failed: clocks; not applicable: lock, frozen, macros, rebuilt, levels, faults, record

Every other check passed, DRC, LVS, antenna, electrical, slack (setup
+0.239 ns, hold +0.088 ns), gatesim, coverage and mutants among them. An
OpenSTA count at the typical corner on the same database put all 730 pins
behind 36 ``clkbuf_4`` leaves of the lane's tree, which has clusters of
25 registers since ``cb534fb``; no check had read the lane's clock slew
at typical since then. ``17802af`` gives the ECO a rule for a level that
asks for it: a ``clkbuf_1`` to ``clkbuf_8`` whose registers see more than
0.2 ns at the slow corner (about 125 ps at typical for these cells)
becomes a ``clkbuf_16``. On s9's final lane the rule picks 45 leaves.

The limit first went into the lane's route settings, which every stage
from global route on reads, and the run, restarted at 07:47, began the
lane again at global route. It was stopped within a minute, before that
stage wrote anything. ``757e946`` moves the limit to
``flow/settings/hsr_lane/eco.tcl``, which only the ECO stage reads, and
restores the route settings. The content hash of the route settings in
s9's build had been rewritten when the file changed, so it was written
back from the restored file with its earlier date, and the run was
restarted at 07:55 at ``757e946``: it began at the lane's ECO, from the
antenna stage's database, and was in that stage when this record was
written. The lane's sign-off, the top and the own checks follow in the
same run.

Why an antenna round restarts the router
----------------------------------------

Trial e1 ran the route of that round from its repaired database with the
guides of every net that kept its wires taken away, so that the router
had only the 107 nets without wires to route (2,670 guides against
207,233). Its passes read 2,689, 1,668 and 1,410 violations, against
2,643, 1,729 and 1,434 in s9, with 1,195 met1 and 702 met2 shorts in the
first: the violations are those of the few rerouted nets in the crowded
rows around the diodes, not of a full route, and dropping the other nets'
guides gains nothing. The trial was stopped after its third pass.

Inner tree buffers at their loads' centre (trial t13a)
------------------------------------------------------

The level-4 buffers of the spine's tree stand up to 1.4 mm from their
farthest load (the record of runs s8 and s9). Trial t13a moved every inner buffer
of the tree builder (``clkbuf_<level>_*``, level 1 and deeper) to the
centre of its loads right after ``clock_tree_synthesis``, deepest level
first, and otherwise repeated trial t8's clock tree stage (same placement,
with the SRAM input buffers below). 36 buffers moved. Figures at the slow
corner on placement parasitics, from the stage's own summaries:

==============================  ==========================  ==========================
figure                          t8 (tree as built)          t13a (inner buffers moved)
==============================  ==========================  ==========================
spine tree before balancing     3.733 / 4.942 / 5.999 ns    3.966 / 5.347 / 6.281 ns
after the gate balance          4.858 / 4.985 / 5.324 ns    5.257 / 5.380 / 5.702 ns
end of the stage                4.825 / 4.955 / 5.311 ns    5.162 / 5.345 / 5.767 ns
hold buffers                    916                         1,093
==============================  ==========================  ==========================

(earliest / mean / latest register arrival). Moving a buffer to its loads
lengthens the net that feeds it by as much as it shortens its own, and on
the upper levels that wire is slower: the mean arrival rose by 0.39 ns
and the latest by 0.46 ns, toward the 6.0 ns insertion limit, and the
spread grew from 0.49 to 0.61 ns. The move was dropped; no commit
carries it.

Inner clock nets on met1 and met2
---------------------------------

The delay cell over the slew limit in t7 (``gate_delay_3625566/A``,
1.538 ns) hangs on ``clknet_4_6_0_clk_regs``. Its wires in t7's final
database are 978 um of met1, 1,134 um of met2, 87 um of met3 and 75 um of
met4, although the level sets clock nets to met3 to met5: the net had
those wires from the detailed route of t8 on, and the global route's
guides of t8 already held 1,621 um of met1 and 1,428 um of met2 for it.
With about 0.42 pF on the net, the clkbuf_16 that drives it has 0.41 ns
of slew at its output and its ten loads see 1.41 to 1.54 ns.

The global router keeps clock nets to the clock layers only where the net
clocks no register directly, and this net clocks none, yet a plain
``global_route`` of t13's clock tree database (trial g1, no repair, no
incremental route) gave ``clknet_4_4_0_clk_regs`` 791 um of met2 guides
beside 912 um of met3, and the routed database of t13 holds
``clknet_2_3_0_clk`` with 1,134 um of met2 and ``clknet_4_4_0_clk_regs``
with 772 um. The met2 runs are vertical and lie in the 97 um channels
between the SRAM columns (``clknet_2_3_0_clk`` at x 1,628 um from y 442 to
890 um, between ``u_sram_depth1`` and ``u_sram_depth2``) and along the
die's west edge (``clknet_4_4_0_clk_regs`` at x 55 um from y 800 to
1,270 um). Too little met4, the only vertical clock layer, in those
channels is the likely cause; the congestion map of the channels has not
been read. Which net goes down changes from run to run (``clknet_4_6_0_clk_regs`` kept to met3 and met4 in t13). Across
t13's 2,937 clock nets, 37 have more than 200 um on met1 and met2, most of
them leaf nets of register groups, which the router routes on every layer
by design. Room for the inner clock nets in the channels is the next step
for the spine's clock slew and has not been tried.

SRAM input buffers (trial t13)
------------------------------

Trial t13 took trial t8's global placement of the top (lane views of run
s6's lane after trial a3's first ECO round, as in t7) through the flow of
``05c50e8`` on seven threads: repair, detailed placement, clock tree,
global and detailed route, three antenna rounds, two ECO rounds and the
final stage. The repair stage now gives every SRAM input whose driver
stands more than 100 um away a ``buf_4`` of its own, 6 um outside the
macro's nearest edge. It placed 33; the per-macro address copies that
also feed other registers, which the placement beside the macro leaves
where the placer puts them, are among them. Stage figures from the
flow's summaries (slow setup, fast hold, both on the stage's own
parasitics):

==============  ==========  =========  ============  ============  ==============
stage           setup (ns)  hold (ns)  hold buffers  antenna nets  clock (ns, ss)
==============  ==========  =========  ============  ============  ==============
clock tree      +0.664      +0.048     3.34%         n/a           4.825 to 5.311
global route    -0.021      -0.131     3.69%         571           4.603 to 5.554
detailed route  -0.387      -0.131     3.69%         509           4.292 to 5.210
ECO, round 2    +0.025      +0.080     4.28%         3             4.594 to 5.301
final           +0.062      +0.077     4.28%         2             4.592 to 5.289
==============  ==========  =========  ============  ============  ==============

The detailed route's worst setup path ends at ``run_data[5]_reg/D``, a run
output register, which the ECO repairs. The project's clock figures on the
final database and the four lane views, at the slow corner: skew
0.754 ns (``u_control_apply.pending_reg`` to
``u_lane0/u_span_queue.entry_next[20]_reg``, limit 0.8), insertion
5.613 ns (limit 6.0, aim 5.7), tap spread 12 ps; the spine from 4.592 to
5.289 ns and each lane from about 4.84 to 5.34 ns. t7 read 0.739 ns,
5.812 ns and 114 ps. At the fast corner t13 reads skew 0.352 ns and tap spread 4 ps.

Sign-off's layout and timing checks on t13
------------------------------------------

``signoff run signoff/manatee_hsr.toml --only layout,timing`` on t13's
final database gave ``SIGNOFF FAIL``: 12 checks passed (placement, grid,
routing, parasitics, slack, corners, constrained, exceptions, sdc, power,
macros, ir), antenna and clocks failed, and electrical stayed open on its
pending row. Setup slack read +0.022 ns and hold +0.077 ns. The function,
logic and deck groups were not run.

* electrical: the SRAM inputs are inside the limit (the worst,
  ``u_sram_link2.u_macro/addr0[0]``, at 1.002 ns; 1.590 ns in t7), and no
  clock pin is over it. 24 pins on two nets are over 1.5 ns at the slow
  corner: ``u_node_port2.lane_p0_wdata[49]`` at 1.757 ns and
  ``u_node_port2.lane_p0_wdata[62]`` at 1.562 ns, each driven by an output
  of ``u_lane2`` and carrying eleven antenna diodes beside the buffer that
  it feeds. Sign-off counts the diodes as capacitance.
* antenna: two nets over the ratio on met1, ``net3731`` at
  ``u_node_port1.link_p1_enable_copy_reg/RESET_B`` (419.6 against 400, the
  net of t7's miss) and ``net4471`` at ``u_node_port3.request_wdata[38]_reg/D``
  (592.2). Every antenna round of the antenna stage and of both ECO rounds
  found these two nets and gave each a diode, and the net stayed over:
  ``net3731`` ends with ten diodes and 252 um of met1. The rule is broken
  by the met1 piece at the gate, and the diodes join the net elsewhere, so
  they add capacitance and no protection. ``repair_antennas -jumper_only``
  on the final database found the two violations and placed no jumper.
* clocks: 78 clock pins over 150 ps of slew at the typical corner, the
  worst ``lane_rd_data[44]_reg/CLK`` at 238.8 ps. Its net is driven by a
  ``clkbuf_2`` that the last ECO round put ahead of twelve capture
  registers of one leaf net, which arrived under the round's floor for
  single registers (4.621 ns). In t7 that rule met one register; in t13 it
  met 94.

Delay cells of the early-register rule (trial t15)
--------------------------------------------------

The last ECO round gives each leaf net's registers that arrive under its
floor one delay cell, a ``clkdlybuf4s25_1`` (coarse) or a ``clkbuf_2``
(fine). At the typical corner these reach 150 ps of output slew at about
13 fF and 26 fF, so one cell for twelve registers broke the clock slew
limit in t13. ``6627cd9`` splits each such net's early registers, in x
order, into runs of at most two (coarse) or four (fine), each with a cell
of its own. Trial t15 ran t13's second ECO round again with that change,
then the final stage and the clock figures. The round met the same 94
registers. The clock pins' slew at the typical corner was read by a short
OpenSTA script over every ``CLK`` pin with the final database's typical
extraction; on t13's database it counts the same 78 pins and the same
worst pin as sign-off's check.

=================================  ==============  ==============
figure                             t13             t15
=================================  ==============  ==============
clock pins over 150 ps, typical    78              0
worst clock pin slew, typical      238.8 ps        139.4 ps
skew, slow corner                  0.754 ns        0.766 ns
insertion, slow corner             5.613 ns        5.630 ns
skew, fast corner                  0.352 ns        0.352 ns
setup, slow (final stage)          +0.062 ns       +0.042 ns
hold, fast (final stage)           +0.077 ns       +0.070 ns
antenna nets (final stage)         2               2
=================================  ==============  ==============

Sign-off was not run on t15.

Less met1 at the top's global route (trial t14)
-----------------------------------------------

The two antenna nets of t13 break the rule on met1 pieces that the global
route already draws: its guides hold 434 um of met1 for ``net3731``.
Trial t14 repeated t13 from its clock tree database with the top's met1
adjustment at global route raised from 0.45 to 0.8 (the top's route used
18% of met1 in t13), on four threads. The global route then read setup
+0.802 ns and hold -0.044 ns (t13: -0.021 and -0.131 ns), the detailed
route +0.720 and -0.102 ns (t13: -0.387 and -0.131 ns) with 534 nets over
the antenna ratio (509). The antenna rounds left 9 and then 2 nets, and
``net3731`` was one of them again, on met1 at the same pin, with a clock
net (``clknet_2_0_0_clk``, met2) the other: less met1 in the guides does
not keep that net off met1, and the setting was not taken.
