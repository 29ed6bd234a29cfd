Run s13: antennas measured on the GDS
=====================================

Release 1.2 met the kit's antenna rule only as ``check_antennas`` judges
it, on the routed wires with the LEF's pin areas. This record gives the
project's own measurement on the GDS (``scripts/gds_antenna``), what it
found on the rebuilt lane, the stage that now repairs by it
(``flow/antenna_gds.tcl``) and how far run s13 got.

The build folder of run s12 was not at hand, so run s13 starts from an
empty one at ``8b69240`` with the flow of release 1.2, and takes the lane
through its clock tree, global route and detailed route. Those stages
repeat run s11's figure for figure, which is release 1.2's lane:

=====  ===========  ============  =========  =========  ========  ========  =====  ============
run    level        stage         WNS (ns)   TNS (ns)   hold WNS  overflow  DRC    hold buffers
=====  ===========  ============  =========  =========  ========  ========  =====  ============
s11    hsr_lane     global route  +0.072     0          +0.081    0         n/a    434, 2.03%
s13    hsr_lane     global route  +0.072     0          +0.081    0         n/a    434, 2.03%
s11    hsr_lane     detail route  +0.099     0          +0.059    n/a       0      434, 2.03%
s13    hsr_lane     detail route  +0.099     0          +0.059    n/a       0      434, 2.03%
=====  ===========  ============  =========  =========  ========  ========  =====  ============

The global route stage again placed 189 diodes and found no gap for
``p0_wdata[55]_reg/D``, as in run s11. The detailed route took 1 h 48 min
at eight threads (18:37 to 20:25).

The check
---------

``gds_antenna.py`` reads the whole GDS with KLayout and, for each metal of
the stack, extracts the nets from poly, diffusion, contacts and li1 up to
that metal. Every cluster that holds gate area is a partial net of that
metal and of the cut above it; its side area (metal) or area (cut) over its
gate area is judged against the technology LEF's PWL at the diffusion that
the cluster holds, so a driver or diode counts from the layer that joins
it. A cluster that reaches a tap is a supply net and is skipped.
``name_violations.tcl`` names each partial net's gate pins on the database.

``tests/test_gds_antenna.py`` builds 13 small layouts whose figures are
worked by hand: a long met1 wire on a gate with no diffusion, the same with
a diode, two met4 pieces that reach the gate through met3, a diode joined
only through met4, a supply cluster, a cut over its ratio, a cell placed
twice, a gate in a cell with its wire at the top, the PWL, and inputs that
must stop the check. Four faults were planted in the check in turn (supply
clusters judged, the ratio halved, the diffusion ignored, the PWL's last
ratio not held), and each failed at least one test.

On OpenROAD-flow-scripts' sky130hd example ``gcd``, routed flat in a
scratch folder outside the repository, the check and ``check_antennas
-verbose`` were joined pin by pin over 4,056 pin and layer pairs:

===================================  ===========================================
layer                                GDS against ``check_antennas``
===================================  ===========================================
mcon, met1 to met5, via to via4      equal ratios and bounds (two-decimal rounding aside)
li1                                  2.4 to 7 times higher, the cells' own li1
===================================  ===========================================

A variant with three long stubs added (two met4 pieces joined through met3,
a long met3 wire, a diode joined only through met4) read the same three
violations with the same figures in both. ``check_antennas`` further misses
metal inside a cell (``xor2_2`` joins an input's two li1 pieces through its
own met1) and gates that a cell joins to its output, and judges tie nets,
which the check skips as supply. None of this explains a release lane that
``check_antennas`` passes.

The lane before its antenna rounds
----------------------------------

On the routed lane (``11_route.odb``), the check found 43 partial nets over
their bound (1 on met1, 1 on met2, 28 on met3, 13 on met4) in 2 min 47 s at
four threads, and ``check_antennas`` 28 nets. The 28 partial nets that
hold no diode read the same in both. The 15 that hold one read exactly
(0.159 + 0.4347) / 0.159 = 3.73 times higher in the GDS::

  p0_wdata\[46\]_reg/D  met4  GDS 5682.21  check_antennas 1521.77  bound 2952.08
  p0_wdata\[37\]_reg/D  met4  GDS 4023.75  check_antennas 1077.61  bound 2952.08
  p0_wdata\[36\]_reg/D  met4  GDS 4016.80  check_antennas 1075.75  bound 2952.08
  u_clipper.low_divisor\[0\]_reg/SCD  met4  GDS 4153.66  check_antennas 1112.40  bound 3130.28
  u_walker.node_table\[21\]_reg/D  met3  GDS 3741.48  check_antennas 1002.01  bound 2952.08

The kit's LEF gives the ``diode_2`` pin an ``ANTENNAGATEAREA`` of 0.4347
um2 as well as its diffusion, and the diode's layout holds no poly, so
``check_antennas`` adds each diode on a partial net to its gate area.
``p0_wdata[55]_reg/D``, which had no free gap for a diode, reads 3125.53
on met4 against 2778.20 in both. ``net892``, the net of
``p0_wdata[46]_reg/D``, runs from ``place892`` (y 401) up met4 to the north
edge, west on met3, down 466 um of met4 at x 5.98 and back east along the
south edge on met1 and met2, 563 um of met4 in all. The port registers of
``p0_wdata`` stand along the south edge and their drivers near the north
edge, and a diode raises the bound by 174 at most, so diodes alone cannot
mend these nets.

After the flow's two antenna rounds (``11_detail_route.odb``),
``check_antennas`` finds one pin over its bound (``p0_wdata[55]_reg/D``)
and the GDS 15 partial nets: 14 of the 15 that held a diode before the
rounds (all but that of ``p0_wdata[42]_reg/D``) and that of
``p0_wdata[55]_reg/D``. They run from 7174.99 on met3 against 2773.88
(``u_clipper.low_divisor[0]_reg/SCD``) and 5682.21 on met4
(``p0_wdata[46]_reg/D``) down to 3117.59 on met3 against 2952.08
(``u_clipper.low_scaled[3]_reg/D``).

The stage
---------

``11_antenna_gds`` runs after the lane's last repair stage and the top's,
and before the final stage (the specification, Antennas). It was tried in
a clone on the routed lane (``11_route.odb``, before the flow's antenna
rounds), at four threads:

=====  =========================================  =======================================
round  repair                                     measured after the round's route
=====  =========================================  =======================================
0      (none)                                     43 partial nets over their bound
1      41 nets: 35 diodes, a ``buf_4`` or         12: nine of the ten port registers
       ``buf_6`` for 4, no gap within 30 um for   without a gap, ``p0_wdata[42]_reg/D``
       a buffer at ten port registers on the      (mended on met3, its worst layer, but
       south edge                                 not on met4), and two nets that the
                                                  route laid anew
2      12 nets: 9 buffers 50 to 65 um from the    1: the input of one new buffer
       pin (reach 100 um), 4 diodes               (``net992``, 1,231 on met3 against 400,
                                                  its driver joined through met4)
3      1 diode                                    not reached at the end of the session
=====  =========================================  =======================================

The repair of a net now meets every layer of it at once: on round 0's
list, ``p0_wdata[42]_reg/D`` (690 on met3 against 400, 3,784 on met4
against 2,952) takes a ``buf_6`` in place of one diode. Round 1 ran with a
buffer reach of 30 um; the buffer's own output diffusion
lets the wire left to the pin run some 260 um, so the reach is now 100 um.
Round 2 first stopped on a name that round 1 had already given to a diode
(``dbInst_create`` returned NULL); each new cell and net now takes the
first free index, and round 2 was started again from round 1's routed
database. Each round's route of the changed nets took 30 to 45 minutes, as
the flow's own antenna rounds do.

What was not run
----------------

At the end of the working session the lane was in the first round of its
ECO, after the detailed route and the flow's antenna rounds, and the trial
of the stage was in the route of its third round, so the stage's ECO round
and its last measure were not reached in the trial either. The lane's ECO, last
repair stage, antenna stage and final stage, the top, sign-off of either
level and the own checks on a final layout were not run, so no figure of
run s13's final layout is given here.
