Runs
====

Each run is named by its record. Timing is at the slow corner (ss, 1.60 V,
100 C) with 5% OCV, 0.4 ns setup and 0.05 ns hold uncertainty and ideal
clocks; hold is at the fast corner before any clock tree, so it is not yet
meaningful. "GR" figures use trial global-route parasitics. Area is the
placed cell area including taps and repair buffers, and macros at the top.
DRC is not counted before routing.

=====  ===========  ===========  =========  =========  ==========  ===========  ========  ===  ============  ==========================
run    level        stage        WNS (ns)   TNS (ns)   GR WNS      hold WNS     overflow  DRC  area (um2)    record
=====  ===========  ===========  =========  =========  ==========  ===========  ========  ===  ============  ==========================
q1     hsr_lane     synthesis    n/a        n/a        n/a         n/a          n/a       n/a  166,082       sizing the span queue
p1     hsr_lane     placement    -0.007     -0.007     not run     -0.111       not run   n/a  219,412       first placements
p2     hsr_lane     placement    +1.006     0          +0.622      -0.093       0         n/a  196,854       first placements
p2     manatee_hsr  placement    +1.026     0          +0.475      +0.155       206       n/a  3,899,801     first placements
p3     hsr_lane     placement    +1.022     0          +0.581      -0.095       0         n/a  197,584       first placements
p3     manatee_hsr  placement    +0.842     0          +0.113      +0.161       216       n/a  3,960,570     first placements
p4     hsr_lane     placement    +1.200     0          -0.422      -0.091       0         n/a  200,091       first placements
p4     manatee_hsr  placement    +0.831     0          +0.238      +0.164       213       n/a  3,960,830     first placements
=====  ===========  ===========  =========  =========  ==========  ===========  ========  ===  ============  ==========================

Routing of the lane (run r1, see the record of runs r1 and r2). Timing at global
route is with its parasitics, and the routed figures are the router's own.

=====  ===========  ============  =========  =========  ===========  ========  ===  ==================
run    level        stage         WNS (ns)   TNS (ns)   hold WNS     overflow  DRC  hold buffers
=====  ===========  ============  =========  =========  ===========  ========  ===  ==================
r1     hsr_lane     clock tree    +0.460     0          +0.084       n/a       n/a  409, 1.89% of area
r1     hsr_lane     global route  +0.184     0          +0.100       0         n/a  502, 2.29%
r1     hsr_lane     detail route  not timed  not timed  not timed    n/a       0    502, 2.29%
r2     hsr_lane     clock tree    +0.656     0          +0.082       n/a       n/a  569, 2.61%
r2     hsr_lane     global route  -0.019     -0.019     +0.100       0         n/a  606, 2.75%
=====  ===========  ============  =========  =========  ===========  ========  ===  ==================

Run s1 (see the record of run s1) takes both levels through scan, clock
trees, routing, two ECO rounds at the top and one at the lane, fill and GDS.
Timing up to detailed routing uses the platform's nominal extraction; the
ECO and final rows use the kit's maximum (setup, slow) and minimum (hold,
fast) rules, as sign-off does. The top's four tap nets are not routed.

=====  ===========  ==============  =========  =========  =========  ========  ===  ==================
run    level        stage           WNS (ns)   TNS (ns)   hold WNS   overflow  DRC  hold buffers
=====  ===========  ==============  =========  =========  =========  ========  ===  ==================
s1     hsr_lane     clock tree      +0.613     0          +0.067     n/a       n/a  1.8%
s1     hsr_lane     global route    +0.136     0          +0.095     0         n/a  396, 1.82%
s1     hsr_lane     detail route    +0.155     0          +0.080     n/a       0    396, 1.81%
s1     hsr_lane     final, max RC   -0.115     -0.334     +0.083     n/a       n/a  396, 1.81%
s1     hsr_lane     ECO and final   +0.097     0          +0.085     n/a       0    396, 1.81%
s1     manatee_hsr  clock tree      +0.712     0          +0.065     n/a       n/a  n/a
s1     manatee_hsr  global route    +0.028     0          +0.030     0         n/a  1,062, 4.08%
s1     manatee_hsr  detail route    -0.453     -15.220    -0.084     n/a       0    967, 3.61%
s1     manatee_hsr  routed, max RC  -0.462     -1.821     -0.020     n/a       n/a  967, 3.61%
s1     manatee_hsr  ECO round 1     -2.253     -10.742    +0.002     n/a       n/a  973, 3.62%
s1     manatee_hsr  ECO and final   +0.125     0          +0.016     n/a       0    979, 3.64%
=====  ===========  ==============  =========  =========  =========  ========  ===  ==================

The DRC column counts the router's own markers after detailed routing;
sign-off's decks are in the record.

Run s2 (see the record of runs s2 and s3) routes the top again from its
floorplan, with the tap nets routed and the spine's tree balanced by
script; its lane is run s1's routed lane with new views. Extraction as in
run s1; the global-route row of run s2 was overwritten before it was read.

=====  ===========  ==============  =========  =========  =========  ========  ===  ==================
run    level        stage           WNS (ns)   TNS (ns)   hold WNS   overflow  DRC  hold buffers
=====  ===========  ==============  =========  =========  =========  ========  ===  ==================
s2     manatee_hsr  clock tree      +0.691     0          +0.068     n/a       n/a  291, 1.18%
s2     manatee_hsr  detail route    +0.500     0          +0.042     n/a       0    372, 1.39%
s2     manatee_hsr  ECO and final   +0.090     0          +0.037     n/a       0    372, 1.38%
=====  ===========  ==============  =========  =========  =========  ========  ===  ==================

The ECO row's repair counted 71 and then 20 changed cells; its first round
routed in a second session after DRT-1231 (the record of runs s2 and s3).

Runs s3b to s3e (see the record of runs s3b to s4) take the top again from its
clock tree stage in the working build, one flow commit each, on run s1's
routed lane with run s2's views. "Routed, max RC" is the routed layout
with sign-off's extraction before the ECO, "ECO round 1" the layout after
the first round; the final rows use sign-off's rules. Rows of run s3c were
overwritten before they were read, except its final one.

=====  ===========  ==============  =========  =========  =========  ========  ===  ==================
run    level        stage           WNS (ns)   TNS (ns)   hold WNS   overflow  DRC  hold buffers
=====  ===========  ==============  =========  =========  =========  ========  ===  ==================
s3b    manatee_hsr  clock tree      +0.706     0          +0.068     n/a       n/a  n/a
s3b    manatee_hsr  global route    +0.120     0          +0.012     0         n/a  n/a
s3b    manatee_hsr  detail route    +0.408     0          -0.081     n/a       0    n/a
s3b    manatee_hsr  ECO round 1     -1.592     -4.059     +0.062     n/a       n/a  667, 2.45%
s3b    manatee_hsr  ECO and final   -0.669     -13.757    +0.078     n/a       63   676, 2.48%
s3c    manatee_hsr  ECO and final   not read   not read   -0.025     n/a       n/r  470, 1.74%
s3d    manatee_hsr  detail route    +0.334     0          -0.058     n/a       0    371, 1.38%
s3d    manatee_hsr  routed, max RC  -0.092     -0.322     +0.014     n/a       n/a  371, 1.38%
s3d    manatee_hsr  ECO and final   +0.168     0          +0.073     n/a       59   446, 1.65%
s3e    manatee_hsr  clock tree      +0.740     0          +0.053     n/a       n/a  342, 1.37%
s3e    manatee_hsr  global route    +0.092     0          +0.002     0         n/a  415, 1.59%
s3e    manatee_hsr  detail route    +0.166     0          -0.073     n/a       0    415, 1.54%
s3e    manatee_hsr  routed, max RC  -0.200     -4.408     +0.002     n/a       n/a  415, 1.54%
s3e    manatee_hsr  ECO round 1     -0.008     -0.023     +0.077     n/a       n/a  437, 1.61%
s3e    manatee_hsr  ECO and final   +0.059     0          +0.080     n/a       59   444, 1.63%
=====  ===========  ==============  =========  =========  =========  ========  ===  ==================

The DRC column of the final rows counts the router's own check after fill
(``build/manatee_hsr/reports/final_drc.rpt``): in run s3e 58 spacing markers
on li1 and one on met2, which were not traced further; n/r is not read.
Sign-off's DRC decks passed in all four runs.

Sign-off's own figures for these runs are in the record of runs s3b to s4: setup
-0.684, +0.105, -0.007 and +0.099 ns, hold +0.081, +0.085, +0.079 and
+0.080 ns for runs s3b, s3c, s3d and s3e.

Run s4 (see the record of runs s3b to s4 and runs/signoff.csv) is ``make signoff
SIGNOFF_ARGS=--record`` in a clean clone of commit ``2db953c``: both levels
from the sources to GDS, sign-off and the own checks. Stage rows as above;
hold buffers are the share of cell area.

=====  ===========  ==============  =========  =========  ========  ========  ===  ==================
run    level        stage           WNS (ns)   TNS (ns)   hold WNS  overflow  DRC  hold buffers
=====  ===========  ==============  =========  =========  ========  ========  ===  ==================
s4     hsr_lane     clock tree      +0.613     0          +0.067    n/a       n/a  322, 1.50%
s4     hsr_lane     global route    +0.103     0          +0.097    0         n/a  409, 1.87%
s4     hsr_lane     detail route    +0.182     0          +0.073    n/a       0    409, 1.87%
s4     hsr_lane     routed, max RC  -0.146     -0.397     +0.086    n/a       n/a  409, 1.87%
s4     hsr_lane     ECO round 1     -0.001     -0.001     +0.087    n/a       n/a  409, 1.87%
s4     hsr_lane     ECO and final   +0.074     0          +0.087    n/a       62   409, 1.87%
s4     manatee_hsr  clock tree      +0.768     0          +0.055    n/a       n/a  384, 1.54%
s4     manatee_hsr  global route    +0.304     0          -0.022    0         n/a  494, 1.90%
s4     manatee_hsr  detail route    +0.272     0          -0.057    n/a       0    494, 1.84%
s4     manatee_hsr  routed, max RC  -0.471     -1.873     -0.062    n/a       n/a  494, 1.84%
s4     manatee_hsr  ECO round 1     -0.198     -0.782     +0.062    n/a       n/a  667, 2.46%
s4     manatee_hsr  ECO and final   -0.275     -1.089     +0.081    n/a       79   685, 2.52%
=====  ===========  ==============  =========  =========  ========  ========  ===  ==================

Sign-off of run s4: lane ``SIGNOFF PASS`` (setup +0.074 ns, hold +0.087
ns); top ``SIGNOFF FAIL`` on ``slack`` (setup -0.468 ns on four endpoints,
hold +0.080 ns), with ``clocks``, ``electrical`` and ``goals`` open.

Trials t1 to t3, L1 and L2 (see the record of trials t1 to t3) test this pass's
changes in builds of their own. The top's trials use run s4's lane. Stage
rows as above; "final" is the flow's own figure after the ECO and fill, and
sign-off figures are from ``signoff run --only timing``.

=====  ===========  ==============  =========  =========  ========  ========  ===  ==================
run    level        stage           WNS (ns)   TNS (ns)   hold WNS  overflow  DRC  hold buffers
=====  ===========  ==============  =========  =========  ========  ========  ===  ==================
t1     manatee_hsr  clock tree      +0.638     0          +0.063    n/a       n/a  527, 2.09%
t1     manatee_hsr  global route    +0.671     0          +0.046    0         n/a  673, 2.55%
t1     manatee_hsr  detail route    +0.596     0          -0.079    n/a       0    673, 2.48%
t1     manatee_hsr  ECO and final   +0.255     0          +0.081    n/a       114  742, 2.72%
t1     manatee_hsr  sign-off        +0.486     0          +0.074    n/a       n/a  742, 2.72%
t2     manatee_hsr  clock tree      +0.646     0          +0.002    n/a       n/a  1,049, 3.80%
t2     manatee_hsr  global route    +0.522     0          -0.052    0         n/a  1,234, 4.27%
t2     manatee_hsr  detail route    +0.673     0          -0.098    n/a       0    1,234, 4.14%
t2     manatee_hsr  ECO and final   +0.209     0          +0.080    n/a       127  1,310, 4.38%
t2     manatee_hsr  sign-off        +0.211     0          +0.080    n/a       n/a  1,310, 4.38%
t3     hsr_lane     global route    not read   n/a        n/a       222       n/a  n/a
t3c    hsr_lane     clock tree      +0.721     0          +0.037    n/a       n/a  583, 2.62%
t3d    hsr_lane     global route    -2.738     -4.065     +0.007    0         n/a  713, 3.15%
L1     hsr_lane     clock tree      +0.420     0          +0.081    n/a       n/a  340, 1.58%
L1     hsr_lane     global route    -0.044     -0.044     +0.086    0         n/a  368, 1.69%
=====  ===========  ==============  =========  =========  ========  ========  ===  ==================

RTL changes of this pass, each with its reason: ``bf02c0d`` registers every
lane port at both levels (run s4's path reports), keeps per-lane reset and
end-of-tile registers and gives each SRAM its own input registers (run s4's
slew and flat timing); ``12d0896`` takes the walker's busy strobe from the
issue cycle and lets an arriving span start a walk (the testbench's
breakdown of busy cycles, review rows W2 to W11).

Trials b0 and v1 to v9 (see the record of run s5) take the lane of the
RTL of ``12d0896`` from one synthesized netlist to the end of global route,
each with one change to the flow of ``3a90e79``. Rows as above; the global
route rows of v1 and v2 are read after the first route and its antenna
diodes, before timing repair, since neither passed the routes after it.

=====  ===========  ==============  =========  =========  ========  ========  ===  ==================
run    level        stage           WNS (ns)   TNS (ns)   hold WNS  overflow  DRC  hold buffers
=====  ===========  ==============  =========  =========  ========  ========  ===  ==================
b0     hsr_lane     clock tree      +0.311     0          +0.039    n/a       n/a  503, 2.28%
b0     hsr_lane     global route    not read   n/a        n/a       131       n/a  n/a
v1     hsr_lane     clock tree      +0.862     0          +0.080    n/a       n/a  242, 1.12%
v1     hsr_lane     global route    -1.162     -20.798    -0.015    0, then   n/a  242, 1.10%
                                                                    GRT-0232
v2     hsr_lane     clock tree      +0.799     0          +0.086    n/a       n/a  298, 1.37%
v2     hsr_lane     global route    -3.217     -10.355    -0.136    0, then   n/a  298, 1.36%
                                                                    GRT-0232
v7     hsr_lane     global route    not read   n/a        n/a       329       n/a  n/a
v8     hsr_lane     global route    not read   n/a        n/a       129       n/a  n/a
v9     hsr_lane     global route    +0.006     0          +0.072    0         n/a  305, 1.40%
=====  ===========  ==============  =========  =========  ========  ========  ===  ==================

Run s5 (see the record of run s5) is ``make signoff
SIGNOFF_ARGS=--record`` in a clean clone of ``a7e6a5c``. It was stopped in
the lane's detailed route, which had 1,159 violations after iteration 17, so
it has no routed row and no sign-off. Trial x1 builds the top of ``a7e6a5c``
on lane views taken from v9 at global route, with the ECO's antenna repair
moved ahead of its slew repair; it has no final stage, since no lane GDS
exists for it.

=====  ===========  ==============  =========  =========  ========  ========  ===  ==================
run    level        stage           WNS (ns)   TNS (ns)   hold WNS  overflow  DRC  hold buffers
=====  ===========  ==============  =========  =========  ========  ========  ===  ==================
s5     hsr_lane     clock tree      +0.862     0          +0.080    n/a       n/a  242, 1.12%
s5     hsr_lane     global route    +0.006     0          +0.072    0         n/a  305, 1.40%
s5     hsr_lane     detail route    not read   n/a        n/a       n/a       n/a  305, stopped
x1     manatee_hsr  clock tree      +0.634     0          +0.061    n/a       n/a  924, 3.38%
x1     manatee_hsr  global route    +0.712     0          -0.062    0         n/a  1,058, 3.70%
x1     manatee_hsr  detail route    +0.726     0          -0.031    n/a       0    1,058, 3.59%
=====  ===========  ==============  =========  =========  ========  ========  ===  ==================

Trial w1 and run s6 (see the record of run s6) take the lane of
``cb534fb``, with its smaller clock tree and the buffers ahead of early
registers, from run s5's placement (w1) and from a clean clone (s6, ``make
signoff THREADS=8 SIGNOFF_ARGS=--record``). Trials x2 to x5 build the top on
lane views from w1's global route: x2 with the ECO change of trial x1, x3 to
x5 with the ECO of ``282a0f1`` (clock balance, buffer upsizing, SRAM output
buffer) on x2's routed database. ECO rows are each round's own summary,
which times the routed round on the extraction it started from, with
estimates for the nets it changed.

=====  ===========  ==============  =========  =========  ========  ========  ===  ==================
run    level        stage           WNS (ns)   TNS (ns)   hold WNS  overflow  DRC  hold buffers
=====  ===========  ==============  =========  =========  ========  ========  ===  ==================
w1     hsr_lane     clock tree      +0.683     0          +0.084    n/a       n/a  323, 1.53%
w1     hsr_lane     global route    +0.039     0          +0.081    0         n/a  357, 1.69%
s6     hsr_lane     clock tree      +0.683     0          +0.084    n/a       n/a  323, 1.53%
s6     hsr_lane     global route    +0.039     0          +0.081    0         n/a  357, 1.69%
s6     hsr_lane     detail route    not read   n/a        n/a       n/a       0    357, then diodes;
                                                                                   third route running
x2     manatee_hsr  clock tree      +0.571     0          +0.033    n/a       n/a  991, 3.60%
x2     manatee_hsr  global route    +0.212     0          -0.041    0         n/a  1,300, 4.51%
x2     manatee_hsr  detail route    +0.171     0          -0.019    n/a       0    1,300, 4.37%
x2     manatee_hsr  ECO round 1     stopped    n/a        n/a       n/a       n/a  n/a (GRT-0264)
x3     manatee_hsr  ECO round 2     +0.103     0          +0.080    n/a       0    1,464, 4.88%
x4     manatee_hsr  ECO round 2     +0.083     0          +0.080    n/a       0    1,458, 4.85%
x5     manatee_hsr  ECO round 3     +0.130     0          +0.080    n/a       0    1,459, 4.86%
=====  ===========  ==============  =========  =========  ========  ========  ===  ==================

Run s7 (see the record of run s7) is ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` in a clean clone of ``09df54a``, whose antenna
rounds reroute only the nets that the diodes touch. Trials a2 to a5, a7 and a8 try
antenna repair on s6's routed lane and at s7's global route; trial t3
builds the top of ``09df54a`` on s6's routed lane after a3's first ECO
round. The detail route rows are the first route's, before its antenna
rounds.

=====  ===========  ==============  =========  =========  ========  ========  ============  ==================
run    level        stage           WNS (ns)   TNS (ns)   hold WNS  overflow  DRC           hold buffers
=====  ===========  ==============  =========  =========  ========  ========  ============  ==================
s7     hsr_lane     global route    +0.039     0          +0.081    0         n/a           357, 1.69%
s7     hsr_lane     detail route    +0.341     0          +0.058    n/a       0             357, 1.69%
a3     hsr_lane     ECO round 1     +0.142     0          +0.084    n/a       0             357, 1.68%
a5     hsr_lane     global route    stopped    n/a        n/a       GRT-0232  n/a           n/a
t3     manatee_hsr  clock tree      +0.664     0          +0.048    n/a       n/a           916, 3.33%
t3     manatee_hsr  global route    +0.506     0          -0.056    0         n/a           1,098, 3.82%
t3     manatee_hsr  detail route    +0.245     0          -0.095    n/a       0             1,098, 3.82%
t3     manatee_hsr  final           +0.064     0          +0.063    n/a       102 markers   1,580, 5.19%
t4     manatee_hsr  final           +0.087     0          +0.063    n/a       98 markers    1,673, 5.48%
=====  ===========  ==============  =========  =========  ========  ========  ============  ==================

Run s9 (see the record of runs s8 and s9) is ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` in a clean clone of ``a2bd006``, whose lane places
its antenna diodes in the rows' gaps on the global route's wires; run s8,
the same of ``567ea05``, was stopped in its lane's first detailed route.
Trials g1 to g5 repair the antennas at the lane's global route from run
s7's clock tree, a9 runs an antenna round with diodes in the gaps on s7's
routed lane, and t5 to t7 run the top's last ECO round again on t4's
database. The detail route row is the first route's, before its antenna
rounds.

=====  ===========  ==============  =========  =========  ========  ========  ============  ==================
run    level        stage           WNS (ns)   TNS (ns)   hold WNS  overflow  DRC           hold buffers
=====  ===========  ==============  =========  =========  ========  ========  ============  ==================
g1     hsr_lane     global route    not read   n/a        n/a       0         n/a           n/a
g3     hsr_lane     global route    stopped    n/a        n/a       152       n/a           n/a
g4     hsr_lane     global route    stopped    n/a        n/a       GRT-0232  n/a           n/a
g5     hsr_lane     global route    +0.018     0          +0.081    0         n/a           357, 1.69%
s9     hsr_lane     global route    +0.018     0          +0.081    0         n/a           357, 1.69%
s9     hsr_lane     detail route    +0.400     0          +0.063    n/a       0             357, 1.69%
t5     manatee_hsr  final           +0.107     0          +0.070    n/a       98 markers    1,740, 5.68%
t6     manatee_hsr  final           +0.087     0          +0.064    n/a       94 markers    1,675, 5.48%
t7     manatee_hsr  final           +0.083     0          +0.063    n/a       94 markers    1,675, 5.48%
=====  ===========  ==============  =========  =========  ========  ========  ============  ==================

Run s9 was resumed at ``9f53033`` (see the record of the resumed run s9). Trial t13
takes trial t8's global placement of the top through the flow of
``05c50e8``, which buffers far SRAM inputs, on the lane views of t7; t13a
moved the spine tree's inner buffers to their loads and was stopped after
the clock tree stage, and t15 runs t13's last ECO round again with the
flow of ``6627cd9``. The detail route row is the first route's, before
its antenna rounds; its figures use the route's own extraction, the
others as above.

=====  ===========  ==============  =========  =========  ========  ========  ============  ==================
run    level        stage           WNS (ns)   TNS (ns)   hold WNS  overflow  DRC           hold buffers
=====  ===========  ==============  =========  =========  ========  ========  ============  ==================
t13a   manatee_hsr  clock tree      +0.581     0          +0.067    n/a       n/a           1,093, 3.96%
t13    manatee_hsr  clock tree      +0.664     0          +0.048    n/a       n/a           919, 3.34%
t13    manatee_hsr  global route    -0.021     -0.021     -0.131    0         n/a           1,060, 3.69%
t13    manatee_hsr  detail route    -0.387     -0.512     -0.131    n/a       0             1,060, 3.69%
t13    manatee_hsr  final           +0.062     0          +0.077    n/a       105 markers   1,283, 4.28%
t15    manatee_hsr  final           +0.042     0          +0.070    n/a       105 markers   1,282, 4.28%
=====  ===========  ==============  =========  =========  ========  ========  ============  ==================

Run s9 from the lane's ECO on, and the trials of the top's met1 antenna
nets (see the record of run s9's lane sign-off). Trial a3c takes t13's clock tree
database through global and detailed route with met1 at 0.95 at global
route. The detail route rows are the first route's, with its own
extraction.

=====  ===========  ==============  =========  =========  ========  ========  ============  ==================
run    level        stage           WNS (ns)   TNS (ns)   hold WNS  overflow  DRC           hold buffers
=====  ===========  ==============  =========  =========  ========  ========  ============  ==================
s9     hsr_lane     final           +0.244     0          +0.038    n/a       48 markers    357, 1.68%
a3c    manatee_hsr  global route    +0.900     0          -0.219    0         n/a           1,036, 3.59%
a3c    manatee_hsr  detail route    +0.843     0          -0.287    n/a       0             1,036, 3.59%
s9     manatee_hsr  clock tree      +0.619     0          +0.050    n/a       n/a           919, 3.36%
s9     manatee_hsr  global route    +0.537     0          -0.172    0         n/a           1,066, 3.73%
s9     manatee_hsr  detail route    +0.403     0          -0.299    n/a       0             1,066, 3.73%
s9     manatee_hsr  final           +0.069     0          +0.068    n/a       110 markers   1,446, 4.78%
=====  ===========  ==============  =========  =========  ========  ========  ============  ==================

Trial t16 takes s9's top from its global route through the clock lift, the
lanes' input hold budget in the ECO and three ECO rounds (see the record
of trial t16). The first final row is the trial's two-round ECO,
whose sign-off failed electrical on one net; the second is after the third
round. Run s10, the clean ``make signoff`` of the flow, was started beside
it; its rows follow below.

=====  ===========  ==============  =========  =========  ========  ========  ============  ==================
run    level        stage           WNS (ns)   TNS (ns)   hold WNS  overflow  DRC           hold buffers
=====  ===========  ==============  =========  =========  ========  ========  ============  ==================
t16    manatee_hsr  detail route    +0.137     0          -0.029    n/a       0             1,066, 3.73%
t16    manatee_hsr  final, 2 ECOs   +0.006     0          +0.077    n/a       109 markers   2,066, 6.77%
t16    manatee_hsr  final, 3 ECOs   +0.006     0          +0.082    n/a       109 markers   2,068, 6.77%
t17    manatee_hsr  final           +0.006     0          +0.082    n/a       109 markers   2,068, 6.77%
=====  ===========  ==============  =========  =========  ========  ========  ============  ==================

Trial t17 is the top alone by ``make`` at ``c4c2b01`` on s9's lane outputs;
its sign-off gave ``SIGNOFF PASS``.

Run s10, the release build: ``make signoff THREADS=8 SIGNOFF_ARGS=--record``
from a clean clone, with every stage from the lane's ECO on, and the top's
from floorplan on, at ``54df437`` (see the record of run s10). Both
levels gave ``SIGNOFF PASS`` and every own check passed. The detail route
rows are the first route's, with its own extraction.

=====  ===========  ==============  =========  =========  ========  ========  ============  ==================
run    level        stage           WNS (ns)   TNS (ns)   hold WNS  overflow  DRC           hold buffers
=====  ===========  ==============  =========  =========  ========  ========  ============  ==================
s10    hsr_lane     global route    +0.018     0          +0.081    0         n/a           357, 1.69%
s10    hsr_lane     detail route    +0.400     0          +0.063    n/a       0             357, 1.69%
s10    hsr_lane     final           +0.244     0          +0.038    n/a       48 markers    357, 1.68%
s10    manatee_hsr  clock tree      +0.619     0          +0.050    n/a       n/a           919, 3.36%
s10    manatee_hsr  global route    +0.537     0          -0.172    0         n/a           1,066, 3.73%
s10    manatee_hsr  detail route    +0.137     0          -0.029    n/a       0             1,066, 3.73%
s10    manatee_hsr  final           +0.006     0          +0.082    n/a       109 markers   2,068, 6.77%
=====  ===========  ==============  =========  =========  ========  ========  ============  ==================

Run s11 lays out the RTL of ``b8980a6``, which mends two defects of release
1.0's RTL (see the record of run s11), in a clean clone made at
``8713050``, whose lane sources are the same, and pulled to ``35eeaff``
before the lane's last repair stage, the lane's sign-off and the top. The
lane's first sign-off failed on one antenna net and on one clock leaf's
slew at the typical corner. Its first final row is that layout, and its
final row the one after the last repair stage (``flow/eco_fix.tcl``). The top was built from floorplan
on the repaired lane's views.

=====  ===========  ==============  =========  =========  ========  ========  ============  ==================
run    level        stage           WNS (ns)   TNS (ns)   hold WNS  overflow  DRC           hold buffers
=====  ===========  ==============  =========  =========  ========  ========  ============  ==================
s11    hsr_lane     global route    +0.072     0          +0.081    0         n/a           434, 2.03%
s11    hsr_lane     detail route    +0.099     0          +0.059    n/a       0             434, 2.03%
s11    hsr_lane     first final     +0.231     0          +0.021    n/a       66 markers    436, 2.03%
s11    hsr_lane     final           +0.237     0          +0.025    n/a       64 markers    474, 2.20%
s11    manatee_hsr  clock tree      +0.618     0          +0.060    n/a       n/a           1,194, 4.23%
s11    manatee_hsr  global route    +0.482     0          +0.032    0         n/a           1,390, 4.70%
s11    manatee_hsr  detail route    +0.263     0          -0.006    n/a       0             1,390, 4.70%
s11    manatee_hsr  final           +0.123     0          +0.080    n/a       107 markers   2,380, 7.53%
=====  ===========  ==============  =========  =========  ========  ========  ============  ==================

Run s12 lays out the RTL of ``6637263``, whose clock-domain transfers no
longer deliver a word loaded before a reset of their destination's domain
(see the record of run s12), in a clone made at that commit with a copy of
run s11's build. Every lane stage was kept by its content hash, so the lane
is run s11's. The top was built from synthesis; its first final row is the
layout before the last repair stage (``flow/clock_split.tcl``), which
failed sign-off on one spine clock net's slew, and its final row the one
after it.

=====  ===========  ==============  =========  =========  ========  ========  ============  ==================
run    level        stage           WNS (ns)   TNS (ns)   hold WNS  overflow  DRC           hold buffers
=====  ===========  ==============  =========  =========  ========  ========  ============  ==================
s12    manatee_hsr  clock tree      +0.685     0          +0.065    n/a       n/a           1,189, 4.23%
s12    manatee_hsr  global route    +0.564     0          -0.004    0         n/a           1,372, 4.66%
s12    manatee_hsr  detail route    +0.928     0          -0.049    n/a       0             1,372, 4.66%
s12    manatee_hsr  first final     +0.442     0          +0.080    n/a       89 markers    2,224, 7.10%
s12    manatee_hsr  final           +0.316     0          +0.079    n/a       89 markers    2,231, 7.12%
=====  ===========  ==============  =========  =========  ========  ========  ============  ==================

Run s13 (see the record of run s13) builds release 1.2's flow again from an
empty build folder, to measure its antennas on the GDS and to take the new
antenna stage (``flow/antenna_gds.tcl``). Its lane repeats run s11's figures
through the detailed route, where the working session ended it.

=====  ===========  ==============  =========  =========  ========  ========  ============  ==================
run    level        stage           WNS (ns)   TNS (ns)   hold WNS  overflow  DRC           hold buffers
=====  ===========  ==============  =========  =========  ========  ========  ============  ==================
s13    hsr_lane     clock tree      +0.791     0          +0.084    n/a       n/a           401, 1.88%
s13    hsr_lane     global route    +0.072     0          +0.081    0         n/a           434, 2.03%
s13    hsr_lane     detail route    +0.099     0          +0.059    n/a       0             434, 2.03%
=====  ===========  ==============  =========  =========  ========  ========  ============  ==================

Run s14 (see the record of run s14) lays out both levels from an empty build
folder with the flow that reads the kit's LEF as the layouts hold it, a
diode with diffusion and no gate, and gives buffers in the antenna rounds
to nets that diodes would not mend. Run s14a bounded the lane's wires at
200 um in repair, and its detailed route was stopped with 800 violations
after 13 iterations.

=====  ===========  ==============  =========  =========  ========  ========  ============  ==================
run    level        stage           WNS (ns)   TNS (ns)   hold WNS  overflow  DRC           hold buffers
=====  ===========  ==============  =========  =========  ========  ========  ============  ==================
s14a   hsr_lane     clock tree      +0.864     0          +0.089    n/a       n/a           339, 1.54%
s14a   hsr_lane     global route    +0.018     0          +0.064    0         n/a           368, 1.66%
s14a   hsr_lane     detail route    n/a        n/a        n/a       n/a       800, stopped  368, 1.66%
s14    hsr_lane     clock tree      +0.791     0          +0.084    n/a       n/a           401, 1.88%
s14    hsr_lane     global route    +0.072     0          +0.081    0         n/a           434, 2.03%
=====  ===========  ==============  =========  =========  ========  ========  ============  ==================
