Run s12: the transfers through a reset of one domain, and the top laid out again
==================================================================================

Release 1.1 let a clock-domain transfer deliver, after a reset of its
destination's domain alone, a word that its source had loaded before that
reset. The mend is in ``rtl/hsr_cdc_handshake.sv``, two bench tests fail
before it and pass after it, and run s12 lays out the top again on release
1.1's lane. This record gives the cause, the tests, the top's layout with
the repair stage that it needed, the sign-off at both levels and the own
checks.

The defect
----------

Both transfers use ``hsr_cdc_handshake``. Its destination reset its
request synchronizer and its acknowledge to zero and captured whenever the
synchronized request was high and the acknowledge low. A source keeps its
request high, with its held word, through a reset of the destination's
domain alone, because it waits for an acknowledge that the reset has
cleared. After such a reset the destination therefore captured the word
loaded before it.

- Status, APB reset alone: the APB side took the snapshot that the core
  had loaded before the reset, so the first counter read after it was
  about as old as the reset was long (in the bench, a ``SPANS`` read 46.7 ns
  older than the release after a reset of 4 ``pclk`` cycles).
- Control, core reset alone: the core applied the CTRL word that was in
  its transfer, even where a later write had superseded it, and the
  current word arrived only inside the first tile, which was then counted
  under the superseded word (``SPANS`` 0 and ``TILES`` 0 for 6 and 1).

``6637263`` resets the destination's acknowledge and request synchronizer
to one, as the source's acknowledge synchronizer already was. During a
reset of the destination's domain alone the source sees the acknowledge,
drops its request and loads no word until the destination, out of reset,
has seen the request low. The specification (Clock-domain transfers)
states this and derives the first snapshot's arrival after each reset:
within 8 ``pclk`` and 6 ``clk`` cycles of ``presetn`` rising, and within 4
``pclk`` and 5 ``clk`` cycles of ``rst_n`` rising. The interface gives both
figures in its row on an access in the first cycle after either reset.
No cell was added; three flip-flops of each transfer (the acknowledge and
the two stages of the request synchronizer) change their reset value, and the spine synthesizes to 14,582 cells, as before.

Tests before and after
----------------------

=============================  ========================================  =========================
test                           before the mend                           after
=============================  ========================================  =========================
bench ``apb_reset_snapshot``   FAIL, 8 of 9 rounds stale, the first a    PASS, the first non-zero
(after ``core_reset`` and      ``SPANS`` read of 207 that the counter    read 274 ns after
``reset_tile``)                had passed 46.7 ns before ``presetn``     ``presetn`` rose
                               rose
bench ``core_reset_ctrl``      FAIL, 16 of 36 offsets (resets 5.4 to     PASS, 36 of 36 rounds,
(after ``reset_cdc``)          71.2 ns after the write): ``SPANS`` 0     the first non-zero read
                               and ``TILES`` 0 for 6 and 1               at most 414.2 ns after
                                                                         ``rst_n`` rose
=============================  ========================================  =========================

Both were run with ``signoff run signoff/manatee_hsr.toml --only bench``
on the RTL before ``6637263`` and after it (16 of 16 bench items after). The
bench had no limit on a counter read's age: ``reset_cdc`` checks that reads
never fall and never exceed the traffic sent, which a stale snapshot from
before a reset meets. ``core_reset_ctrl`` also reads ``SPANS`` back to back
after each core reset and holds every read after the first-snapshot bound
to the 10 ``pclk`` and 6 ``clk`` cycle age rule; that check fails once on
the RTL before the mend, and once with its window cut by 4 ``pclk``
cycles. Since the first snapshot after a core reset holds zeros, a late
one that still comes before the first span is counted cannot be seen at
the ports (the verification plan, Not covered).

The layout
----------

The mend touches the spine alone; the lane's sources and views are those of
release 1.1. The clone was made at ``6637263`` with a copy of run s11's
build folder, and ``make top THREADS=8`` started at 00:32 on 27 December.
By content hash every lane stage was kept, so the lane of run s12 is run
s11's, database for database, and the top was synthesized again (14,582
cells, 14,594 instances with the macros) and built from floorplan on. Its
flow figures up to the first final stage:

====================  ============  ============  ============  ============
stage                 setup, slow   hold, fast    cell area     hold buffers
====================  ============  ============  ============  ============
clock tree            +0.685 ns     +0.065 ns     281,102 um2   1,189, 4.23%
global route          +0.564 ns     -0.004 ns     294,952 um2   1,372, 4.66%
detailed route        +0.928 ns     -0.049 ns     294,952 um2   1,372, 4.66%
antennas              +0.711 ns     +0.040 ns     303,988 um2   1,372, 4.52%
first final           +0.442 ns     +0.080 ns     313,457 um2   2,224, 7.10%
====================  ============  ============  ============  ============

Global route had no overflow and 565 nets over the antenna ratio on its
guides; detailed route ended with no violation and 505. The antenna
stage's three rounds changed 3,569, 38 and 4 cells and left no net over
the ratio, so the met1 lift had nothing to do. The ECO's three rounds
inserted 796, 44 and 12 hold buffers; the first held all 680 lane inputs
to the lanes' 0.3 ns input hold budget.

=========================  ============  ========
stage                      ended         time
=========================  ============  ========
synthesis to clock tree    00:38         6 min
global route, clock lift   00:42         4 min
detailed route             00:51         9 min
antennas, three rounds     01:11         20 min
ECO, three rounds          01:29         18 min
first final                01:30         1 min
=========================  ============  ========

The top's first sign-off (``signoff run signoff/manatee_hsr.toml -j 8``,
before the lane's sign-off was renewed) failed on two checks::

   FAIL  electrical   15 of 19 items passed, 109 s
           fail slew/func/ss_100C_1v60: 17 pins over; worst ANTENNA_4396/DIODE 1.77 ns (at most 1.5), clkbuf_leaf_46_clk/A 1.77 ns (at most 1.5)
           fail capacitance/func/ss_100C_1v60: 1 pins over; worst clkbuf_2_2_0_clk/X 1032 fF (at most 1017)
   FAIL  levels       0 of 1 items passed, 0 s
           fail hsr_lane: build/signoff/hsr_lane/report.json says PASS, but changed since: rtl/hsr_cdc_handshake.sv

The ``levels`` miss only asked for the lane's sign-off at the new commit,
since the lane's bench reads the spine's RTL. The ``electrical`` miss is
one net of the spine's clock tree, ``clknet_2_2_0_clk``: a ``clkbuf_16`` in
the centre gap drives 12 leaf buffers, a dummy load and three diodes over
4,481 um of wire, 442 um of it on met1 and 862 um on met2 after the
antenna rounds' routes, the farthest load 1,000 um east and 1,000 um south
of it. In run s11 the same net had 3,904 um and passed. Neither the tree's
repair nor the ECO touches a clock net.

The top's last repair
---------------------

``eecbdfa`` to ``bf30618`` add a stage after the top's ECO,
``11_clock_split`` (``flow/clock_split.tcl``), which the top's final stage
now reads. Each round extracts both corners and edits the routed database
at the slow corner alone, and only the changed nets are routed again; the
stage ends at the first round that changes nothing, with one ECO round on
that round's parasitics. The edit does three things:

- A clock buffer whose loads see more than 1.35 ns (the ECO's own slew
  target) splits them into two groups by location and gives the farther
  group a copy of itself, placed beside it so that the net above gains no
  wire. The split nets' guides are lifted off met1 and met2, as the clock
  lift does before the detailed route.
- Once a split is routed, each group's buffer gets the chain of delay cells
  (one to three ``clkdlybuf4s15``, ``s18``, ``s25`` or ``s50``), timed in
  place, that brings the group's mean arrival nearest to its arrival before
  the split.
- Every register of ``clk`` whose arrival (the midpoint of early and late,
  as the skew figure takes it) comes before a floor of 4.690 ns gets the
  weakest delay cell ahead of its clocking buffer that lifts it over the
  floor without taking any register of that buffer past 5.400 ns. The floor
  is the lanes' latest register in run s12's flat check, 5.468 ns, less the
  0.8 ns skew target, with 20 ps to spare.

Three trials on the first final's database came first. The split alone
(``eecbdfa``) laid the copy's net mostly on met2 (1,028 um), its loads saw
1.96 ns, and the next round split it again, so the stage stopped. With the
lift (``6afc4e9``) no load was over the limit after one round, but both
groups came 0.7 to 1.2 ns earlier than before, the top's registers spread
from 4.380 ns at the slow corner, and the ECO round inserted 73 hold
buffers (7.28%). With the balance (``53698d7``) sign-off passed
``electrical``, but the own clock check read a skew of 0.815 ns at the
slow corner: the spine's earliest register, on the SRAM input registers'
tree that the split does not touch, arrived at 4.653 ns, 126 ps earlier
than in run s11, and the lanes' latest at 5.468 ns. The delay cells' nets
also carried their cells' names, which the netlist cannot hold, so the
scan and four-state simulations and sign-off's netlist checks stopped on
them. ``bf30618`` adds the floor and names the nets apart.

The stage's run in ``bf30618``::

   clock_split: clkbuf_2_2_0_clk, 16 loads up to 1.770 ns at the slow corner: 7 of them, 1044 um away, on clkbuf_2_2_0_clk_split_1
   clock_split: clkbuf_2_2_0_clk, loads -1.161 ns from their old arrival: 3 sky130_fd_sc_hd__clkdlybuf4s18_1 ahead of it, -0.035 ns left
   clock_split: clkbuf_2_2_0_clk_split_1, loads -0.708 ns from their old arrival: 2 sky130_fd_sc_hd__clkdlybuf4s15_1 ahead of it, 0.027 ns left
   clock_split: round 3 changes nothing

The first round also put a ``clkbuf_1`` ahead of 45 buffers whose
registers arrived from 4.542 to 4.690 ns in the flow's view; they now
arrive from 4.783 ns on. The last round's ECO found 9 endpoints under its
hold margin and inserted 7 buffers.

====================  ============  ============  ============  ============
stage                 setup, slow   hold, fast    cell area     hold buffers
====================  ============  ============  ============  ============
first final           +0.442 ns     +0.080 ns     313,457 um2   2,224, 7.10%
clock split's ECO     +0.317 ns     +0.006 ns     313,701 um2   2,224, 7.10%
(start)
final                 +0.316 ns     +0.079 ns     313,781 um2   2,231, 7.12%
====================  ============  ============  ============  ============

The stage ran again at ``ff19ca2``, whose settings differ only in a
comment, in a copy of the build at eight threads, and wrote a database
with the same md5 (``9375b111``). The final stage counted 89 router
markers after fill and no net over the antenna ratio. The flow's clock latency at the slow corner went from 4.635
to 5.335 ns at the first final to 4.690 to 5.309 ns.

Sign-off
--------

The lane's sign-off ran again at ``53698d7`` (``make signoff-lane THREADS=4
SIGNOFF_ARGS=--record``), since its bench reads the spine's RTL; its
figures equal run s11's::

   PASS  mutants      2 of 2 items passed, 533 s
   SIGNOFF PASS hsr_lane: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record

The top's, in ``make -j2 signoff-top own-checks THREADS=8
SIGNOFF_ARGS=--record`` at ``bf30618`` after the stage and the final
stage::

   PASS  electrical   19 of 19 items passed, 117 s
   PASS  clocks       16 of 16 items passed, 236 s
   PASS  ir           2 of 2 items passed, 330 s
   PASS  drc          3 of 3 items passed, 1053 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS manatee_hsr: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Setup slack +0.289 ns at the slow corner and hold slack +0.079 ns at the
fast corner (s11: +0.203 and +0.080 ns), clock slew at typical 114.8 ps,
port skew 0.340 ns at the slow corner (limit 0.5), 172.0 mW at typical
(142.7 mW of it the SRAMs), drop 0.465%, 29,709 cells placed, lines
99.839% and branches 99.329%, mutants 96.7% of 30 and 90% of 20 control
mutants. One mutant of the 30 survives, the status transfer's request
synchronizer with its first stage never reset. After an APB reset it lets
the first snapshot arrive up to one ``pclk`` cycle sooner, within the
specification's bound, so no test of the specified behaviour can catch it;
it is listed in the README. The routed top is ``runs/s12_top_route.png``.

Own checks
----------

``make own-checks`` passed every check:

=====================  ===============================================================
check                  result
=====================  ===============================================================
scan flush             lane 2 chains of 1,721 flops; top 8 chains of 2,379 to 2,380
                       flops through the lanes, 2,444 shifts
four-state, netlists   both final netlists after minimum-length resets, every control
                       output known; the top's with ``clip_directed`` traffic: 1,996
                       spans, 2,921 run beats all matching, 1,266 APB reads with no
                       unknown bit
four-state, RTL        both levels; every lane's write table took three- and
                       four-piece steps at all four values of ``tail``
flat timing            func: setup +0.237 ns at ss, hold +0.025 ns at ff; shift:
                       setup +14.173 ns at ss, hold +0.025 ns at ff
clock figures          skew 0.663 ns at ss and 0.343 ns at ff (limit 0.8), insertion
                       5.620 and 2.130 ns (limit 6.0), tap spread 46 and 7 ps
                       (limit 150)
hold share             lane 474 buffers, 2.20%; top 2,231, 7.12% (limit 8%)
utilization            lane 66.3%, top 15.3% of the core (plan 70%)
=====================  ===============================================================

At the slow corner the spine's registers now arrive from 4.690 to 5.352 ns
and the lanes' from 4.689 to 5.315 ns. The lanes' taps arrive 0.15 ns
earlier than in the flat check of the trial before the floor (2.085 to
2.132 ns against 2.242 to 2.285 ns), so the lanes' latest register came
out at 5.315 ns, not at the 5.468 ns from which the floor was derived; the
floor now keeps 26 ps more than its 20 ps margin. The cause of the taps'
shift between the two layouts was not traced.

Release sign-off and hand-off
-----------------------------

``af615a6`` commits the recorded ``runs/signoff.csv`` and the tables of
doc/generated (``make pin-tables lane-budgets RUN=s12``). At that commit,
in the same clone, ``signoff run signoff/hsr_lane.toml --release -j 8``
ran first::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS hsr_lane: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults

``make handoff THREADS=4`` wrote the 16 views of each level into
``build/handoff/`` beside it, and its listing opens::

   commit af615a6863c0cd60d257b5f6a659e2e70141fa1e
   tree clean

``signoff run signoff/manatee_hsr.toml --release -j 8`` then ran and ended
at 03:57::

   PASS  drc          3 of 3 items passed, 1130 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS manatee_hsr: 30 passed; not applicable: lock, frozen, rebuilt, faults

The hand-off constraints name the same reference pins for the ports' mean
clock arrival as sign-off's ``effective.sdc`` in every mode and corner at
both levels (198 port constraints at the top, 291 at the lane), for example
``status_word[350]_reg/CLK`` and ``u_node_port2.append_entry[2]_reg/CLK``
for the top's two clocks at the slow corner. This is release 1.2. ``.ci/run`` with an empty ``HOME`` passed on a clean
clone of ``af615a6`` in about 12 minutes.


Against release 1.1
-------------------

==========================================  ===================  ===================
figure                                      run s11 (1.1)        run s12
==========================================  ===================  ===================
lane, every figure                          as run s11           run s11's lane
top setup at ss, sign-off                   +0.203 ns            +0.289 ns
top hold at ff, sign-off                    +0.080 ns            +0.079 ns
top hold buffers                            2,380, 7.53%         2,231, 7.12%
top clock slew at typical                   113.7 ps             114.8 ps
flat func setup at ss, hold at ff           +0.203, +0.025 ns    +0.237, +0.025 ns
skew at ss, insertion at ss                 0.724, 5.778 ns      0.663, 5.620 ns
tap spread at ss                            15 ps                46 ps
top power at typical                        172.4 mW             172.0 mW
spine cells, synthesized and placed         14,582, 29,904       14,582, 29,709
top mutants, all                            100% of 30           96.7% of 30
==========================================  ===================  ===================

Not run on run s12: the lock comparison in the clone, which has no locked
limits beside it; a layout of the lane, whose sources did not change; and
the release equivalence script, since the lane's netlist is run s11's.
