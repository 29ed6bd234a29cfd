Run s1: first full pass
=======================

Run s1 takes both levels from the frozen RTL (commit ``b9e8055``) through
scan stitching, clock trees, routing, an ECO on the routed layout, fill and
GDS, and then through a whole ``signoff run`` of each level in both modes.
The lane signs off. The top does not, and its misses stand in
``signoff/pending``.

Lane
----

The lane's two chains are stitched by location after global placement
(``flow/scan_stitch.tcl``), 1,685 and 1,684 flops. Its tree starts at the
centre pin, which is now a 1.6 um met4 square between a VSS strap a quarter
pitch to the west and a VDD strap a quarter pitch to the east.

=================  =========  ========  =========  ========  ===  ============
stage              WNS (ns)   TNS (ns)  hold (ns)  overflow  DRC  hold buffers
=================  =========  ========  =========  ========  ===  ============
clock tree         +0.613     0         +0.067     n/a       n/a  1.8%
global route       +0.136     0         +0.095     0         n/a  396, 1.82%
detailed route     +0.155     0         +0.080     n/a       0    396, 1.81%
final, max RC      -0.115     -0.334    +0.083     n/a       n/a  1.81%
ECO, then final    +0.097     0         +0.085     n/a       0    1.81%
=================  =========  ========  =========  ========  ===  ============

Up to detailed routing the flow's figures use the platform's nominal
extraction rules. Sign-off extracts with the kit's maximum and minimum
rules, and with those the routed lane missed setup at the slow corner by
0.115 ns on four endpoints (``lookup_addr[5]_reg`` to
``decide_node[61]_reg``). The ECO stage (``flow/eco.tcl``) extracts in a
session of its own, repairs against those parasitics on the routed layout,
and routes again only the nets of the cells it changed. The first attempt
let legalization move a neighbour of the clock root buffer, and sign-off
found ``clk`` in two pieces::

    fail opens: 1 opens: clk is in 2 pieces, the smallest with the port clk (374.90, 240.00)

The ECO now locks every unchanged cell during legalization. Three cells
were resized and seven nets routed again, and the whole sign-off run then
passed::

    SIGNOFF PASS hsr_lane: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

============================  ===============================
figure (sign-off, run s1)     value
============================  ===============================
setup slack, ss, func         +0.097 ns
hold slack, ff, func          +0.083 ns
IR drop                       0.008% (0.14 mV) at 14.0 mW
placed cells, utilization     26,321, 67.2%
clock latency, skew, slew     3.07 ns, 0.435 ns, 136 ps
coverage, lines and branches  99.7%, 99.6%
mutants, all and control      26 of 30, 19 of 20
============================  ===============================

Top
---

The top's eight chains each run through a spine segment, a lockup latch and
one lane chain. The spine's tree is built from ``clk`` by the tree builder,
and the scripted H-tree then joins the pin: root, trunk, centre, two branches
and four taps at the channel mouths beside the lanes.

Three ways of building the spine's tree were tried at the clock stage.

==========================================  ==================  ======  ===========
spine tree                                  latency (ns)        spread  buffers
==========================================  ==================  ======  ===========
one root, gated nets listed to the builder  3.29 / 4.69 / 5.70  2.41    991 balance
four roots under the lanes                  3.67 / 5.00 / 5.83  2.16    545 balance
builder's own from ``clk``, balance pass    5.35 / 6.44 / 7.30  1.95    473 balance
builder's own from ``clk``, no pass         4.04 / 5.25 / 6.50  2.46    108 delay
==========================================  ==================  ======  ===========

Latencies are the earliest, mean and latest register arrival at the slow corner after the spine
was levelled with the lanes (target 5.33 ns, taps at 2.48 ns). The last row
is the flow. A balancing pass after the builder bought 0.5 ns of spread for
1.3 ns of insertion, so it was left out.

Global routing overflowed on the four tap nets alone (226 edges): the
router sees no met5 track over a lane and took the nets straight across the
lanes' blocked layers. The tap nets are now held out of global routing and
given their own guides (up the channel on met4, across the lane on met5).
After that the top routed globally with no overflow, and once more in full
after repair, since the incremental route had ended congested without a
report. Detailed routing then stopped at pin access::

    [ERROR DRT-0073] No access point for u_lane0/clk (hsr_lane).

Moving the met5 tracks onto the pin's centre and allowing a via inside the
pin did not change that, so the tap nets are left out of detailed routing
and stay open in run s1.

With the kit's extraction rules the routed top missed setup by 0.462 ns at
the slow corner, and sign-off found 1,020 pins over the 1.5 ns slew limit,
the worst on ``test_mode``, which ``buffer_ports`` skips because it is held
by case analysis. The ECO stage therefore runs ``repair_design`` before
timing repair. Its first round repaired against the parasitics of the
routed layout, but the buffers it added had none, and after routing them
the top missed by 2.253 ns on the reset tree (``u_core_reset_sync`` to the
counters' ``RESET_B``, a recovery check). A second round against the first
round's extraction changed 26 cells and ended at +0.130 ns. The flow now
runs both rounds (``11_eco_1.odb`` and ``11_eco.odb``); the lane of run s1
had the first round only, which met its limits.

=============  =========  =========  ==========  ===============
top stage      WNS (ns)   TNS (ns)   hold (ns)   cells changed
=============  =========  =========  ==========  ===============
routed         -0.462     -1.821     -0.020      n/a
ECO round 1    -2.253     -10.742    +0.002      111
ECO round 2    +0.130     0          +0.021      26
final          +0.125     0          +0.016      n/a
=============  =========  =========  ==========  ===============

The sign-off findings of the top and the own checks are listed in
``signoff/pending`` and in the README. Not done in run s1: a route to the
lanes' centre pins, and with it timing of the tap nets.

Top sign-off
~~~~~~~~~~~~

``signoff run signoff/manatee_hsr.toml`` on the first final top of run s1
found 91,100 m1.2 markers in the DRC deck and 773,668 LVS faults where wires
touched the SRAMs' inner met1::

    fail macro/sky130_sram_2kbyte_1rw1r_32x512_8: 773668 faults at the macro's edge: a wire touches its inner met1 at (1985.18, 1231.95), ...

The cause was the grid's met1 rails: the grid stage draws them along every
row, and the tap stage cuts the rows under the macros only afterwards, so 51
rails from y 1,100 to 1,240 ran across the upper part of the four mirrored
link-row SRAMs. The final stage now removes rail pieces over any macro,
2 um clear of its edge (306 rails were cut, and both supplies stay in one
piece). On that layout sign-off passed lock, size, design, structure,
crossings, grid, antenna, slack (every mode and corner, +0.094 ns setup at
ss and +0.017 ns hold at ff), corners, coverage, macros, constrained,
exceptions, sdc, placement, power, gatesim, ir (0.41% on each rail), drc,
levels, rtl, equiv and mutants. These stay open, each in ``signoff/pending``::

    fail opens: 4 of 18581 signal nets open: clk_tap0_net (u_lane0/clk on met4 at 424.900 1740.000 um does not reach clk_tap0/X), ...
    fail port_skew/func/ss_100C_1v60/clk: 1.0155 ns (at most 0.5), busy_cycles[77]_reg/CLK at 6.193, mean 5.177; 1769 of 4212 port registers over
    fail slew/func/ss_100C_1v60: 506 pins over; worst _16816_/B 5.643 ns (at most 1.5), ...

The whole run ends in::

    SIGNOFF OPEN manatee_hsr (not signed off): 24 passed; open: routing, lvs, parasitics, clocks, electrical, goals; not applicable: frozen, rebuilt, faults, record

LVS fails only on the four open tap nets, and parasitics on the same nets.
The equivalence and RTL checks first stopped on a setting of the project's
(``[[inserted]]`` ports named the lanes' scan inputs, which are no ports).
They pass with those inputs held at 0, which the functional mode never
reads, since the stitching moves them from the ports to the ends of the
spine segments.

Own checks on run s1: the scan shift passes through all eight chains of the
top and both of the lane, the four-state reset passes at both levels and on
the RTL, hold buffers are 1.81% and 3.64% of cell area, and utilization is
within its limit. Flat timing across both levels gives +0.027 ns of setup
at ss and +0.012 ns of hold at ff, both on paths through the lane
boundary, but fails on the four tap nets without parasitics. The clock
figures miss skew (2.004 ns against 0.8) and insertion (6.501 ns against
6.0) at the slow corner; the tap spread is 20 ps without the tap wiring.
