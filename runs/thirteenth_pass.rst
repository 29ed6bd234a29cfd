Run s11: two RTL defects of release 1.0 mended, and the layout of the mended RTL
================================================================================

Release 1.0 had two defects in its RTL. Both are mended in ``rtl/``, each
with a test that fails before the mend and passes after it, and run s11
lays out the mended RTL. This record gives the causes, the tests before and
after, the proof that the lane's mend leaves its netlist's function as
released, and how far run s11 had come when this record was written.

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
(doc/verification.rst, Four-state reset and traffic).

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
returned, for the lane's counters (doc/plan.rst, Clock-domain transfers). A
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

When this record was written the top had started from floorplan on these
lane views beside the lane's sign-off, and had passed global route with
+0.482 ns of setup slack and +0.032 ns of hold slack, no overflow, and
1,390 hold buffers (4.70% of cell area, against 1,066 and 3.73% in run s10
at the same stage). These are an early look only, since the lane's repair
will change the top's inputs.

Not run yet on the mended RTL: the repair of the lane's clock leaf and
antenna net and the lane's sign-off after it, the whole top, the own checks on final views (scan flush, four-state on final
netlists, flat timing, clock figures, hold share, utilization), ``make
handoff`` and ``signoff run --release``.
