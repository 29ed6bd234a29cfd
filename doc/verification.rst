Verification
============

The top-level testbench (``tb/hsr_tb.sv``, top module ``hsr_tb``) drives
``manatee_hsr`` through its ports alone and checks every run beat and every
exact counter against the reference model. It is written from the
specification (doc/plan.rst) and the interface specification
(doc/interface.rst), without reference to the RTL. It runs in Verilator with
``--binary --timing``, once for each run listed below, from the project's
root, with ``+period_ns`` set to the core clock period.

Testbench
---------

==============================  ==================================================
file                            contents
==============================  ==================================================
``tb/hsr_tb.sv``                clocks, resets, the design as ``dut``, port
                                rules, watchdog and the runs
``tb/hsr_tb_span_driver.sv``    span source, with the idle gaps of the case
                                files
``tb/hsr_tb_run_monitor.sv``    run sink with a ``run_ready`` pattern, compares
                                every beat in order
``tb/hsr_tb_apb_master.sv``     APB master, setup and access phases, waits on
                                ``apb_pready``
``tb/hsr_bench_pkg.sv``         register map, beat packing, random generator,
                                failure report
==============================  ==================================================

The core clock has the period given by ``+period_ns`` (13.333 ns if absent).
``pclk`` has a period of 25.0 ns and starts after ``(seed * 7919) mod 250``
tenths of a nanosecond, so each seed gives another phase between the clocks.
Every input changes 1 ns after a rising edge of its clock, and every output is
sampled at the falling edge, so the bench has no race with the design in RTL
or in a zero-delay netlist. ``scan_en`` and ``scan_in`` are held at zero, and
``test_mode`` is zero except where stated. The random generator is the bench's
own, seeded from ``+seed``, so a run repeats exactly.

Both resets start inactive and are asserted 0.1 ns after time zero, before
the first clock edge, with ``test_mode`` high until 0.2 ns. The falling edge
then reaches every asynchronous reset at once through the synchronizers'
bypass. Without it, a synchronizer whose output starts low, as random initial
values allow, hides the edge, and the flops behind it clear only at the first
clock edge, after the RTL assertions have sampled them. Every run passes with
random initial values (Verilator ``--x-initial unique`` and
``+verilator+rand+reset+2``) as well as with zeros and ones.

A failure prints the time, the run, the beat index and the expected and
received values, then ``BENCH FAIL``, and ends the run. A run that passes
ends with the line ``BENCH PASS``. The watchdog fails a run after 20,000 core
cycles without a span beat, a run beat or an APB access, or after 3,000,000
core cycles in all.

Stimulus and expected results
-----------------------------

The reference model (doc/model.rst) writes three files for each case under
``tests/cases/<case>/``, each opening with a comment line.

==============  ================================================================
file            one word a line
==============  ================================================================
``spans.hex``   80 bits: idle cycles before the beat (79:64), span beat (63:0).
                The terminator is twenty F digits.
``runs.hex``    32-bit run beats in output order, end-of-tile beats included.
                The terminator is ``FFFFFFFF``.
``counts.hex``  ``STEPS`` of lanes 0 to 3, ``SPANS``, ``DROPPED``, ``TILES``, port
                0 writes of lanes 0 to 3, nodes resolved of lanes 0 to 3, and
                the predicted lowest rate in 16.16 fixed point, then
                ``FFFFFFFF``.
==============  ================================================================

The span driver keeps ``span_valid`` low for the given number of cycles after
the previous beat was taken, then offers the beat and holds it until it is
taken. The bench checks that the runs of each lane in ``runs.hex`` match the
nodes resolved in ``counts.hex``. Port 0 writes cannot be seen at the ports
and are not checked.

Some runs add tiles that the bench makes itself. Every span of one scanline
in such a tile has the same range and slope, so the nearest start depth wins
(the first one on a tie), each span after the first costs exactly one walk
step, and the runs and counters follow without the model. Start depths lie
between 4096 and 61439, so no depth is clamped.

Checks in every run
-------------------

========================================  ============================================
check                                     rule
========================================  ============================================
run beats                                 equal to the expected beats, in order, with
                                          none missing or extra
stalled run beat                          ``run_valid`` and ``run_data`` unchanged
                                          until the beat is taken
core reset                                ``span_ready`` and ``run_valid`` low while
                                          ``rst_n`` is asserted, and ``span_ready`` low
                                          in the first four cycles after it (two with
                                          ``test_mode`` high), which the release needs
                                          to pass the synchronizer and the two spine
                                          registers to the lanes
end-of-tile hold                          after the end of tile k + 1 is taken, no
                                          beat is taken before the last run beat of
                                          tile k has left
APB reset                                 ``apb_pready`` low while ``presetn`` is
                                          asserted
counters                                  ``SPANS``, ``DROPPED``, ``TILES`` and
                                          ``STEPS0`` to ``STEPS3`` equal to the
                                          expected totals, read once the design is
                                          idle and the snapshot has settled
busy counters                             ``BUSY_STEPS`` no larger than ``BUSY`` or
                                          ``STEPS``, and ``BUSY`` no larger than the
                                          cycles of the run, in each lane
========================================  ============================================

A counter check waits 24 ``pclk`` cycles after the traffic ends and then reads
the counters up to 20 times until they match, because a snapshot lags the
core by a few ``pclk`` cycles.

Runs
----

Each run is selected by ``+test`` and, where it matters, ``+seed``. The
findings are those of doc/design_review.rst. Times are Verilator RTL times of
one run on one thread, about 9 s for all twelve.

.. list-table::
   :header-rows: 1
   :widths: 16 50 14 8

   * - run
     - what it checks
     - findings
     - time
   * - ``+test=workload``
     - The sustained scene workload (4489 beats, 5 tiles) with ``run_ready``
       low one cycle in 32. Runs and counters as above. Prints the lowest
       ``BUSY_STEPS / BUSY`` of the four lanes as ``walk_steps_per_cycle``,
       and the traffic window as ``workload_start_ns`` and
       ``workload_end_ns`` for the power activity. Every lane must have busy
       cycles.
     - R3, R5, S6, T2, T6, T7
     - 0.9 s
   * - ``+test=five_lines``
     - Exactly five busy scanlines a lane with back-to-back walks on each,
       ``run_ready`` as in ``workload``. Prints
       ``five_lines_steps_per_cycle``.
     - R5, T3, T7
     - 0.3 s
   * - ``+test=write_heavy``
     - Head splits and right-to-left slivers. A lost or late write shows as a
       wrong run. Prints the measured ``write_heavy_steps_per_cycle`` and the
       model's port 0 bound as ``write_heavy_predicted_steps_per_cycle``.
     - R3, T4, T5, T9
     - 0.3 s
   * - ``+test=forwarding +seed=10``
     - Ten tiles in which every span crosses one piece of its list at a slope
       256 units apart from the piece's, so that an error of one unit in the
       piece's stored depth moves the crossing by one pixel. In the first two
       tiles each span crosses the newest crossing piece of its scanline, so
       every crossing piece, whose depth word enters the forwarding table a
       cycle after its link word, is read by a later step. In the other eight
       every span crosses the head of its list, which each step rewrites. The
       spans go to one lane at a time and to five of its scanlines at a time,
       so the lane's port 0 queue fills and the walks on one scanline follow
       back to back. A walk then often reads a head while two writes of it are
       queued, on either side of the table's wrap point, and must see the
       newer one. ``run_ready`` as in ``workload``, random data while
       ``span_valid`` is low.
     - R3, R5
     - 0.7 s
   * - ``+test=clip_directed +seed=2``
     - Directed clipper cases: spans over two and three nodes, appends after
       the tail, splits of the tail, trimmed heads, the four-piece step, and
       a sweep of one-unit slope differences. Then two tiles of three
       four-piece steps on every scanline, six tiles of random crossings with
       slope differences from 1 to 32767, and three tiles of crossings in
       which the earlier starting side's depth at the overlap's start rounds
       within one unit of slope of the next step, so that a slope that is off
       in any bit moves a crossing. Random ``run_ready`` and random data while
       ``span_valid`` is low.
     - R1, R2, R8, S1, T1, T3
     - 0.3 s
   * - ``+test=freelist +seed=3``
     - The free-list case twice in a row, first with random ``run_ready`` and
       then with ``run_ready`` high, so appends and free-list reads meet at
       other cycles, and the second pass starts with every address used
       once. Counters checked over both passes.
     - R4, S2, S3, T2, T5
     - 1.9 s
   * - ``+test=full_pool +seed=4``
     - Lists of 32 nodes filling all 512 nodes of a lane, with ``run_ready``
       held low for stretches of 200 to 1500 cycles, so that two tiles stay
       resident.
     - S2, S3
     - 1.3 s
   * - ``+test=edge +seed=5``
     - Malformed spans, empty tiles, edge ranges and clamped depths from the
       model, with random reserved bits (63:61) in every beat and random
       fields in every end-of-tile beat, which the design must ignore. Two
       tiles clamp, on every lane, each depth that a step compares or stores
       to 0 or 65535, against a depth within one unit of the clamped one, so
       that a clamp that is off by one unit changes a run. ``run_ready`` is
       held low for long stretches and random between them. Then bench-made tiles
       (three empty tiles, a tile of malformed spans only, a tile with one
       span on every scanline and a mixed tile) behind 1500 cycles of
       ``run_ready`` low.
     - T6
     - 0.3 s
   * - ``+test=core_reset +seed=6``
     - Both resets at their minimum length from the power-up state, random
       span traffic and ``run_ready`` with both inactive, then ``presetn``
       alone and ``rst_n`` alone at 8 cycles. Four replays of the
       ``small`` case cut by an 8-cycle core reset after a few beats, at half
       the beats, after the first run beat and at a random cycle. A long core
       reset during which ``STATUS.CORE_RESET`` must read one, every snapshot
       register zero, and a CTRL write of zero is kept and applied afterwards
       (a bench-made tile then leaves the counters at zero). A last 8-cycle
       reset in mid-walk, with the next span offered, a ``STATUS`` read and a
       CTRL write started in the first cycle after it; the span must be taken
       within eight cycles. The whole ``small`` case then runs and the
       counters must equal the model's from zero. Last, two 8-cycle core
       resets, one with CTRL written to 0 beforehand and one with 2
       (``COUNT_CLEAR``), each with a bench-made tile offered from the first
       cycle after it. The tile opens before the resent CTRL word arrives, so
       its spans and steps must be counted under the CTRL reset value, read
       while the tile is still open. The resent word applies when the tile closes,
       before its end-of-tile run beat, so the tile itself is not counted, and
       a resent ``COUNT_CLEAR`` then holds the counters at zero. A core reset
       in an open tile closes it, so a resent CTRL of zero applies as soon as
       it arrives, and the next tile must leave the counters at zero.
     - R6, R7, T10
     - 0.2 s
   * - ``+test=apb_reset +seed=7``
     - ``COUNT_CLEAR`` written and checked under traffic, then a 4-cycle
       ``presetn`` in the middle of two ``small`` replays. A CTRL read started
       in the first ``pclk`` cycle after the reset must wait one or two
       cycles with ``apb_pready`` low and return the CTRL reset value. Every
       run across the reset is checked. The counters must then advance by
       exactly the model's counts for one more replay, which shows that the
       resent CTRL reset value reached the core. Then ``test_mode`` is raised
       inside both resets, with ``scan_en`` low, so that both synchronizers
       are bypassed. A read started in the first ``pclk`` cycle after
       ``presetn`` rises must complete without a wait and return the CTRL
       reset value, and a ``small`` replay is checked with its counters.
       ``presetn`` alone, with the same read, and ``rst_n`` alone in the
       middle of a replay follow, and the next replay and its counters are
       checked.
     - R7
     - 0.2 s
   * - ``+test=reset_cdc +seed=8``
     - 96 resets: ``rst_n`` alone (8 cycles), ``presetn`` alone (4 cycles) and
       both together, each started 0 to 31 core cycles after a CTRL write,
       while a bench-made tile runs. The 32 starts span 427 ns, which is longer
       than one CTRL transfer (``CTRL_BUSY`` clears within about 150 ns) and
       covers every cycle of the snapshot transfers that run meanwhile.
       After each reset, CTRL reads its reset value if ``presetn`` was
       involved, counters read during the following traffic never decrease
       and never exceed the traffic sent, and once idle they equal the known
       totals. A CTRL value of 0, 3 or 2 is then written and must take effect
       on the next tile.
     - R7, S4, T10
     - 2.3 s
   * - ``+test=apb_regs +seed=9``
     - Reset values of every register with the core still in reset and after
       it. ``apb_pslverr`` and a zero read on unmapped addresses (the gaps of
       the map, the end of the space and random word addresses), and on
       writes to every read-only register, which must leave it unchanged.
       CTRL read-back, unused bits reading zero, and ``CTRL_BUSY`` set right
       after a write. ``COUNT_EN`` clear stops the counters and
       ``COUNT_CLEAR`` holds every counter at zero, ``BUSY`` and
       ``BUSY_STEPS`` included. A CTRL word written while a tile is open does
       not apply before the tile's end (the spans after it are still counted),
       and a newer word written in the same tile replaces it.
     - R7
     - 0.2 s

Findings R9 to R13 concern the floorplan, scan, cell counts and power, and no
run of the testbench covers them.

Figures
-------

Every run prints ``FIGURE cycles``, the core cycles from time zero to its end.
The throughput figures are the lowest ``BUSY_STEPS / BUSY`` of the four lanes,
with three decimals.

==========================================  ===============  =============================
figure                                      run              meaning
==========================================  ===============  =============================
``walk_steps_per_cycle``                    ``workload``     walk steps per busy cycle,
                                                             target 1.0
``workload_start_ns``, ``workload_end_ns``  ``workload``     the span of the traffic, for
                                                             the power window
``five_lines_steps_per_cycle``              ``five_lines``   as above, five busy
                                                             scanlines a lane
``write_heavy_steps_per_cycle``             ``write_heavy``  as above
``write_heavy_predicted_steps_per_cycle``   ``write_heavy``  the model's lowest port 0
                                                             bound of a lane
==========================================  ===============  =============================

The throughput figures are reported, not judged by the bench. The target on
``walk_steps_per_cycle`` is held by the sign-off goal.

Not covered
-----------

The bench does not check ``BUSY`` or ``BUSY_STEPS`` against a value, since
they depend on timing. Port 0 writes, the forwarding table and the free list
are seen only through the runs and ``STEPS``. Tearing of a held transfer word
cannot show in RTL simulation, so ``reset_cdc`` checks only what the APB side
reads. The forwarding table's choice of the newer of two writes of one
address is tested across the table's wrap point, but when the older write
sits in one of the table's first entries the choice matters only with the
table nearly full, which ``forwarding`` reaches only at times. The scan chains
and the shift mode are left to the scan shift simulation, and ``test_mode`` is
run only with ``scan_en`` low. Addresses that are not a multiple of four are
not accessed.
