Trials t1 to t3: modes, port registers, clock gates by location, lane ports registered
======================================================================================

These trials test the closure changes stage by stage, each in a build of its
own, before a clean ``make signoff``. The top's trials use run s4's routed
lane and its views; the lane's trials stop at global route. Top stages ran
on four threads, sign-off with ``--only timing`` and four jobs. Commits are
named where a figure depends on them.

=====  ====================  ======================================================
run    level and stages      what it holds against run s4
=====  ====================  ======================================================
t1     top, global place to  s4's RTL; modes as operated and the scan-enable tree
       final and sign-off    (``5d05856``), span and run registers at their pins
                             with the repeater chain (``f3d1476``)
c1,    top, clock tree and   gate cloning, H-tree split, SRAM edges and pins
c2     global route          (c1); per-group delay, spine guard (c2); s4's
                             placement (``113ea79``)
t2     top, synthesis to     RTL of ``bf02c0d`` and every flow change above, the
       final and sign-off    clock tree of c2 with the guard repaired
t2e    top, ECO to final     t2's ECO rounds with a 25% repair margin; not
       and sign-off          committed
t3     lane, synthesis to    RTL of ``12d0896``, flow of ``f3d1476``
       global route
t3a-e  lane, global route    t3 with other route adjustments, a partial
                             placement blockage at the pins or a lower antenna
                             margin
L1     lane, floorplan to    s4's lane netlist with the flow of this pass
       global route
L2     lane, synthesis to    the lane RTL of ``bf02c0d``, before the walker's
       global route          changes
a1     lane, global route    s4's lane with a 50% antenna margin, repaired again
       to detailed route     after timing repair; not committed
=====  ====================  ======================================================

Modes and the scan enable
-------------------------

Functional mode timed ``scan_en`` and shift mode held it at one, so the
enable network was timed in no mode as built. Every flat miss of run s4 at
the slow corner started at ``scan_en``::

   setup  clk                  -0.255       -7.833       96
   setup  path delay           -0.738       -2.943        4
   -0.738 scan_en u_apb_regs.u_ctrl_gate.u_cell
   -0.255 scan_en u_node_port3.busy_strobe_reg

Functional mode now holds ``scan_en`` and ``test_mode`` low, and shift mode
times ``scan_en`` from its pin at 40 ns. The enable is a planned tree
(``flow/scan_enable.tcl``): 4,935 pins on 108 leaves below 10 trunk buffers
in t1, 5,438 pins on 119 leaves in t2. Shift-mode setup at sign-off is
+15.36 ns in t1.

Port registers and repeaters
----------------------------

In run s4 the span input registers stood in the strip, and 241 pins broke
the 1.5 ns slew limit at the slow corner, 215 of them antenna diodes on the
span wires from the south edge and on the SRAM address nets. In t1 the span
and run registers stand above their pins and 41 nets cross the SRAM rows on
a repeater chain (123 ``buf_4`` in the centre gap): 79 pins over, none on
the span path. In t2 the 364 per-macro SRAM input registers stand beside
their pins, and no SRAM pin is over the limit. What remains in t2 is one
class: the capture registers' wires through row A to the lanes' ``rd_data``
pins, 108 pins including their diodes, the worst 1.553 ns, and one SRAM
output (``u_sram_link2.u_macro/dout0[21]``) driving 30.35 fF against 27.56.

The picture of t2's routed top (``runs/t2_top_route.png``, drawn by
``flow/image.tcl``) shows the span input and run output registers in the
south band at their pins, and the node ports' SRAM registers in rows along
the macros' edges: above row A, between the rows and below row B.

.. image:: t2_top_route.png

Clock tree
----------

The clock trials read placement parasitics with a probe that gives
``scripts/clock_figures.tcl``'s figures on a routed database (1.321, 5.985
and 19 ps against the script's 1.320, 5.984 and 19 on run s4). On s4's
global route the SRAM pins arrived at 4.714 ns on the falling edge, which
launches their read data, against 5.399 ns on the rising edge that the
balance used, and one capture gate's far cluster read 0.141 ns of clock slew
at typical. ``spine_balance`` then stopped in t2 on a buffer name the tool
had numbered::

   spine balance: taps 2.013/2.013/2.008/2.004 ns, lane 2.928 ns, target 5.187 ns, spine 5.418 ns
   Error: cts.tcl, 207 invalid command name "NULL"

The buffer is now found as the driver of a moved load.

======================================  =========  ======  ======  =========
figure                                  s4         c2 GR   t2      limit
======================================  =========  ======  ======  =========
clock slew at typical                   181.4 ps   101 ps  pass    150 ps
skew, slow corner, SRAMs included       1.320 ns   0.814   0.889   0.8 ns
skew, fast corner                       0.431 ns   0.287   0.374   0.8 ns
insertion, slow corner                  5.984 ns   5.894   5.553   6.0 ns
tap spread, slow corner                 19 ps      4 ps    34 ps   150 ps
======================================  =========  ======  ======  =========

The skew left in t2 is the spine's own spread, from
``lane_rd_data[106]_reg`` at 4.399 ns to
``u_run_merge.g_buffer[1].entry[92]_reg`` at 5.288 ns.

Top results
-----------

=====================================  ===========  ===========  ===========
figure                                 s4           t1           t2
=====================================  ===========  ===========  ===========
setup, sign-off, slow corner           -0.468 ns    +0.486 ns    +0.211 ns
hold, sign-off, fast corner            +0.080 ns    +0.074 ns    +0.080 ns
slew misses at the slow corner         241          79           108
clock slew at typical                  181.4 ps     190.1 ps     pass
flat setup, slow corner, func          -0.738 ns    not run      +0.083 ns
flat hold, fast corner                 +0.021 ns    not run      +0.023 ns
flat setup, shift, slow corner         not judged   not run      +15.029 ns
hold buffers at the final stage        2.52%        not read     4.38%
router markers after fill              79           not read     127
=====================================  ===========  ===========  ===========

Trial t2e repeated t2's ECO rounds with a repair margin of 25% in place of
10%, since the ECO's placement estimate had read the ``rd_data`` wires at
about 1.3 ns. The ``rd_data`` misses and the SRAM output's capacitance went,
and sign-off timing passed every item but slew (setup +0.172 ns, hold +0.070
ns), but the rerouted nets from lane 2's ``p0_wdata`` pins to the node
port's entry registers took 7 to 13 antenna diodes each and 71 pins broke
the limit, the worst 1.824 ns on ``place4511/A``. The margin is not
committed; the wires from the lanes' pins and the capture rows need buffers
planned like the span chain.

Flat timing in t2 reads run s4's lane netlists and parasitics, so it does
not include the lane RTL of this pass. The router's markers after fill were
not traced. DRC, LVS, IR and the full sign-off were not run on t1 or t2.

Lane at global route
--------------------

The lane with the RTL of ``12d0896`` overflowed global route (t3)::

   met3             62743         40290           64.21%             3 /  0 / 85
   met4             39960         17729           44.37%             1 /  4 / 70
   Total           211022        139153           65.94%             6 / 10 / 222

Run s4's lane used 127,132 of 211,285 tracks with no overflow. The
congestion report puts 145 of the overflow in the south-west corner (x 0 to
200 um, y 0 to 100 um), where the ``p0``, ``alloc`` and port pins meet the
free-address hand and the write table. Hold buffers rose from 322 to 583 at
the clock tree, since the lane inputs now reach their registers with no
logic in front.

=====  =================================================  ========  ========
run    change                                             demand    overflow
=====  =================================================  ========  ========
t3     as committed                                       139,153   222
t3a    route adjustments 0.35, 0.25, 0.05, 0.05           136,189   69
t3b    route adjustments 0.4, 0.3, 0.05, 0.05             137,137   114
t3c    partial blockage at 50% over x 0 to 330, y 0 to    148,115   0, then
       60 during global placement                                   GRT-0232
                                                                    after 790
                                                                    diodes
t3d    t3c with the adjustments of t3a                    138,128   0; setup
                                                                    -2.738 ns
L1     run s4's lane netlist, this pass's flow            125,460   0
L2     lane RTL of ``bf02c0d``, without the walker's      138,907   0, then
       changes                                                      GRT-0232
                                                                    after the
                                                                    diodes
=====  =================================================  ========  ========

L1 shows that the flow and constraints of this pass route s4's lane as
before, and L2 that the growth comes with the lane ports registered at the
boundary (``bf02c0d``), not with the walker's changes. Both L2 and t3c pass
the first global route and stop when the antenna diodes go in. Trial t3e
took t3c's placement with the antenna margin cut from 30% to 10% (581
diodes in four rounds): it then found 652 hold misses, up to 1.198 ns on
scan inputs, with the lane tree's arrivals spread from 2.69 to 3.68 ns over
the thinned corner, and was stopped after 40 minutes of repair and
rerouting. In t3d the path from
``lookup_addr[3]_reg`` through the forwarding table's lookup to
``u_walker.node_table[63]_reg`` misses by 2.738 ns at global route (+0.721
ns at the clock tree). Neither setting is committed. The lane of this RTL
is not yet routed, which the next pass must settle before its clean run.

Antenna margin
--------------

In run s4 one diode placed by the lane's first ECO round restarted the
router at 727 violations (15 minutes). Trial a1 repaired antennas at a 50%
margin, and again after the global-route timing repair: about 2,000 diodes
against 777, and the detailed route carried 1,032 violations after nine
iterations, against 383 in s4, at 1.7 times the CPU time. It was stopped
there, and the change is not committed, so the lane's route time stays open.
