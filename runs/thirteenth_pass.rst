Run s11: two RTL defects of release 1.0 mended, and the layout of the mended RTL
================================================================================

Release 1.0 had two defects in its RTL. Both are mended in ``rtl/``, each
with a test that fails before the mend and passes after it, and run s11
lays out the mended RTL. This record gives the causes, the tests before and
after, the proof that the lane's mend leaves its netlist's function as
released, the lane's last repair after its first sign-off, and the top,
the own checks and the release sign-off of run s11, which is release 1.1.

The forwarding table's bank index
---------------------------------

The write table turned a step's pieces onto four banks with
``push_addr[2'(b - int'(tail[1:0]))]``. A size cast keeps the signedness of
its operand (IEEE 1800-2017, 6.24.1), so the index was signed and its values
2 and 3 were the indices -2 and -1, which read X from a four-element array
(7.4.6). Two of the four banks read X at every value of ``tail``. Verilator
reads the index as unsigned, and Yosys mapped each out-of-range arm to the
in-range element, so the bench and release 1.0's netlists rotated
correctly, and the four-state check, which ran 32 idle cycles after reset,
sent no span. ``8713050`` assigns the difference to a two-bit variable
before it indexes the arrays. Every other index in ``rtl/`` that is an
arithmetic expression is unsigned or stays in range.

The four-state check now simulates the RTL itself in Icarus with both
resets at their minimum length and then the span traffic of
``clip_directed``, and fails unless every lane's write table has taken
three- and four-piece steps at all four values of ``tail``
(the verification plan, Four-state reset and traffic).

``scripts/release_equivalence/release_equivalence.py`` proves a lane
netlist equal to the lane's RTL register for register, with every X of the
RTL an unconstrained input in every cycle. Release 1.0's synthesized lane
netlist was rebuilt from ``8bb1c1f`` (the lane's sources are those of
``54df437``) and checked against the mended RTL::

   flip-flops   RTL 3444   netlist 3442;  with a point   3437 / 3442
   X in the netlist: 0 constant bits
   identical on both sides 2 | proven from one cycle before 4266 | proven from two cycles before 139 | unproven 0
   release equivalence: PASS

The released lane therefore implements the mended RTL, and the lane did not
need a new layout for this mend. Release 1.0's databases were not on the
machine of this run, so the lane had to be built again in any case, and it
was built from ``rtl/`` as it now stands, so that both levels come from one
commit. The mended RTL's own synthesized netlist (463 cells more than the
released one) passes the same check. The proof is an induction step from
two cycles in which every point agreed; reset is not checked, and the
release's routed netlist, which its sign-off proved equal to the
synthesized one, was not checked directly.

The counts of a tile
--------------------

The core applied a received CTRL word as soon as the span input had passed
a tile's end-of-tile beat, and every counter gated its event by the word in
force in the event's own cycle. A tile's walks, resolve and end-of-tile run
beat come after that, so its ``TILES`` count and its lanes' ``STEPS``,
``BUSY`` and ``BUSY_STEPS`` went under the next word while its ``SPANS``
stayed under its own. The first tile after a core reset, whose resent word
arrives after the tile has opened, lost its ``TILES`` and most of its steps.
Two bench cases expected that split.

``b8980a6`` keeps the closed tile's word in the control apply until the
tile's end-of-tile run beat leaves, for ``TILES``, and, in the router, each
lane's count of the closed tile's spans whose credit the lane has not
returned, for the lane's counters (the specification, Clock-domain transfers). A
dropped span now opens its tile as a passed one does. The lane partition
did not change.

Tests before and after
----------------------

=============================  ====================================  ====================
test                           before the mend                       after
=============================  ====================================  ====================
four-state check, top RTL      FAIL on ``8bb1c1f``: ``span_ready``   PASS on ``8713050``
with traffic                   X from cycle 221, 88 of 1,996 span    and on ``b8980a6``
                               beats taken, no run beat
release equivalence            FAIL for the RTL of ``8bb1c1f``,      PASS, 0 unproven
                               484 points, all in the rotation
bench ``reset_tile``           FAIL on ``8713050``: TILES 0          PASS on ``b8980a6``
                               (1 due), STEPS1 0 (15 due); 57 of
                               65 rounds wrong
bench ``ctrl_tile``            FAIL on ``8713050`` in each of six    PASS on ``b8980a6``
                               episodes, for example STEPS1 15
                               with both tiles resident (91 due)
bench ``core_reset``,          pass while they expected the split;   PASS on ``b8980a6``
``apb_regs``                   with the tile counted whole, FAIL
                               on ``8713050`` on TILES
=============================  ====================================  ====================

``make ci`` on a clean clone of ``ed79951`` passed: bench 16 of 16 runs at
the top and 15 of 15 at the lane, coverage at the top lines 99.84% and
branches 99.33%, mutants 30 of 30 and 18 of 20 control mutants.

The layout
----------

The clone was made at ``8713050`` and ``make lane THREADS=8`` started at
13:59 on 26 December. The lane's sources are the same at ``b8980a6`` and
later; only its bench list in ``designs/hsr_lane.json`` changed, which
synthesizes to the same netlist (md5 ``a19c74bc``). The flow's figures:

====================  ============  ============  ============  ============
stage                 setup, slow   hold, fast    cell area     hold buffers
====================  ============  ============  ============  ============
global route          +0.072 ns     +0.081 ns     214,213 um2   434, 2.03%
detailed route        +0.099 ns     +0.059 ns     214,213 um2   434, 2.03%
====================  ============  ============  ============  ============

Global route had no overflow. Detailed route ended with no violation and 28
nets over the antenna ratio, against 121 in run s10. The antenna stage
placed 30 diodes and then one, and left one net over the ratio, at
``p0_wdata[55]_reg/D``, which has no gap for a diode within 40 um.

=========================  ============  ========
stage                      ended         time
=========================  ============  ========
synthesis to global route  14:04         5 min
detailed route             15:13         1 h 09
antennas, two rounds       16:05         52 min
=========================  ============  ========

The ECO ran two rounds. The first made 47 clock leaves ``clkbuf_16`` and
changed 60 cells, and its reroute reached no violation in 40 passes; the
second changed three cells. The lane's stages after detailed route:

====================  ============  ============  ============  ============
stage                 setup, slow   hold, fast    cell area     hold buffers
====================  ============  ============  ============  ============
ECO start             +0.230 ns     +0.016 ns     215,143 um2   434, 2.02%
final                 +0.231 ns     +0.021 ns     215,164 um2   436, 2.03%
====================  ============  ============  ============  ============

=========================  ============  ========
stage                      ended         time
=========================  ============  ========
ECO, two rounds            18:33         2 h 28
final, views               18:36         3 min
sign-off                   18:50         14 min
=========================  ============  ========

The lane's sign-off (``make -j2 signoff THREADS=8 SIGNOFF_ARGS=--record`` in
the clone, pulled to ``4136439``) failed on two checks and passed the other
25, ``rtl`` among them, which proves the final netlist equal to the mended
RTL::

   FAIL  antenna      0 of 1 items passed, 52 s
           fail nets: 1 nets break an antenna rule: net948 on met4 at p0_wdata[55]_reg/D (ratio 3125.53, at most 2778.20)
   FAIL  clocks       8 of 10 items passed, 99 s
           fail slew/func/tt_025C_1v80: 159.76 ps (at most 150), u_clipper.s7_node_tag[5]_reg/CLK; 23 of 3442 pins over
   SIGNOFF FAIL hsr_lane (not signed off): 25 passed; failed: antenna, clocks

Setup slack +0.231 ns, hold slack +0.021 ns, 11.30 mW at typical, port
skew 0.295 ns at the slow corner (limit 0.3), drop 0.0075%, lines 99.747%
and branches 99.636%, mutants 86.7% of 30 and 95% of 20 control mutants.

All 23 clock pins over 150 ps at typical hang on one leaf,
``clkbuf_leaf_12_u_clipper.s7_clock``, which the ECO had already made a
``clkbuf_16`` and which drives 23 registers (159.8 ps at the worst), so a
stronger cell cannot mend it; its sinks must be split between two leaves.
The antenna net's gate, ``p0_wdata[55]_reg/D``, is the one that the antenna
stage found no gap for within 40 um in both rounds, as in earlier runs'
south-band port registers. Both need a scripted repair on the routed lane
before the lane can sign off, and that changes the lane's views, so the top
is laid out after it.

The lane's last repair
----------------------

``4a278b8`` and ``35eeaff`` add a stage after the ECO, ``11_eco_fix``
(``flow/eco_fix.tcl``), which the lane's final stage now reads. It works in
rounds on the routed database. Each round extracts the typical corner with
the nominal rules, as sign-off does for its clock figures, splits the
registers of every clock buffer over 145 ps at its registers between the
buffer and a copy of it at the centre of the farther group (two groups by
location), gives each gate pin over the antenna ratio a diode in the free
gap nearest to any pin of its net, the driver included, routes only the
changed nets again, and runs one ECO round (``flow/eco.tcl``) on slow and
fast extraction after it. The stage ends at the first round whose edit
changes nothing.

A first version without the ECO round (``4a278b8``) placed the same cells,
and the lane's sign-off then passed ``antenna`` and ``clocks`` but failed
``slack``::

   FAIL  slack        28 of 30 items passed, 48 s
           fail hold/func/ff_n40C_1v95: -0.02593 ns (at least 0), u_clipper.s7_line[1]_reg/Q to head_set_line[1]_reg/D; 27 of 7000 endpoints miss, by 0.312 ns in all
   SIGNOFF FAIL hsr_lane (not signed off): 26 passed; failed: slack

The two lighter leaves clock their registers earlier, so paths launched
from them reach their captures earlier. ``35eeaff`` adds the ECO round, and
the stage ran again from the ECO's database (21 minutes)::

   eco_fix: clkbuf_leaf_11_u_clipper.s7_clock, 25 registers up to 147.7 ps at the typical corner: 13 of them on clkbuf_leaf_11_u_clipper.s7_clock_split_1 at (470.6, 201.3) um
   eco_fix: clkbuf_leaf_12_u_clipper.s7_clock, 23 registers up to 159.8 ps at the typical corner: 7 of them on clkbuf_leaf_12_u_clipper.s7_clock_split_1 at (360.6, 136.0) um
   eco_fix: eco_fix_diode_0 on net948 for p0_wdata\[55\]_reg/D, 1.2 um from place948/X

The diode stands beside the net's driver, 307 um from the gate, where the
rows have room. The whole net lies on met1 to met4, so the diode is joined
to the gate's met4 wire as soon as met4 is made. The route of the three
cells' five nets ended with no violation and no antenna net. The ECO round
started at hold -0.026 ns at the fast corner on its extraction, as sign-off
read it, found 45 endpoints under its 0.02 ns margin, changed 38 cells,
and routed their nets and those of 59 abutting cells with no violation; one
net over the ratio took a diode in its antenna round. Round 2 found no clock
buffer over 145 ps and no net over the ratio.

====================  ============  ============  ============  ============
stage                 setup, slow   hold, fast    cell area     hold buffers
====================  ============  ============  ============  ============
first final           +0.231 ns     +0.021 ns     215,164 um2   436, 2.03%
ECO round of the fix  +0.236 ns     +0.023 ns     215,599 um2   474, 2.20%
final                 +0.237 ns     +0.025 ns     215,599 um2   474, 2.20%
====================  ============  ============  ============  ============

The lane's sign-off, in ``make -j2 signoff THREADS=8 SIGNOFF_ARGS=--record``
in the clone pulled to ``35eeaff``, beside the top's build::

   PASS  antenna      1 of 1 items passed, 59 s
   PASS  slack        30 of 30 items passed, 62 s
   PASS  clocks       10 of 10 items passed, 169 s
   PASS  drc          3 of 3 items passed, 477 s
   SIGNOFF PASS hsr_lane: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record

Setup slack +0.237 ns at the slow corner, hold slack +0.025 ns at the fast
corner, clock slew at typical 136.7 ps, port skew 0.292 ns (limit 0.3),
11.33 mW at typical, drop 0.0075%, 26,217 cells placed, 66.3% of the core,
lines 99.747% and branches 99.636%, mutants 86.7% of 30 and 95% of 20
control mutants. The routed lane is ``runs/s11_lane_route.png``.

The top
-------

The top was built from floorplan on the repaired lane's views, beside the
lane's sign-off, in the same make. It repeated the early look on the
unrepaired views figure for figure up to global route.

====================  ============  ============  ============  ============
stage                 setup, slow   hold, fast    cell area     hold buffers
====================  ============  ============  ============  ============
clock tree            +0.618 ns     +0.060 ns     282,423 um2   1,194, 4.23%
global route          +0.482 ns     +0.032 ns     296,270 um2   1,390, 4.70%
detailed route        +0.263 ns     -0.006 ns     296,270 um2   1,390, 4.70%
met1 lift             +0.598 ns     +0.063 ns     305,392 um2   1,390, 4.56%
ECO round 1 start     -0.029 ns     -0.056 ns     305,392 um2   1,390, 4.56%
ECO round 2 start     +0.124 ns     +0.072 ns     314,012 um2   2,167, 6.91%
final                 +0.123 ns     +0.080 ns     316,260 um2   2,380, 7.53%
====================  ============  ============  ============  ============

Global route had no overflow and 569 nets over the antenna ratio on its
guides. Detailed route ended with no violation and 508 such nets. The
antenna stage's rounds placed 3,600, 42 and 3 diodes and left two nets,
both on met1, which the met1 lift moved off met1 (14 runs) and left clean.
The ECO's first round gave 84 buffers a stronger cell for their loads'
slew, held all 680 lane inputs to 0.3 ns after the lanes' mean arrival,
and inserted 777 hold buffers for 721 endpoints; the second inserted 212,
and the third one. Each round's route found the reset pin of
``u_node_port3.depth_p0_wdata_copy[1]_reg`` without an access point once
and routed its net anew. The final stage counted 107 router markers after
fill and no net over the antenna ratio.

=========================  ============  ========
stage                      ended         time
=========================  ============  ========
lane's last repair         20:15         21 min
lane final, views          20:20         5 min
lane sign-off              20:28         8 min
top, floorplan to CTS      20:27         7 min
top, global route, lift    20:32         5 min
top, detailed route        20:45         13 min
top, antennas, met1 lift   21:08         23 min
top, ECO, three rounds     21:56         48 min
top, final                 21:58         2 min
top sign-off               22:22         24 min
own checks                 22:12         beside it
=========================  ============  ========

The top's sign-off, beside the own checks::

   PASS  antenna      1 of 1 items passed, 505 s
   PASS  ir           2 of 2 items passed, 1008 s
   SIGNOFF PASS manatee_hsr: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Setup slack +0.203 ns at the slow corner and hold slack +0.080 ns at the
fast corner (s10: +0.053 and +0.082 ns), clock slew at typical 113.7 ps,
172.4 mW at typical (142.7 mW of it the SRAMs), drop 0.468%, lines
99.839% and branches 99.329%, mutants 100% of 30 and 90% of 20 control
mutants. The routed top is ``runs/s11_top_route.png``.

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
                       unknown bit, every counter as expected
four-state, RTL        both levels; every lane's write table took three- and
                       four-piece steps at all four values of ``tail``
flat timing            func: setup +0.203 ns at ss, hold +0.025 ns at ff; shift:
                       setup +14.283 ns at ss, hold +0.025 ns at ff
clock figures          skew 0.724 ns at ss and 0.289 ns at ff (limit 0.8), insertion
                       5.778 and 2.126 ns (limit 6.0), tap spread 15 and 4 ps
                       (limit 150)
hold share             lane 474 buffers, 2.20%; top 2,380, 7.53% (limit 8%)
utilization            lane 66.3%, top 15.4% of the core (plan 70%)
=====================  ===============================================================

The four-state run on the final netlists is the first with span traffic
on routed netlists. It cannot count the write table's steps, which have no
named signal in a netlist, so the step pairs are counted in the RTL run
only.

Release sign-off and hand-off
-----------------------------

``739157f`` commits the recorded ``runs/signoff.csv`` and the tables of
doc/generated (``make pin-tables lane-budgets RUN=s11``). At that commit,
in the same clone, ``signoff run signoff/hsr_lane.toml --release -j 8``
ran first::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS hsr_lane: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults

``make handoff`` wrote the 16 views of each level into ``build/handoff/``
beside it, and its listing opens::

   commit 739157fd8f30cf92c69694565045aa973ee9e050
   tree clean

``signoff run signoff/manatee_hsr.toml --release -j 8`` then ran and ended
at 23:05::

   PASS  drc          3 of 3 items passed, 1323 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS manatee_hsr: 30 passed; not applicable: lock, frozen, rebuilt, faults

The hand-off constraints name the same reference pins for the ports' mean
clock arrival as sign-off's ``effective.sdc`` in every mode and corner at
both levels, for example ``u_span_queue.entry_span[104]_reg/CLK`` for the
lane at the slow corner and ``status_word[235]_reg/CLK`` and
``u_node_port1.append_entry[16]_reg/CLK`` for the top's two clocks there.
The lock is not compared in the clone, which has no locked limits beside
it.

Against release 1.0
-------------------

==========================================  ===================  ===================
figure                                      run s10 (1.0)        run s11 (1.1)
==========================================  ===================  ===================
lane setup at ss, sign-off                  +0.244 ns            +0.237 ns
lane hold at ff, sign-off                   +0.038 ns            +0.025 ns
lane clock slew at typical                  148.8 ps             136.7 ps
lane hold buffers                           357, 1.68%           474, 2.20%
top setup at ss, sign-off                   +0.053 ns            +0.203 ns
top hold at ff, sign-off                    +0.082 ns            +0.080 ns
top hold buffers                            2,068, 6.77%         2,380, 7.53%
flat func setup at ss, hold at ff           +0.053, +0.038 ns    +0.203, +0.025 ns
skew at ss, insertion at ss                 0.720, 5.470 ns      0.724, 5.778 ns
top power at typical                        169.7 mW             172.4 mW
spine cells, synthesized                    14,379               14,582
==========================================  ===================  ===================

Not run on run s11: the lock comparison in the clone (above), and the
release equivalence script on s11's lane netlist, which sign-off's ``rtl``
check already proves equal to the mended RTL.
