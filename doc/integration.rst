Manatee-HSR integration notes
=============================

Manatee-HSR is a hard block of 3,190 x 2,000 um in sky130hd, built from the
top level ``manatee_hsr`` with four instances of the hardened lane
``hsr_lane`` and eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. It runs
the core at 75 MHz on ``clk`` and an APB slave on ``pclk``. It routes on met1
to met5, and its pins are on the south, west and east edges. The ports and
their protocols are specified in doc/interface.rst, and the floorplan, the
budgets and the clock plan in doc/plan.rst.

Views
-----

``make handoff`` builds both levels from the sources and copies their views
into ``build/handoff/<level>/``, where ``<level>`` is ``hsr_lane`` or
``manatee_hsr``. ``build/handoff/MANIFEST`` lists the copied files. The build
needs ``PDK_ROOT`` and ``FLOW_HOME`` in the environment, and ``THREADS`` sets
the thread count (8 by default).

===========  ==================================================  =========================
view         file in ``build/handoff/<level>/``                  written by
===========  ==================================================  =========================
layout       ``<level>.gds``                                     ``flow/final.tcl``
abstract     ``<level>.lef``                                     ``flow/abstract.tcl``
timing       ``<level>_slow.lib``, ``<level>_typical.lib``,      ``flow/abstract.tcl``
             ``<level>_fast.lib``
netlist      ``<level>.v``                                       ``flow/final.tcl``
parasitics   ``<level>_slow.spef``, ``<level>_typical.spef``,    ``flow/final.tcl``
             ``<level>_fast.spef``
constraints  ``<level>_func.sdc``, ``<level>_shift.sdc``         ``flow/handoff_sdc.tcl``
===========  ==================================================  =========================

The views are written from the level's routed and filled database,
``build/<level>/12_final.odb``. The GDS is streamed with the cells' and the
macros' own layout, so the top's GDS holds the lanes and the SRAMs. The
netlist leaves out fill, decap and tap cells. The top's netlist instantiates
``hsr_lane``, whose netlist is in the lane's folder.

The Liberty views are written by ``write_timing_model`` in one session a
corner, each with that corner's parasitics, and the LEF abstract in the slow
session. They are written without driving cells on the inputs, because
``write_timing_model`` would count the driver into every arc. The lane's
abstract carries, on its signal pins, the gate area behind an input or the
diffusion area driving an output.

=========  ==================================  ===================================
corner     cells                               parasitics
=========  ==================================  ===================================
slow       ``sky130_fd_sc_hd__ss_100C_1v60``   maximum RC, ``<level>_slow.spef``
typical    ``sky130_fd_sc_hd__tt_025C_1v80``   nominal RC, ``<level>_typical.spef``
fast       ``sky130_fd_sc_hd__ff_n40C_1v95``   minimum RC, ``<level>_fast.spef``
=========  ==================================  ===================================

The SRAM has only the kit's typical Liberty, which serves at every corner.
The build uses a copy of it without its 0.04 ns pin slew limit
(``build/kit/``), because no cell meets that limit, and the top's constraints
derate the macro by 10% in place of the cells' 5%. Every figure through an
SRAM, and the top's slow and fast Liberty views, are therefore estimates.

The constraints in ``constraints/<level>.sdc`` serve both modes and pick the
mode from ``SIGNOFF_MODE`` (``func`` or ``shift``). They source the sign-off
command's ``sdc.tcl`` for the mean clock arrival, so they read only where that
command is installed. The hand-off SDC files are written from them, one a
mode, in a session on the routed database with the slow parasitics. The
reference pin that stands for the mean arrival is written there by name, so
these files need no other file. They keep the boundary driver
(``sky130_fd_sc_hd__buf_4``) and the 10 fF load.

``make signoff`` builds both levels to GDS, runs the sign-off command on the
lane and then on the top, and runs the project's own checks: the scan shift
through every chain, the four-state reset simulation, flat timing across both
levels in both modes at the slow and fast corners, skew, insertion and tap
spread, the hold-buffer share and the utilization. It keeps going past a
failure, so one run reports all the misses.

``make handoff`` writes the views of both levels from their routed
databases. The top's views of run s4 come from a layout with every net
routed; its sign-off misses are listed in ``signoff/pending``.

Pins
----

Pins are listed from west to east on the south edge and from south to north
on the west and east edges, buses in index order from bit 0. Positions are
pin centres in um from the south-west corner of the die.

=====  ======================================================  ==============  ==========  ==========
edge   pins, in order                                          layer           first       last
=====  ======================================================  ==============  ==========  ==========
south  ``span_data[0]`` to ``span_data[63]``, ``span_valid``,  met2 and met4,  x 1,381.61  x 1,586.54
       ``span_ready``                                          alternating
south  ``clk``, ``rst_n``                                      met4            x 1,592.06  x 1,597.58
south  ``run_data[0]`` to ``run_data[31]``, ``run_valid``,     met2 and met4,  x 1,603.33  x 1,698.78
       ``run_ready``                                           alternating
west   ``pclk``, ``presetn``, ``apb_psel``, ``apb_penable``,   met3            y 21.42     y 288.66
       ``apb_pwrite``, ``apb_paddr[0]`` to ``[11]``,
       ``apb_pwdata[0]`` to ``[31]``, ``apb_prdata[0]`` to
       ``[31]``, ``apb_pready``, ``apb_pslverr``
east   ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``[7]``,  met3            y 21.42     y 78.54
       ``scan_out[0]`` to ``[7]``
=====  ======================================================  ==============  ==========  ==========

The alternating groups start on met2. The north edge has no pins. The supply
pins are the block's met5 straps (see Power grid).

Clocks and resets
-----------------

========  ==================  =======  =====================================
clock     functional          shift    notes
========  ==================  =======  =====================================
``clk``   13.333 ns (75 MHz)  40.0 ns  core, SRAMs and lanes, 50% duty cycle
``pclk``  25.0 ns (40 MHz)    40.0 ns  APB only, asynchronous to ``clk``
========  ==================  =======  =====================================

The constraints allow 0.4 ns of setup and 0.05 ns of hold uncertainty on
each clock. SRAM read data follows the falling edge of ``clk``, so the duty
cycle must stay near 50%. In functional operation ``test_mode`` is held at
zero.

===========  ====================  ==================================
reset        minimum assertion     release
===========  ====================  ==================================
``rst_n``    8 cycles of ``clk``   two-stage synchronizer on ``clk``
``presetn``  4 cycles of ``pclk``  two-stage synchronizer on ``pclk``
===========  ====================  ==================================

Both resets are active low, asserted asynchronously and released through
their synchronizers, which ``test_mode`` bypasses. Each pin is timed to one
period of its own clock with no hold check. ``span_ready`` rises within 8
cycles of ``clk`` after ``rst_n`` is released.

Port timing
-----------

The budgets below are the external delays in ``constraints/manatee_hsr.sdc``,
the time that the outside takes before an input or after an output. Each
input is driven by ``sky130_fd_sc_hd__buf_4`` and each output loaded with
10 fF.

====================================================  ========  =================  ========
ports                                                 clock     max (ns)           min (ns)
====================================================  ========  =================  ========
``span_valid``, ``span_data`` in, ``span_ready`` out  ``clk``   6.0                0.0
``run_valid``, ``run_data`` out, ``run_ready`` in     ``clk``   5.3                0.0
``apb_*`` in and out                                  ``pclk``  12.0               0.0
``scan_en``, ``scan_in`` in, ``scan_out`` out         ``clk``   10% of the period  0.0
====================================================  ========  =================  ========

Every budget counts from the mean arrival of ``clk`` or ``pclk`` at the
spine's registers, not from the clock pin. The lanes and the SRAMs are left
out of that mean, and the reference pin is the register clock pin nearest
it. The integrator therefore adds that mean arrival on the outside when
timing these ports. For ``clk`` it is 5.399 ns at the slow corner and
2.119 ns at the fast corner, an estimate from the clock-tree stage with
placement parasitics (``build/manatee_hsr/reports/cts_summary.txt``).

Lane partition
--------------

Lane pins
~~~~~~~~~

The lane is 750 x 480 um. Every pin but the clock is on its south edge,
which faces the spine strip. The table is read from the lane's abstract
(``build/hsr_lane/hsr_lane.lef``), with pin centres in um from the lane's
south-west corner. Bits are in index order from the west.

=============================  ====  ============  ======  ======
pins, in order                 bits  layers        first   last
=============================  ====  ============  ======  ======
``p0_valid``                   1     met2          13.11
``p0_write``                   1     met4          16.10
``p0_addr[0]`` to ``[8]``      9     met2, met2    18.17   38.41
``p0_wdata[0]`` to ``[63]``    64    met4, met2    40.94   198.03
``p0_rdata[0]`` to ``[31]``    32    met4, met2    200.10  277.61
``alloc_request``              1     met4          280.14
``alloc_valid``                1     met2          282.67
``alloc_addr[0]`` to ``[8]``   9     met4, met4    284.74  304.98
``rd_valid``                   1     met2          307.51
``rd_addr[0]`` to ``[8]``      9     met4, met4    310.50  329.82
``rd_data[0]`` to ``[63]``     64    met2, met4    332.81  489.90
``span_valid``                 1     met2          492.43
``span_eot``                   1     met4          494.50
``span_data[0]`` to ``[57]``   58    met2, met4    497.03  639.86
``span_credit``                1     met2          641.93
``run_valid``                  1     met4          644.46
``run_data[0]`` to ``[26]``    27    met2, met2    646.99  711.85
``run_credit``                 1     met4          714.38
``step``                       1     met2          716.91
``busy``                       1     met4          718.98
``rst_n``                      1     met2          721.97
``scan_en``                    1     met4          724.50
``test_mode``                  1     met2          726.57
``scan_in[0]`` to ``[1]``      2     met4, met2    729.10  731.63
``scan_out[0]`` to ``[1]``     2     met4, met2    734.62  736.69
=============================  ====  ============  ======  ======

The layers column gives the layer of the first and the last bit. The layers
alternate pin by pin from met2 at ``p0_valid``, so the edge holds 291 pins,
146 on met2 (0.28 x 1.0 um) and 145 on met4 (0.3 x 1.2 um). From x 13.11 to
736.69 the mean step is 2.495 um, between 2.07 and 2.99 um after snapping to
the tracks, and each layer has a pin every 4.99 um on average and 4.60 um at
the closest.

The clock pin ``clk`` is a 1.6 um square on met4 at the lane's centre, from
(374.1, 239.2) to (375.7, 240.8), with its centre at (374.9, 240.0) after
snapping to a met4 track. In the four instances it stands at y 1,740.0 and
x 424.9, 1,204.9, 1,984.9 and 2,764.9. The top's router reaches it from
met5 through a short met4 stub and a via4 beside the pin. Inside the lane a
met4 routing blockage frames the pin from 0.3 um to 2.5 um beyond its edges,
so the lane's own met4 wires keep clear of the stub and the via while the
lane's tree still reaches the pin. The nearest supply straps, VSS at
x 367.415 to 369.015 and VDD at x 380.985 to 382.585, lie outside the frame.
The lane of run s1 was routed with a frame of 1.3 um; its own met4 then
stands 1.81 um or more from the pin.

The abstract blocks met1 to met4 over the whole lane. Its met4 blockage has
one hole around the clock pin: the widest box that holds none of the lane's
drawn met4 (``flow/abstract.tcl`` reads them from an abstract of every
shape and writes the box to its log). For the lane of run s1 that box runs
from (372.29, 236.465) to (377.51, 242.95), 1.81 um clear of the pin to the
west and east, 2.735 um to the south and 2.15 um to the north. In a
one-lane test the router found no access point with 1.4 um of clearance
(DRT-0073) and routed with 1.5 um. met5 is left free for the top. The
supply pins are the lane's met4 straps, 1.6 um wide, 27 for each net, from
y 10.64 to 468.08.

Lane port budgets
~~~~~~~~~~~~~~~~~

Every lane port is registered inside the lane and in the spine, so each
crossing has one period. ``constraints/hsr_lane.sdc`` splits that period at
the lane's pins. The spine gets 6.0 ns each way, and the lane keeps
13.333 - 0.4 - 6.0 = 6.933 ns from pin to register and from register to pin.
For hold, the spine must not change a lane input before 0.3 ns, and the lane
holds its outputs for 0.3 ns. All four figures count from the mean clock
arrival at the lane's registers.

==========  ========  ========  ============================================
lane ports  max (ns)  min (ns)  constraint
==========  ========  ========  ============================================
inputs      6.0       0.3       ``set_input_delay``, every input but ``clk``
outputs     6.0       -0.3      ``set_output_delay``, every output
==========  ========  ========  ============================================

The longest spine case is the lane reset from the south band to lane 0 or 3,
which needs about 4.6 ns at the slow corner with 0.8 ns of arrival spread
between the levels. That leaves 1.4 ns of the 6.0 ns. The specification
(doc/plan.rst, Lane port budgets) derives this and gives the spine's figures
in each of the four placements. Those were measured in the placed top with
ideal clocks, where ``p0_valid`` and the 0.3 ns input hold were not yet met,
and they have not been repeated with the clock tree.

Clock tree
----------

H-tree
~~~~~~

A scripted H-tree of ``sky130_fd_sc_hd__clkbuf_16`` buffers runs from the
``clk`` pin to one tap for each lane (``flow/htree.tcl``, with the points in
``flow/settings/manatee_hsr/cts.tcl``). Positions are the buffers' origins in
um, and the wire into each buffer is measured from its driver or, for
``clk_root``, from the pin.

===============  ================  ========================  ============
buffer           position          drives                    wire in (um)
===============  ================  ========================  ============
``clk_root``     1,595, 14         ``clk_trunk``             17
``clk_trunk``    1,595, 760        ``clk_centre``            746
``clk_centre``   1,595, 1,462      ``clk_west``,             702
                                   ``clk_east``
``clk_west``     815, 1,462        ``clk_tap0``,             780
                                   ``clk_tap1``
``clk_east``     2,375, 1,462      ``clk_tap2``,             780
                                   ``clk_tap3``
``clk_tap0``     806, 1,480        ``u_lane0/clk``           27
``clk_tap1``     824, 1,480        ``u_lane1/clk``           27
``clk_tap2``     2,366, 1,480      ``u_lane2/clk``           27
``clk_tap3``     2,384, 1,480      ``u_lane3/clk``           27
===============  ================  ========================  ============

The trunk runs up the centre gap from the pin at x 1,592.06 into the spine
strip at y 1,462, and the two branches run along the strip to x 815 and
2,375. Each tap stands in the strip at the mouth of the channel beside its
lane, lanes 0 and 1 sharing the channel at x 800 to 830 and lanes 2 and 3 the
channel at x 2,360 to 2,390. Its net runs up the channel on met4 to y 1,740
(260 um) and across the lane on met5 to the centre pin (381 um), where a
short met4 stub and a via4 inside the hole of the lane's met4 blockage reach
the pin. The global router would send the tap nets straight across the
lanes' blocked layers, so they are held out of global routing and given
guides of their own along this path (``flow/tap_guides.tcl``); the detailed
router then routes them like any other net. Each lane pin is about 2.91 mm
of wire from the ``clk`` pin. No buffer stands in a lane channel.

Spine tree
~~~~~~~~~~

The spine's flops, clock gates and SRAM clock pins hang on a tree that the
tree builder grows from the same ``clk`` pin. A feed buffer of its own,
``clk_spine_feed`` (``clkbuf_16`` at 1,610, 14), keeps the spine's load off
the trunk. ``flow/gate_balance.tcl`` then evens the spine out group by group
(doc/plan.rst, Lane and spine trees), and ``flow/spine_balance.tcl`` inserts
``sky130_fd_sc_hd__clkbuf_8`` delay buffers behind the feed, one at a time,
until the mean arrival at the spine's registers is no more than 0.1 ns below
its target: the mean tap arrival, plus the lane's own insertion (the
midpoint of ``min_clock_tree_path`` and ``max_clock_tree_path`` in
``build/hsr_lane/hsr_lane_slow.lib``, 2.912 ns), minus 0.1 ns since commit
``873c409``. The stage's log lines that begin ``spine balance:`` give each
step. Inside each lane the tree starts from the centre pin with a
``clkbuf_16`` root on met3 and met4.

Tap arrivals
~~~~~~~~~~~~

Arrivals are taken from the ``clk`` pin to each lane's tree root, midway
between the early and the late arrival, by ``scripts/clock_figures.tcl`` on
the routed layout of run s4 with extracted parasitics at both levels.

===========  ============  ==================  ==========  ==========
lane         tap buffer    clock pin (x, y)    slow (ns)   fast (ns)
===========  ============  ==================  ==========  ==========
``u_lane0``  ``clk_tap0``  424.9, 1,740.0      2.473       0.920
``u_lane1``  ``clk_tap1``  1,204.9, 1,740.0    2.468       0.917
``u_lane2``  ``clk_tap2``  1,984.9, 1,740.0    2.488       0.927
``u_lane3``  ``clk_tap3``  2,764.9, 1,740.0    2.483       0.925
===========  ============  ==================  ==========  ==========

The four must lie within 150 ps of each other; they lie within 19 ps at the
slow corner and 9 ps at the fast one.

Clock figures
~~~~~~~~~~~~~

=================================  ======  ===========================================
target (run s4, slow corner)       limit   measured
=================================  ======  ===========================================
skew between any two registers,    0.8 ns  1.320 ns: SRAM clock pins from 4.379 ns,
both levels                                spine registers to 5.559 ns, lane
                                           registers 5.273 to 5.699 ns
insertion, ``clk`` pin to any      6.0 ns  5.984 ns (late arrival)
register
spread of the four tap arrivals    150 ps  19 ps
=================================  ======  ===========================================

At the fast corner the skew is 0.431 ns and the insertion 2.213 ns.

Scan
----

Every flop is a scan flop. The lane has two chains, its west half on
``scan_in[0]`` and its east half on ``scan_in[1]``, each running from the
north to its ``scan_out`` on the south edge. The top has eight chains, and
chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. Each is a segment
of spine flops, a lockup latch, then one lane chain. Chains 0 and 1 of lane
``n`` are top chains 2n and 2n+1. The spine's ``clk`` flops are split into
eight groups from west to east. The 530 ``pclk`` flops come first on
chain 0, and a lockup latch leads from them to the chain's ``clk`` flops. A
lockup latch is a ``sky130_fd_sc_hd__dlxtn_1``, open while the clock of the
flop before it is low, and the top holds nine of them.

=====  ===============================  ==========================  =====
chain  spine segment                    lane chain                  flops
=====  ===============================  ==========================  =====
0      530 ``pclk``, latch, 63 ``clk``  ``u_lane0`` chain 0, 1,685  2,278
1      593                              ``u_lane0`` chain 1, 1,684  2,277
2      593                              ``u_lane1`` chain 0, 1,685  2,278
3      593                              ``u_lane1`` chain 1, 1,684  2,277
4      593                              ``u_lane2`` chain 0, 1,685  2,278
5      593                              ``u_lane2`` chain 1, 1,684  2,277
6      592                              ``u_lane3`` chain 0, 1,685  2,277
7      592                              ``u_lane3`` chain 1, 1,684  2,276
=====  ===============================  ==========================  =====

The counts are from ``build/manatee_hsr/reports/scan_chains.txt`` (4,742
spine flops, 9 lockup latches), ``build/manatee_hsr/logs/global_place.log``
(530 on ``pclk`` and 4,212 on ``clk``) and
``build/hsr_lane/reports/scan_chains.txt`` (3,369 lane flops). The last
column counts the flops of the whole chain, without its latches. No chain
ends on a synchronizer's first stage. The longest chain takes 2,278 shift
cycles.

In the shift mode both clocks run at 40.0 ns (25 MHz), and the pins below
are held. The clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells with their
test enable on ``scan_en``, so every gate is open during shift.

=============  =====  ======================================================
pin            value  reason
=============  =====  ======================================================
``scan_en``    1      shift path selected, clock gates open
``test_mode``  1      reset synchronizers bypassed
``rst_n``      1      core and lanes out of reset
``presetn``    1      APB registers out of reset
=============  =====  ======================================================

The tester's budget on ``scan_en``, ``scan_in`` and ``scan_out`` is 10% of
the period, 4.0 ns in the shift mode. The span, run and APB ports keep their
functional budgets at the slower clock. The lane's shift mode holds
``scan_en``, ``test_mode`` and ``rst_n`` at one in the same way.

Power grid
----------

VDD and VSS are the block's met5 straps, 3.2 um wide and 36 for each net,
running from x 10.12 to 3,179.98 with a strap every 27.2 um. They drop onto
the top's met4 straps, the lanes' met4 straps and the SRAMs' supply rings.

The straps are fed at their east and west ends. The feed points stand in
``signoff/manatee_hsr.power.toml``, which ``scripts/power_sources.tcl``
generates from the power grids (``make power-sources``). Each strap has one
point on met5 1 um in from either end, at x 11.12 and 3,178.98, so each net
has 72. The lane is fed where the top's met5 straps cross its met4 straps,
216 points for each net in ``signoff/hsr_lane.power.toml``.

The static drop is held to 2% of the supply at the top, the lane's own grid
taking 1% more, because the two drops add. Each SRAM is counted at 8 mW on
top of the power that its Liberty view gives
(``signoff/manatee_hsr.limits.toml``), which is the stricter reading of the
requirement. No drop figure of the top is available yet.
