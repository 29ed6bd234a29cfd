Run s10: both levels signed off from one clean build (release 1.0)
==================================================================

Run s10 is the release build: ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` in a clean clone, followed by ``make handoff`` and
``signoff run --release`` at both levels. This record gives its stage times,
both verdicts, every own check, and its figures against run s4, the last
complete build before the closure pass.

How the run went
----------------

The clone was made at ``b58d01e``, and the run started at 16:35 on 25
December on cores 0 to 7. While the lane was in detailed routing the clone
was pulled to ``c4c2b01`` (records, and the top's third ECO round, which the
running ``make`` had already parsed without). The end of the working
session stopped the run in the lane's first ECO round at about 23:00.

At 23:12 the clone was pulled to ``326e249`` and the run started again with
``make -j2``, so that the lane's sign-off could overlap the top's build.
Under ``-j2`` the ``make`` of the own checks, which the ``signoff`` target
starts beside the two sign-off targets, began the lane's ECO a second time
beside the first: both ran the same recipe into the same files. Both were
stopped within a minute. ``54df437`` makes ``own-checks`` depend on both
levels' final views in the calling ``make``, so that its own ``make``
starts only once they exist. The clone was pulled to ``54df437``, the
broken round's files were removed, and the run started at 23:13:34 with
``make -j2 signoff THREADS=8 SIGNOFF_ARGS=--record`` on cores 0 to 13.

A stage is redone when the content of one of its inputs changes. The lane's
stages up to its antenna stage, built at ``b58d01e``, were kept, because
their inputs' content is the same at ``54df437``. The top's synthesis had
ended at 23:12:37 in the stopped start, from the same sources. Every later
stage of the top, and the lane's ECO and everything after it, ran at
``54df437``, which is the commit that the figures come from. The run ended
at 02:53 on 26 December with both verdicts and every own check.

Stage times
-----------

Each time runs from the end of the stage before to the end of the stage's
log, with eight threads for each ``openroad`` session.

===========  =================================  ============  ========
level        stage                              ended         time
===========  =================================  ============  ========
hsr_lane     synthesis to global route          25 Dec 16:45  10 min
hsr_lane     detailed route                     25 Dec 18:32  1 h 47
hsr_lane     antennas (one repair round)        25 Dec 21:35  3 h 03
hsr_lane     ECO, two rounds (after restart)    26 Dec 00:42  1 h 29
hsr_lane     final, views                       26 Dec 00:45  3 min
hsr_lane     sign-off                           26 Dec 00:55  10 min
manatee_hsr  synthesis (stopped start)          25 Dec 23:12  18 s
manatee_hsr  floorplan to detail place          26 Dec 00:50  5 min
manatee_hsr  clock tree                         26 Dec 00:55  5 min
manatee_hsr  global route, clock lift           26 Dec 01:02  7 min
manatee_hsr  detailed route                     26 Dec 01:17  15 min
manatee_hsr  antennas, met1 lift                26 Dec 01:45  28 min
manatee_hsr  ECO, three rounds                  26 Dec 02:22  37 min
manatee_hsr  final                              26 Dec 02:24  2 min
manatee_hsr  sign-off                           26 Dec 02:53  29 min
both         own checks (beside the sign-off)   26 Dec 02:40  16 min
===========  =================================  ============  ========

The lane's first ECO round had run about 1 h 25 min before the stop, so
the whole build took about 9 h 15 min of wall time at eight threads, of
which the lane's detailed route, antenna round and ECO are 7 h 45 min.

The lane
--------

The lane repeated run s9 figure for figure. Its ECO gave the same 45 clock
leaves a ``clkbuf_16`` and routed the 127 nets of 67 changed cells and 203
nets of 87 abutting cells from 2,626 violations to 0 in 20 passes, and its
second round changed one cell. The picture of its routed layout is byte
for byte the one of run s9 (``runs/s9_lane_route.png``). Flow figures
(the stage reports):

====================  ============  ============  ============  ============
stage                 setup, slow   hold, fast    cell area     hold buffers
====================  ============  ============  ============  ============
global route          +0.018 ns     +0.081 ns     212,028 um2   357, 1.69%
detailed route        +0.400 ns     +0.063 ns     212,028 um2   357, 1.69%
ECO start             -0.000 ns     +0.089 ns     212,118 um2   357, 1.68%
final                 +0.244 ns     +0.038 ns     212,953 um2   357, 1.68%
====================  ============  ============  ============  ============

Its sign-off::

   PASS  drc          3 of 3 items passed, 654 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hsr_lane: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record

Setup slack +0.244 ns, hold slack +0.038 ns, 11.05 mW at typical, clock
slew at typical 148.83 ps (limit 150), port skew 0.214 ns at the slow
corner (limit 0.3), drop 0.0072% (0.129 mV), lines 99.746% and branches
99.636%, mutants 86.7% of 30 and 95% of 20 control mutants, and one walk
step per lane per busy cycle in the workload run.

The top
-------

The top repeated trial t17 figure for figure: the same clock tree and global
route summaries as s9 and t16, the same 89 runs of 19 inner clock nets
lifted onto the clock layers, and the same three ECO rounds (88, 10 and 1
buffers strengthened for slew, two macro outputs buffered beside their pins,
all 680 lane inputs held to the lanes' 0.3 ns hold budget in every round).
Its picture is byte for byte t16's, committed as ``runs/s10_top_route.png``.

====================  ============  ============  ============  ================
stage                 setup, slow   hold, fast    cell area     hold buffers
====================  ============  ============  ============  ================
clock tree            +0.619 ns     +0.050 ns     273,771 um2   919, 3.36%
global route          +0.537 ns     -0.172 ns     285,840 um2   1,066, 3.73%
detailed route        +0.137 ns     -0.029 ns     285,840 um2   1,066, 3.73%
ECO start             +0.093 ns     +0.014 ns     294,526 um2   1,066, 3.62%
final                 +0.006 ns     +0.082 ns     305,708 um2   2,068, 6.77%
====================  ============  ============  ============  ================

The final stage counted 109 router markers after fill and no net over the
antenna ratio. Its sign-off::

   PASS  drc          3 of 3 items passed, 1730 s
           note: black boxes, not checked inside: hsr_lane (passed in build/signoff/hsr_lane/report.json)
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS manatee_hsr: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Setup slack +0.053 ns at the slow corner, hold slack +0.082 ns at the fast
corner, 169.7 mW at typical (141.7 mW of it the SRAMs), clock slew at
typical 111.46 ps, port skew 0.168 ns for ``clk`` (limit 0.5), drop
0.457% on VDD and 0.462% on VSS (8.31 mV), no pin over its slew,
capacitance or fanout limit (worst slew 0.925 ns at an SRAM address pin at
the slow corner), lines 99.834% and branches 99.764%, mutants 100% of 30
and 90% of 20 control mutants, and 1 walk step per lane per busy cycle. The
mean clock arrivals at the spine's registers, which the port budgets count
from, are 4.677 ns (``clk``) and 2.351 ns (``pclk``) at the slow corner and
1.711 ns and 0.876 ns at the fast corner.

Own checks
----------

Every own check passed in the run (``make own-checks``, started by the
``signoff`` target once both levels were built).

========================  ====================================================  ======
check                     figure                                                result
========================  ====================================================  ======
flat timing, func, ss     setup +0.053 ns, hold +0.300 ns                       pass
flat timing, func, ff     setup +4.369 ns, hold +0.038 ns                       pass
flat timing, shift, ss    setup +13.827 ns, hold +0.300 ns                      pass
flat timing, shift, ff    setup +17.703 ns, hold +0.038 ns                      pass
clock figures, ss         skew 0.720 ns, insertion 5.470 ns, tap spread 81 ps   pass
clock figures, ff         skew 0.302 ns, insertion 2.020 ns, tap spread 29 ps   pass
hold-buffer share         lane 1.68%, top 6.77% (limit 8%)                      pass
utilization               lane 65.5%, top 14.9% of the core outside macros      pass
scan shift, lane          2 chains of 1,721 flops, 1,785 shifts                 pass
scan shift, top           8 chains of 2,376 to 2,377 flops, 2,441 shifts        pass
four-state reset          RTL and netlist of each level, every control output   pass
========================  ====================================================  ======

The flat sessions link both netlists with each lane instance's SPEF. The
lane's port budgets (``make lane-budgets RUN=s10``, doc/generated) hold in
all four placements: the earliest lane input change is 0.435 ns at the fast
corner and 1.433 ns at the slow corner, the output budgets hold for setup
and hold, and only the two ``scan_in`` pins of each lane arrive after the
6.0 ns input budget in functional mode (lockup latches, as in every run).

Release sign-off and hand-off
-----------------------------

``signoff run signoff/hsr_lane.toml --release -j 6`` ran on the lane's
databases beside the top's build, at ``54df437``::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS hsr_lane: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults

``457d008`` commits the recorded ``runs/signoff.csv`` and the tables of
doc/generated. At that commit, in the same clone, ``make handoff`` wrote
the 15 views of each level into ``build/handoff/`` and its listing opens::

   commit 457d00819191bbbbd249e18c4aced2db81136b8c
   tree clean

with the md5 of both levels' ``12_final.odb`` and SPEF and, for each view,
its source. ``signoff run signoff/manatee_hsr.toml --release -j 8`` ran
beside it at ``457d008`` and ended at 03:31::

   PASS  drc          3 of 3 items passed, 1883 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS manatee_hsr: 30 passed; not applicable: lock, frozen, rebuilt, faults

The record check compares each run's figures with ``runs/signoff.csv``.
The lock is not compared in the clone, which has no locked limits beside
it; ``signoff run --only lock`` on the working tree passed at both levels.

The hand-off constraints name the same reference pin for each port's
mean clock arrival as sign-off's own constraints (``effective.sdc``) in
every mode and corner at both levels, for example
``lane_rd_data[132]_reg/CLK`` for the span and run ports of the top at the
slow corner and ``read_addr[0]_reg/CLK`` for the lane's. No run had
compared the two before.

Against run s4
--------------

=========================================  ======================  =======================  =======================
figure                                     limit                   run s4 (``2db953c``)     run s10 (``54df437``)
=========================================  ======================  =======================  =======================
verdict, lane                              ``SIGNOFF PASS``        ``SIGNOFF PASS``         ``SIGNOFF PASS``
verdict, top                               ``SIGNOFF PASS``        ``SIGNOFF FAIL``         ``SIGNOFF PASS``
setup slack, slow, lane / top              0                       +0.074 / -0.468 ns       +0.244 / +0.053 ns
hold slack, fast, lane / top               0                       +0.087 / +0.080 ns       +0.038 / +0.082 ns
flat setup, func, slow                     0                       -0.738 ns                +0.053 ns
walk steps per lane per busy cycle         1.0                     0.990                    1.000
skew, slow / fast                          0.8 ns                  1.320 / 0.431 ns         0.720 / 0.302 ns
insertion, slow                            6.0 ns                  5.984 ns                 5.470 ns
tap spread, slow                           150 ps                  19 ps                    81 ps
clock slew at typical, top                 150 ps                  181.4 ps                 111.5 ps
pins over the slew limit, slow, top        0                       241                      0
lane input hold budget, fast               0.3 ns                  not measured             0.435 ns
hold buffers, lane / top                   8%                      1.87% / 2.52%            1.68% / 6.77%
drop, lane / top                           1% / 2%                 0.008% / 0.458%          0.007% / 0.462%
power at typical, top                      none                    175.69 mW                169.7 mW
=========================================  ======================  =======================  =======================

The top's setup slack is the thinnest figure: +0.053 ns at sign-off,
against +0.113 ns in run s9, after the ECO's repair of the lanes' input
hold budget, which also raised its hold buffers from 1,446 to 2,068.
