Manatee-HSR integration notes
=============================

Manatee-HSR is a hard block of 3,190 x 2,000 um in sky130hd, built from the
top level ``manatee_hsr`` with four instances of the hardened lane
``hsr_lane`` and eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. It runs
the core at 75 MHz on ``clk`` and an APB slave on ``pclk``. It routes on met1
to met5, and its pins are on the south, west and east edges. The chip places
it as one macro from its own abstract and timing views. The ports and their
protocols are specified in the interface specification, and the floorplan, the budgets
and the clock plan in the specification. Figures below name the run they come
from: run s12, the layout of the RTL at ``6637263`` (the record of run s12),
unless the text names another run. Run s12 laid out the top again and reuses
the lane of run s11, database for database, so figures of the lane alone
are those of run s11's lane.

Views
-----

``make handoff`` writes the views of both levels from their routed and
filled databases, ``build/<level>/12_final.odb``, and copies them into
``build/handoff/<level>/``, where ``<level>`` is ``hsr_lane`` or
``manatee_hsr``. The build needs ``PDK_ROOT`` and ``FLOW_HOME`` in the
environment, and ``THREADS`` sets the thread count (8 by default). Views
stay under ``build/`` and are never committed. The top's final stage reads
the database of its last repair stage, ``11_clock_split.odb``, which
follows the ECO (see Spine tree).

===========================  ===================================================  =========================
view                         file in ``build/handoff/<level>/``                   written by
===========================  ===================================================  =========================
layout                       ``<level>.gds``                                      ``flow/final.tcl``
abstract                     ``<level>.lef``                                      ``flow/abstract.tcl``
timing                       ``<level>_slow.lib``, ``<level>_typical.lib``,       ``flow/abstract.tcl``
                             ``<level>_fast.lib``
netlist                      ``<level>.v``                                        ``flow/final.tcl``
netlist with supply pins     ``<level>_power.v``                                  ``scripts/power_netlist.tcl``
parasitics                   ``<level>_slow.spef``, ``<level>_typical.spef``,     ``flow/final.tcl``
                             ``<level>_fast.spef``
constraints                  ``<level>_<mode>_<corner>.sdc``, mode ``func`` or    ``flow/handoff_sdc.tcl``
                             ``shift``, corner ``slow``, ``typical`` or ``fast``
===========================  ===================================================  =========================

``build/handoff/MANIFEST`` lists every view with its md5, the database and
parasitics it was written from with their md5, and the commit
(``git rev-parse HEAD``) with the paths that differed from it when the
target ran. A release is built from a clean tree, so its listing must say
``tree clean``.

The GDS is streamed with the cells' and the macros' own layout, so the top's
GDS holds the lanes and the SRAMs. ``<level>.v`` leaves out fill, decap and
tap cells and has no supply pins. ``<level>_power.v`` is written with
``write_verilog -include_pwr_gnd``, connects ``VDD`` and ``VSS`` to every
cell, macro and lane, and keeps the decap and tap cells, since they connect
only to the supplies. Only fill cells are left out of it. The top's
netlists instantiate ``hsr_lane``, whose netlists are in the lane's folder.

The Liberty views are written by ``write_timing_model``, one openroad
session a corner, each with that corner's parasitics. The LEF abstract is
written in the slow session. The views are written without driving cells on
the inputs, because ``write_timing_model`` would count the driver into
every arc. Each session writes the boundary that is in force back out and
stops if any input has a driving cell. Its log line says so, for example
``abstract: slow view, 127 inputs, 0 with a driving cell`` in
``build/manatee_hsr/logs/abstract_slow.log`` (run s12, and likewise for
``typical`` and ``fast`` and for the 173 inputs of run s11's lane, which run
s12 reuses).

The abstract carries, on each signal pin, the gate area behind an input
(``ANTENNAGATEAREA``) or the diffusion area driving an output
(``ANTENNADIFFAREA``), summed over the cells and macro pins on the pin's
net from the run-time copies of the kit's LEF, in which a diode has
diffusion and no gate (the specification, Antennas). An input behind which
no gate is found carries 0.06 um2, so every input has one: in the lane this
is ``test_mode``, which reaches no cell, and at the top the unread inputs
``apb_pwdata[31:2]`` and ``span_data[63:61]``. An output whose wires inside
the block rise above its pin's layer carries no diffusion area, since its
driver joins a partial net at the pin only from that higher layer, and
``check_antennas`` would count a pin's diffusion on every layer; each
abstract session's log lists these outputs. These figures stand for the
pins alone: ``check_antennas`` reads no partial metal area and no LAYER on
a macro pin, so it cannot see the block's own wires behind a pin. The
project measures each level's GDS with the lane's and the SRAMs' own
layout in it (``scripts/gds_antenna``, the specification, Antennas), and a
chip that places the block should be measured on its GDS in the same way.
The top's abstract blocks li1 to met5 over the
whole block, so nothing of the chip's may be routed over it.

=========  ==================================  ===================================
corner     cells                               parasitics
=========  ==================================  ===================================
slow       ``sky130_fd_sc_hd__ss_100C_1v60``   maximum RC, ``<level>_slow.spef``
typical    ``sky130_fd_sc_hd__tt_025C_1v80``   nominal RC, ``<level>_typical.spef``
fast       ``sky130_fd_sc_hd__ff_n40C_1v95``   minimum RC, ``<level>_fast.spef``
=========  ==================================  ===================================

The constraints in ``constraints/<level>.sdc`` serve both modes and pick the
mode from ``SIGNOFF_MODE``. They source the sign-off command's ``sdc.tcl``
for the mean clock arrival, so they read only where that command is
installed. The hand-off SDC files are written from them as sign-off reads
them: one session for each mode and corner, on the routed database with
that corner's libraries and parasitics read first, with the clocks
propagated. The reference pin that stands for the mean arrival is written
by name, so these files need no other file. They keep the boundary driver
(``sky130_fd_sc_hd__buf_4``) and the 10 fF load.

Which views to use
~~~~~~~~~~~~~~~~~~

================================  ===============================  ==========================  ==============================
use                               timing                           parasitics                  constraints
================================  ===============================  ==========================  ==============================
setup, functional                 ``manatee_hsr_slow.lib``         ``*_slow.spef``             ``*_func_slow.sdc``
hold, functional                  ``manatee_hsr_fast.lib``         ``*_fast.spef``             ``*_func_fast.sdc``
setup and hold, scan shift        ``manatee_hsr_slow.lib``,        ``*_slow.spef``,            ``*_shift_slow.sdc``,
                                  ``manatee_hsr_fast.lib``         ``*_fast.spef``             ``*_shift_fast.sdc``
power, clock slew                 ``manatee_hsr_typical.lib``      ``*_typical.spef``          ``*_func_typical.sdc``
================================  ===============================  ==========================  ==============================

The chip places the block from ``manatee_hsr.lef`` and times it from its
Liberty view at the chip's own corner. The netlists, the SPEF and the SDC of
both levels serve a flat analysis of the block, with each ``u_laneN``
linked to ``hsr_lane.v`` and annotated with ``hsr_lane_<corner>.spef``
(``scripts/flat_session.tcl`` does this). The ``func`` and ``shift`` SDC
files hold or time the test and reset pins as the table under Scan gives.

What the views leave out
~~~~~~~~~~~~~~~~~~~~~~~~

- The SRAM has only the kit's typical Liberty, which serves at every corner.
  The build uses a copy of it without its 0.04 ns pin slew limit
  (``build/kit/``), because no cell meets that limit, and the top's
  constraints derate the macro by 10% in place of the cells' 5%. Every
  figure through an SRAM, and the top's slow and fast Liberty views, are
  therefore estimates.
- The Liberty views hold the boundary timing only. They model no power
  beyond leakage and no internal paths, and their clock pins carry the
  insertion as ``min_clock_tree_path`` and ``max_clock_tree_path``.
- The SPEF is the flow's own extraction in ``flow/final.tcl``, with the
  technology LEF's via resistances. Sign-off extracts afresh, so its
  figures can differ slightly. In run s4 the hand-off SDC named other
  reference pins than sign-off's, registers within a few picoseconds of the
  same mean. In run s12 the hand-off SDC names the same reference pin as
  sign-off's constraints for every port, in every mode and corner at both
  levels (for example ``u_node_port2.append_entry[2]_reg/CLK`` for the
  top's span and run ports at the slow corner).

Pins
----

The tables of this section and of Lane pins are generated from the
abstracts by ``scripts/pin_table.py`` (``make pin-tables RUN=<run>``) into
``doc/generated/``. Buses are listed in index order from bit 0. The
alternating groups on the south edge start with the layer named first.

.. include:: generated/pins_manatee_hsr.rst

The north edge has no pins. The supply pins are the block's met5 straps
(see Power grid).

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
cycle must stay near 50%. In functional operation ``scan_en`` and
``test_mode`` are held at zero.

===========  ========================  ==================================
reset        minimum assertion         release
===========  ========================  ==================================
``rst_n``    8 cycles of ``clk`` and   two-stage synchronizer on ``clk``
             4 of ``pclk``, so
             ``pclk`` must run during
             a core reset unless
             ``presetn`` is asserted
             until it has ended
``presetn``  4 cycles of ``pclk``      two-stage synchronizer on ``pclk``
===========  ========================  ==================================

Both resets are active low, asserted asynchronously and released through
their synchronizers, which ``test_mode`` bypasses. Each pin is timed to one
period of its own clock with no hold check. The Manatee-HSR interface (Span
input) gives when ``span_ready`` rises after ``rst_n``.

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
timing these ports against the clock pin. The block's Liberty views already
count from the clock pin.

=========  ==========  ==========
clock      slow (ns)   fast (ns)
=========  ==========  ==========
``clk``    4.887       1.789
``pclk``   2.375       0.882
=========  ==========  ==========

These means are sign-off's figures ``clock_arrival_*`` of run s12's top,
read on the routed top with its extraction and the lanes' Liberty views,
as the hand-off SDC is read.

Lane partition
--------------

Lane pins
~~~~~~~~~

The lane is 750 x 480 um. Every pin but the clock is on its south edge,
which faces the spine strip, and the layers alternate pin by pin from met2
at ``p0_valid``, so the edge holds 146 pins on met2 (0.28 x 1.0 um) and 145
on met4 (0.3 x 1.2 um).

.. include:: generated/pins_hsr_lane.rst

The clock pin ``clk`` is a 1.6 um square on met4 at the lane's centre, from
(374.1, 239.2) to (375.7, 240.8), with its centre at (374.9, 240.0) after
snapping to a met4 track. In the four instances it stands at y 1,740.0 and
x 424.9, 1,204.9, 1,984.9 and 2,764.9. The top's router reaches it from
met5 through a short met4 stub and a via4 beside the pin. Inside the lane a
met4 routing blockage frames the pin from 0.3 um to 2.5 um beyond its edges,
so the lane's own met4 wires keep clear of the stub and the via while the
lane's tree still reaches the pin. The nearest supply straps, VSS at
x 367.415 to 369.015 and VDD at x 380.985 to 382.585, lie outside the frame.

The abstract blocks met1 to met4 over the whole lane. Its met4 blockage has
one hole around the clock pin: the widest box that holds none of the lane's
drawn met4 (``flow/abstract.tcl`` reads them from an abstract of every
shape and writes the box to its log). For run s11's lane, which run s12
reuses, that box runs from (369.015, 236.450) to (379.335, 244.295),
5.085 um clear of the pin to the west, 3.635 um to the east, 2.750 um to the
south and 3.495 um to the north. In a one-lane test the router found no access point with 1.4 um of clearance
(DRT-0073) and routed with 1.5 um. met5 is left free for the top. The
supply pins are the lane's met4 straps in the table above.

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

The spine's side of every lane pin is measured on the routed top by
``scripts/lane_budgets.tcl`` (``make lane-budgets RUN=<run>``), which writes
the two tables below into ``doc/generated/``. The session links the lanes
by their Liberty views and reads the top's extracted parasitics and
``constraints/manatee_hsr.sdc`` in the functional mode. The reference of
each lane is the arrival at its clock pin plus the lane's own mean register
arrival behind that pin, read from the lane alone as its sign-off reads it.
For an input the figure is the arrival at the lane pin. For an output it is
the external delay that the spine's required time at the pin amounts to,
for setup the period less the 0.4 ns uncertainty, plus the reference, less
the required time, and for hold the required time less the 0.05 ns
uncertainty and the reference. The lane keeps its side of every budget by
its own sign-off.

The figures are from run s12.

.. include:: generated/lane_budgets_slow.rst

.. include:: generated/lane_budgets_fast.rst

In run s12 the output budgets hold in all four placements, for setup and
for hold, and so do the input budgets but one pair of pins. Each lane's two
``scan_in`` pins are driven by the lockup latches at the ends of the spine's
scan segments, which open while ``clk`` is low, so their data arrives half
a period late in the functional mode by design (7.81 to 7.99 ns at the fast
corner, 9.92 to 10.40 ns at the slow corner). The paths behind them in the
lane are short, they have slack in the top's sign-off, and the shift mode
times them at its own period. The spine changes no lane input earlier than
the 0.3 ns that the lane's hold budget assumes: the earliest change is
0.410 ns at the fast corner and 1.286 ns at the slow corner. The top's ECO
holds every lane input to that budget (``flow/lane_hold.tcl``), because the
lane views' own hold checks ask only for what the lane's paths need; in
run s9, before that, 77 to 142 of each lane's 170 inputs changed earlier at
the fast corner, down to -0.057 ns. ``p0_valid`` is registered on entry to
the spine since the closure's RTL change, and no longer breaks the budget.
The pins without a timed path in the functional mode are ``scan_en`` and
``test_mode``, which the mode holds at zero (``test_mode`` reaches no cell
in the lane), and ``run_data[25:23]``, which the spine does not read.

Clock tree
----------

H-tree
~~~~~~

A scripted H-tree of ``sky130_fd_sc_hd__clkbuf_16`` buffers runs from the
``clk`` pin to one tap for each lane (``flow/htree.tcl``, with the points in
``flow/settings/manatee_hsr/cts.tcl``). Positions are the buffers' origins in
um as placed in ``build/manatee_hsr/12_final.def``, and the wire into each
buffer is the distance in x and y from its driver's origin or, for
``clk_root``, from the pin.

===============  ================  ========================  ============
buffer           position          drives                    wire in (um)
===============  ================  ========================  ============
``clk_root``     1,595, 14         ``clk_trunk``             16
``clk_trunk``    1,595, 759        ``clk_west``,             745
                                   ``clk_east``
``clk_west``     1,585, 1,455      ``clk_tap0``,             706
                                   ``clk_tap1``
``clk_east``     1,607, 1,469      ``clk_tap2``,             722
                                   ``clk_tap3``
``clk_tap0``     804, 1,474        ``u_lane0/clk``           800
``clk_tap1``     825, 1,480        ``u_lane1/clk``           784
``clk_tap2``     2,366, 1,482      ``u_lane2/clk``           772
``clk_tap3``     2,384, 1,480      ``u_lane3/clk``           788
===============  ================  ========================  ============

One ``sky130_fd_sc_hd__clkbuf_2`` delay cell stands between the pin and
``clk_root``, beside the pin. The trunk runs up the centre gap from the pin
at x 1,592.06 into the spine strip, where ``clk_west`` and ``clk_east``
stand at its top, and the two branches run along the strip to x 815 and
2,375. Each tap stands in the strip at the mouth of the channel beside its
lane, lanes 0 and 1 sharing the channel at x 800 to 830 and lanes 2 and 3 the
channel at x 2,360 to 2,390. Its net runs up the channel on met4 to y 1,740
(250 to 263 um of met4) and across the lane on met5 to the centre pin (379
to 400 um of met5), where a
short met4 stub and a via4 inside the hole of the lane's met4 blockage reach
the pin. The global router would send the tap nets straight across the
lanes' blocked layers, so they are held out of global routing and given
guides of their own along this path (``flow/tap_guides.tcl``); the detailed
router then routes them like any other net. Each lane pin is about 2.9 mm
of wire from the ``clk`` pin. No buffer stands in a lane channel.

The clock pin ``clk`` is on met4 on the south edge at x 1,592.06. The trunk
runs on met4 up the centre gap, the split along the strip on met5 to the
west and on met3 to the east, the risers on met4 in the channels and the
feeds on met5 over the lanes, down to a met4 stub at each lane's centre pin. Each lane's own tree runs on met3
and met4.

Spine tree
~~~~~~~~~~

The spine's flops, clock gates and SRAM clock pins hang on a tree that the
tree builder grows from the same ``clk`` pin. A feed buffer of its own,
``clk_spine_feed`` (``clkbuf_16`` at 1,611, 14), keeps the spine's load off
the trunk. ``flow/gate_balance.tcl`` then evens the spine out group by group
(the specification, Lane and spine trees), and ``flow/spine_balance.tcl`` inserts
``sky130_fd_sc_hd__clkbuf_8`` delay buffers behind the feed, one at a time,
until the mean arrival at the spine's registers is no more than 0.1 ns below
its target: the mean tap arrival, plus the lane's own insertion (the
midpoint of ``min_clock_tree_path`` and ``max_clock_tree_path`` in
``build/hsr_lane/hsr_lane_slow.lib``, 2.811 ns for run s11's lane, which
run s12 reuses), minus 0.1 ns since commit
``873c409``. The stage's log lines that begin ``spine balance:`` give each
step. Inside each lane the tree starts from the centre pin with a
``clkbuf_16`` root on met3 and met4.

After the ECO, the top's last repair stage (``flow/clock_split.tcl``) gives
a spine clock buffer whose loads see more than 1.35 ns of slew at the slow
corner a copy beside it for its farther loads, with delay cells ahead of
both that keep each group at its old arrival, and puts a delay cell ahead of
every clock buffer whose registers arrive before 4.690 ns. In run s12 it
split ``clkbuf_2_2_0_clk`` (1.77 ns of slew over 1,032 fF) and put a
``clkbuf_1`` ahead of 45 buffers, so that the skew through both levels
stays under 0.8 ns.

Tap arrivals
~~~~~~~~~~~~

Arrivals are taken from the ``clk`` pin to each lane's tree root, midway
between the early and the late arrival, by ``scripts/clock_figures.tcl`` on
the routed layout of run s12 with extracted parasitics at both levels
(``make check-clocks``).

===========  ============  ==================  ==========  ==========
lane         tap buffer    clock pin (x, y)    slow (ns)   fast (ns)
===========  ============  ==================  ==========  ==========
``u_lane0``  ``clk_tap0``  424.9, 1,740.0      2.132       0.798
``u_lane1``  ``clk_tap1``  1,204.9, 1,740.0    2.130       0.797
``u_lane2``  ``clk_tap2``  1,984.9, 1,740.0    2.096       0.796
``u_lane3``  ``clk_tap3``  2,764.9, 1,740.0    2.085       0.791
===========  ============  ==================  ==========  ==========

The four must lie within 150 ps of each other. They lie within 46 ps at the
slow corner and 7 ps at the fast one.

Clock figures
~~~~~~~~~~~~~

=================================  ======  ===========================================
target (run s12, slow corner)      limit   measured
=================================  ======  ===========================================
skew between any two registers,    0.8 ns  0.663 ns: midpoint arrivals from
both levels                                4.689 ns (``u_lane3``, whose registers
                                           lie up to 5.266 ns) to 5.352 ns
                                           (``u_sram_depth3`` ``clk1``, the
                                           latest of the spine, whose registers
                                           lie from 4.690 ns)
insertion, ``clk`` pin to any      6.0 ns  5.620 ns, late arrival at
register                                   ``u_sram_depth3.u_macro/clk1``
spread of the four tap arrivals    150 ps  46 ps
=================================  ======  ===========================================

At the fast corner the skew is 0.343 ns, the insertion 2.130 ns and the
tap spread 7 ps. In run s9 the east SRAMs' clock net lay partly on met1
and met2 and the skew at the slow corner was 0.825 ns; since ``b58d01e`` a
stage after the global route lifts the spine's inner clock nets back onto
met3 to met5 (the specification, Lane and spine trees).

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

=====  ================================  ==========================  =====
chain  spine segment                     lane chain                  flops
=====  ================================  ==========================  =====
0      530 ``pclk``, latch, 129 ``clk``  ``u_lane0`` chain 0, 1,721  2,380
1      659                               ``u_lane0`` chain 1, 1,721  2,380
2      658                               ``u_lane1`` chain 0, 1,721  2,379
3      658                               ``u_lane1`` chain 1, 1,721  2,379
4      658                               ``u_lane2`` chain 0, 1,721  2,379
5      658                               ``u_lane2`` chain 1, 1,721  2,379
6      658                               ``u_lane3`` chain 0, 1,721  2,379
7      658                               ``u_lane3`` chain 1, 1,721  2,379
=====  ================================  ==========================  =====

The counts are from ``build/manatee_hsr/reports/scan_chains.txt`` (5,266
spine flops, 9 lockup latches) and ``build/manatee_hsr/logs/global_place.log``
(530 on ``pclk`` and 4,736 on ``clk``) of run s12, and from
``build/hsr_lane/reports/scan_chains.txt`` (3,442 lane flops) of run s11's
lane, which run s12 reuses.
The last column counts the flops of the whole chain, without its latches.
No chain ends on a synchronizer's first stage. The longest chain takes
2,380 shift cycles.

In the shift mode both clocks run at 40.0 ns (25 MHz). The pins below are
held by case analysis or timed. The clock gates are
``sky130_fd_sc_hd__sdlclkp`` cells with their test enable on ``scan_en``, so
every gate is open during shift. ``scan_en`` itself is not held in the shift mode's constraints: it is
timed from its pin into every SE and SCE pin, so that its tree is checked.
The tester holds it at one while shifting and at zero for capture.

=============  ==========  ==========  =========================================
pin            functional  shift       reason
=============  ==========  ==========  =========================================
``scan_en``    0           timed       data inputs selected; shift path and open gates in shift
``test_mode``  0           1           reset synchronizers bypassed in shift
``rst_n``      timed       1           core and lanes out of reset in shift
``presetn``    timed       1           APB registers out of reset in shift
=============  ==========  ==========  =========================================

The tester's budget on ``scan_en``, ``scan_in`` and ``scan_out`` is 10% of
the period, 4.0 ns in the shift mode. The span, run and APB ports keep their
functional budgets at the slower clock. The lane's modes hold ``scan_en``,
``test_mode`` and ``rst_n`` in the same way.

Power grid
----------

VDD and VSS are the block's met5 straps, 3.2 um wide and 36 for each net,
running from x 10.12 to 3,179.98 with a strap every 27.2 um (the supply
table under Pins). They drop onto the top's met4 straps, the lanes' met4
straps and the SRAMs' supply rings. The lane's supply pins are its met4
straps, 1.6 um wide and 27 for each net.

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
requirement.

=====  =====  ====================  =====
level  limit  drop (run s12)        mV
=====  =====  ====================  =====
lane   1%     0.0075%               0.135
top    2%     0.465%                8.38
=====  =====  ====================  =====

The figures are sign-off's static analysis of run s12 at the two levels'
own feed points. The lane's figure is that of run s11's lane, which run s12
reuses, and its sign-off at the new commit gave the same drop. The chip must
deliver the supply at the block's met5 straps within the remaining share of
its own budget.
