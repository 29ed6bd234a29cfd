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

``make`` writes every view under ``build/``. It needs ``PDK_ROOT`` and
``FLOW_HOME`` in the environment, and ``THREADS`` sets the thread count
(8 by default).

===================  =========================================  ==================================================
view                 make target                                file
===================  =========================================  ==================================================
synthesized netlist  ``hsr_lane-synth``, ``manatee_hsr-synth``  ``build/<level>/1_synth.v``
placed database      ``<level>-detail_place``                   ``build/<level>/8_detail_place.odb``
lane clock tree      ``hsr_lane-cts``                           ``build/hsr_lane/9_cts.odb``
lane routing         ``hsr_lane-detail_route``                  ``build/hsr_lane/11_detail_route.odb``
lane GDS             ``hsr_lane-gds``                           ``build/hsr_lane/hsr_lane.gds``
lane DEF and SPEF    ``hsr_lane-gds``                           ``build/hsr_lane/12_final.def``, ``12_final.spef``
lane abstract        ``views`` (part of ``lane``)               ``build/hsr_lane/hsr_lane.lef``
lane timing          ``views`` (part of ``lane``)               ``build/hsr_lane/hsr_lane_slow.lib``,
                                                                ``_typical.lib``, ``_fast.lib``
placement reports    ``lane``, ``top``                          ``build/<level>/reports/place_timing.rpt``
                                                                and ``place.png``
SRAM timing          first synthesis                            ``build/kit/<macro>_TT_1p8V_25C.lib``
constraints          none, in the source                        ``constraints/<level>.sdc``
===================  =========================================  ==================================================

``<level>`` is ``hsr_lane`` or ``manatee_hsr``, and ``<macro>`` is
``sky130_sram_2kbyte_1rw1r_32x512_8``. The SRAM view is
the kit's typical Liberty with its 0.04 ns pin slew limit removed, since no
cell meets it, and every figure through an SRAM is an estimate. One SDC file
serves both modes and picks the mode from ``SIGNOFF_MODE`` (``func`` or
``shift``). Both files source the sign-off command's ``sdc.tcl`` for the mean
clock arrival, so they read only where that command is installed.

The lane goes on to its clock tree, routing and GDS, while the top level
ends at detailed placement. The top's GDS and SPEF, a top-level LEF and
Liberty, and a routed Verilog netlist of either level are not yet written by
any ``make`` target. The lane's LEF and Liberty for the top are still taken
from its placed database.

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

The alternating groups start on met2. The north edge has no pins. VDD and
VSS are the block's met5 straps, 3.2 um wide, 36 of each, running the width
of the core with a strap every 27.2 um. The grid is meant to be fed at the
east and west ends of the straps, but the pins cover each strap along its
whole length and no feed position is set yet. The static drop is held to 2%
of the supply at the top, the lane's own grid taking 1% more.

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
cycle must stay near 50%. In the shift mode ``scan_en`` and ``test_mode`` are
held at one and both resets inactive. In functional operation ``test_mode``
is held at zero.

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
block's port registers, not from the clock pin. The integrator therefore adds
the block's insertion delay, from the clock pin to those registers, on the
outside when timing these ports. The insertion target is at most 6.0 ns. It
is not yet measured.

Lane port budgets
-----------------

Each lane is hardened against the spine budgets below, set at its own pins
and counted from the mean clock arrival at the lane's registers
(``constraints/hsr_lane.sdc``). The lane keeps 6.933 ns of each period.

==========  ==============  ==============
lane ports  spine max (ns)  spine min (ns)
==========  ==============  ==============
inputs      6.0             0.3
outputs     6.0             -0.3
==========  ==============  ==============

In the placed top the spine does not yet meet them on ``p0_valid`` or on
the 0.3 ns input hold. The specification (doc/plan.rst, Lane port budgets)
gives the figures for each of the four placements.

Tap arrivals
------------

===========  ================  =============================================
lane         clock pin (x, y)  arrival at the slow and fast corners
===========  ================  =============================================
``u_lane0``  424.9, 1,740.0    not yet measured: the clock tree is not built
``u_lane1``  1,204.9, 1,740.0  not yet measured: the clock tree is not built
``u_lane2``  1,984.9, 1,740.0  not yet measured: the clock tree is not built
``u_lane3``  2,764.9, 1,740.0  not yet measured: the clock tree is not built
===========  ================  =============================================

Arrivals are taken from the ``clk`` pin to each lane's clock pin. The four
must lie within 150 ps of each other.
