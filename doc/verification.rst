Verification
============

The top-level testbench (``tb/hsr_tb.sv``, top module ``hsr_tb``) drives
``manatee_hsr`` through its ports alone and checks every run beat and every
exact counter against the reference model. It is written from the
specification and the interface specification, without reference to the
RTL. It runs in Verilator with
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

The reference model (see the reference model description) writes three
files for each case under ``tests/cases/<case>/``, each opening with a
comment line.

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

Staircase tiles, also made by the bench, have slope 0 and put the spans of a
scanline in order of nearness. Span ``j`` covers x ``2j`` to 31 in front of
every earlier span, so its walk takes exactly ``j`` steps, and the scanline
resolves to a two-pixel run of each span but the last, which keeps x ``2j``
to 31. A scanline of ``n`` spans costs ``n(n-1)/2`` steps, and a long
staircase keeps its lane walking well after the tile's end-of-tile beat. A
busy staircase tile gives every scanline four to six spans and sends the
spans lane by lane, which gives every lane busy cycles. A light one has at
most four scanlines in any lane, so its lanes have no busy cycle.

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
                                          in the first five cycles after it (three with
                                          ``test_mode`` high), which the release needs
                                          to pass the synchronizer, the two spine
                                          registers and the lane's own reset register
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

The core reset bound catches a span input that waits only for the spine's
reset registers. A copy of the RTL with that fault fails ``reset_cdc`` with
``span_ready`` high in cycle 5 after a release, which a bound of four cycles
let pass.

A counter check waits 24 ``pclk`` cycles after the traffic ends and then reads
the counters up to 20 times until they match, because a snapshot lags the
core (Manatee-HSR interface, APB registers).

Runs
----

Each run is selected by ``+test`` and, where it matters, ``+seed``. A run
can name several tests, separated by commas, which then follow each other in
one simulation. This keeps the bench within the twelve runs that the
sign-off check allows. Only ``reset_tile``, ``ctrl_tile``,
``apb_reset_snapshot`` and ``core_reset_ctrl`` can follow another test, and
they start from the idle design that it leaves (``apb_reset_snapshot`` after
a core reset that clears the counters). The findings are those of the design
review. Times are Verilator RTL times on commit ``bf02c0d`` as the sign-off
bench check runs them, two at a time, 11.4 s for all twelve. ``freelist`` is timed with ``free_drain`` added,
in a later sign-off bench check that ran four at a time on a loaded machine
and gave 39.8 s for all twelve. The two runs that hold ``reset_tile`` and
``ctrl_tile`` are timed on commit ``27b5f94``, three at a time, where all
twelve took 23.6 s. The two runs that end with ``apb_reset_snapshot`` and
``core_reset_ctrl`` are timed in a sign-off bench check that ran four at a
time, where the twelve runs took 18.6 s together. The run that ends with
``core_reset_ctrl`` is timed again with its ``SPANS`` reads after each
release, in a sign-off bench check that ran four at a time on a loaded
machine and gave 30.0 s for all twelve. The reads overlap the tile's traffic
and leave the run's length at 58,480 core cycles.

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
     - 1.1 s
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
       Then a core reset and the ``held_step`` case (771 spans, 8 tiles, all
       on lane 0) with ``run_ready`` high: a held step and a walk start in
       round-robin order, both timed at the span input (see Timed lane
       tiles), gap pieces whose start depths lie close to a rounding step,
       and heads trimmed under a full port 0 queue. Runs and counters of both
       cases are checked.
     - R3, T4, T5, T9
     - 1.1 s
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
     - 0.9 s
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
     - 0.5 s
   * - ``+test=freelist +seed=3``
     - The free-list case twice in a row, first with random ``run_ready`` and
       then with ``run_ready`` high, so appends and free-list reads meet at
       other cycles, and the second pass starts with every address used
       once. Then ``free_drain``, in which the tile being resolved and the
       filling tile together hold every node of each lane. ``run_ready`` is
       low while a span beat is offered, and high once the beat has waited
       20 cycles or while none is offered, so the resolving tile's nodes
       come back only when the lanes wait for addresses or in the idle gaps
       before the last spans of a tile. Every lane's free list then runs
       down to its last node in two or three of the case's five tiles, with
       appends of refused lists arriving around it (see Free-list counts).
       Runs checked in all three passes, counters over all three.
     - R4, S2, S3, T2, T5
     - 12.0 s
   * - ``+test=full_pool +seed=4``
     - Lists of 32 nodes filling all 512 nodes of a lane, with ``run_ready``
       held low for stretches of 200 to 1500 cycles, so that two tiles stay
       resident.
     - S2, S3
     - 1.5 s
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
   * - ``+test=core_reset,reset_tile,apb_reset_snapshot +seed=6``
     - Both resets at their minimum length from the power-up state, random
       span traffic and ``run_ready`` with both inactive, then ``presetn``
       alone and ``rst_n`` alone at 8 cycles. Four replays of the
       ``small`` case cut by an 8-cycle core reset after a few beats, at half
       the beats, after the first run beat and at a random cycle. A long core
       reset during which, from 6 ``pclk`` cycles after its start,
       ``STATUS.CORE_RESET`` must read one and every snapshot register zero,
       and a CTRL write of zero is kept and applied afterwards (a bench-made
       tile then leaves the counters at zero). A last 8-cycle
       reset in mid-walk, with the next span offered, a ``STATUS`` read and a
       CTRL write started in the first cycle after it; the span must be taken
       within eight cycles. The whole ``small`` case then runs and the
       counters must equal the model's from zero. Last, two 8-cycle core
       resets, one with CTRL written to 0 beforehand and one with 2
       (``COUNT_CLEAR``), each with a bench-made tile offered from the first
       cycle after it. The tile opens before the resent CTRL word arrives, so
       the whole tile is counted under the CTRL reset value: its spans and
       steps, read while it is still open, and then its end-of-tile run beat.
       The resent word applies when the tile closes, and a resent
       ``COUNT_CLEAR`` holds the counters at zero once the tile has left. A
       core reset in an open tile closes it, so a resent CTRL of zero applies
       as soon as it arrives, and the next tile must leave the counters at
       zero. Then ``reset_tile`` (see Counting rule): 65 core resets of 8
       cycles, each with CTRL 0 held (2 in every eighth) and a staircase
       tile offered from the first cycle after it, and every counter read
       once the tile has left. Last, ``apb_reset_snapshot``: nine ``presetn``
       pulses of 4, 40 and 400 cycles, 300 to 600 core cycles apart, in a
       stream of one-pixel spans taken one every one to three cycles, each
       followed by back-to-back ``SPANS`` reads from the first ``pclk`` cycle
       with ``presetn`` high. The first non-zero read must complete within
       the first-snapshot bound after an APB reset (see Clock-domain
       transfers in the specification) plus 3 ``pclk`` cycles, since a read
       registers its data a cycle before it completes, and it and the next
       four reads must return a value that ``SPANS`` held after ``presetn``
       rose and at most 10 ``pclk`` and 6 ``clk`` cycles before the read
       completed (Manatee-HSR interface, APB registers).
     - R6, R7, T10
     - 2.9 s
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
     - 0.4 s
   * - ``+test=reset_cdc,core_reset_ctrl +seed=8``
     - 96 resets: ``rst_n`` alone (8 cycles), ``presetn`` alone (4 cycles) and
       both together, each started 0 to 31 core cycles after a CTRL write,
       while a bench-made tile runs. The 32 starts span 427 ns, which is longer
       than one CTRL transfer (``CTRL_BUSY`` clears within about 150 ns) and
       places resets in every cycle of the snapshot transfers that run
       meanwhile. After each reset, CTRL reads its reset value if
       ``presetn`` was involved. Of the counters, ``reset_cdc`` checks only
       order and totals. Counter reads during the following traffic must
       never decrease or exceed the traffic sent, and once idle they must
       equal the known totals, with no limit on the age of a read. The age
       of a read after each reset is checked by ``apb_reset_snapshot`` for
       the APB reset and by ``core_reset_ctrl`` for the core reset, as far
       as the ports show it. A CTRL value of 0, 3 or 2 is then written and
       must take effect on the next tile. Then ``core_reset_ctrl``: 36
       times, a CTRL write of 0 with a write of 1
       directly behind it and an 8-cycle ``rst_n`` that starts 1 to 163 ns
       after the first write completes, with six spans on scanline 5 and an
       end of tile offered from the release. The superseded word must never
       be applied after the reset, so every tile is counted (``SPANS`` 6,
       ``TILES`` 1, ``STEPS1`` 15) under the CTRL reset value or the newer
       word (Manatee-HSR interface, APB registers). ``SPANS`` is also read
       back to back from the first ``pclk`` cycle after each release until it
       reads 6, and the first span must be taken within 8 cycles of the
       release. A non-zero read, and every read that completes later than the
       first-snapshot bound after a core reset (see Clock-domain transfers in
       the specification) plus 3 ``pclk`` cycles, must return a value that
       ``SPANS`` held after ``rst_n`` rose and at most 10 ``pclk`` and 6
       ``clk`` cycles before the read completed. Because the first snapshot
       after a core reset holds zeros, a zero read cannot tell an arrived
       snapshot from a late one until spans have been counted, and it passes
       while ``SPANS`` may still have been zero within that window. A span is
       counted up to three beats after it is taken at the port, and the check
       allows for that. The latest first non-zero read after the release is
       printed as ``core_reset_first_read_ns``, and its smallest distance from
       the point after which a zero read would fail as
       ``core_reset_first_read_margin_ns``.
     - R7, S4, T10
     - 5.3 s
   * - ``+test=apb_regs,ctrl_tile +seed=9``
     - Reset values of every register with the core still in reset and after
       it. ``apb_pslverr`` and a zero read on unmapped addresses (the gaps of
       the map, the end of the space and random word addresses), and on
       writes to every read-only register, which must leave it unchanged.
       CTRL read-back, unused bits reading zero, and ``CTRL_BUSY`` set right
       after a write. ``COUNT_EN`` clear stops the counters and
       ``COUNT_CLEAR`` holds every counter at zero, ``BUSY`` and
       ``BUSY_STEPS`` included. A CTRL word written while a tile is open does
       not apply to that tile, whose later spans and end-of-tile run beat are
       still counted, and a newer word written in the same tile replaces it.
       Then ``ctrl_tile`` (see Counting rule): six episodes with CTRL written
       inside a tile, every counter checked.
     - R7
     - 4.2 s

Findings R9 to R13 concern the floorplan, scan, cell counts and power, and no
run of the testbench covers them.

Timed lane tiles
~~~~~~~~~~~~~~~~

The bench sees no lane signal, so two rules of the walker are timed at the
span input, in the first two tiles of ``held_step``. Once lane 0's queue
holds eight spans and the span input buffer two more beats, the next lane 0
beat is taken only when a walk ends and frees a queue entry, 3 cycles after
that walk's last decision. The bench finds the timed beats by their tags and
fails the run when the second is taken later than the bound after the first.

================  ==============  ==============  ============  ========
check             first beat      second beat     bound         RTL
================  ==============  ==============  ============  ========
held step         tag ``1FF0``    tag ``1FF1``    46 cycles     20
round-robin turn  tag ``1FF2``    tag ``1FF3``    5 cycles      5
================  ==============  ==============  ============  ========

In the first tile, four walks on local lines 1 to 4 each cross sixteen
two-pixel nodes, so every step writes two table entries, and together they
reserve 1.6 entries a cycle against the 0.75 that port 0 sends. Three more
spans on those lines wait in the queue. The held span (``1FF0``, local line
0, x 5 to 15 over a node at x 10 to 20) arrives 20 cycles later and takes the
fifth slot. Its step reserves four writes and three addresses and is
refused. The crossing walks need more than 100 cycles, so the first queue
entry to be freed is the held span's, and ``1FF1`` is the beat that waits on
it.

The bound follows from the acceptance rule. Queued and reserved writes,
together with the write sent in the cycle before the decision, never exceed
the 16 table entries. While a step is held no other step reserves any, and
with no resolve read waiting, at least three queued writes leave port 0 in
any five cycles. A held step of up to two writes therefore fits at its first
return and one of four writes at its second, 10 cycles after it was
refused, because the high-water counter refills the hand at one address a
cycle. A step refused while another step is held waits until that step is
accepted, and then for at most one held step of each slot that comes before
its own in the ring. Here the other four slots hold steps of two writes, each
accepted one round after it is held, so the held span's step is accepted
within 30 cycles of its first refusal. Its beat reaches the first decision
9 cycles after it is taken, plus up to 4 cycles for its slot's turn, so
``1FF1`` is taken at most 9 + 4 + 30 + 3 = 46 cycles after ``1FF0``. The case
follows a core reset, which makes the high-water counter the source of every
address.

In the second tile, walks on local lines 4, 5, 6, 0 and 7 take the five slots
in that order. Line 4's walk reads two nodes and the others 21 each, with no
writes. Local line 1 waits with a one-node walk, and so does line 4's second
span. In round-robin order after line 7, line 1 takes the slot that line 4
frees, so its walk ends one step, 5 cycles, after line 4's, and ``1FF2`` and
``1FF3``, which wait on these two entries, are taken 5 cycles apart. Had the
slot gone back to line 4, line 1 would wait for a 21-step walk.

Both checks fail when the rule they time is broken. With ``held_back`` tied
to zero in a copy of the RTL, ``+test=write_heavy`` fails at the held step,
whose second beat is taken 80 cycles after the first, and every other run
passes. A start pointer that skips local lines 0 to 3 after a cycle without a
start, one of the lane mutants, gives 96 cycles at the round-robin turn.

The other six tiles are checked by their runs and counters. The third gives
every line of lane 0 a gap piece whose start depth lies within an eighth of a
unit of the next rounding step, where one more carry in the depth adder
rounds up, and then crosses the piece with a span whose slope is 256 units
apart, so that a gap depth one unit off moves the crossing by a pixel. The
last five each trim one head from the right and replace it in place, 20
rounds of two steps, while four crossing walks keep port 0 full. Each step
reads a head that the step before it rewrote, often with older writes of it
still in the forwarding table. The five tiles start the trimming 0 to 6
cycles apart, so that those writes fall on other table entries.

Counting rule
~~~~~~~~~~~~~

Every count of a tile follows the CTRL word in force when the tile opened
(Manatee-HSR interface, APB registers). A tile's walks and its end-of-tile
run beat come after its end-of-tile beat has passed the span input, often
after the next word has been applied, so both tests keep walks running past
that beat. Both read all fifteen counters.

``reset_tile`` writes CTRL 0 and waits until ``STATUS`` reads zero, then
holds ``rst_n`` low for 8 cycles with the tile offered from the first cycle
after the release and ``run_ready`` high. The first round has six spans on
scanline 5, span ``k`` with tag ``k``, x ``2k`` to 31 and start depth
``2000 - 100k``, followed at once by the end of tile. The tile opens before
the resent word arrives, so it must give ``SPANS`` 6, ``TILES`` 1,
``STEPS1`` 15 (an install, then walks of 1 to 5 steps) and zero in every
other counter. 64 more rounds follow, each with 3 to 12 spans on one to
three scanlines, some with a malformed span, and a reset that starts 0 to
15 cycles after the design is idle. Every eighth round holds CTRL 2 instead,
and ``COUNT_CLEAR`` must then leave every counter at zero once the tile has
left.

``ctrl_tile`` runs six episodes. Each starts with an 8-cycle core reset and
offers its first beat 200 cycles after the release. Each CTRL write is made
in a pause of 600 cycles before a beat, and the core must acknowledge it
(``STATUS`` reads zero) before that beat is taken. In the episodes with two
tiles resident, ``run_ready`` is low from the start of the older tile until
2,500 cycles after the newer one's end-of-tile beat has been taken, and the
counters are read 1,200 cycles after that beat, when the newer tile's walks
are over. A reading inside an episode is taken twice and must not change.

=======  ====================  =======================  =====================  ==========================
episode  CTRL                  tiles                    counted                reading inside the episode
=======  ====================  =======================  =====================  ==========================
0        1, then 0 in the      busy, light right        the first              none
         first, before beat    behind it
         60
1        1, then 0 in the      light, busy 300 cycles   the first              the first's counts,
         first, after its      after it, two resident                          ``TILES`` 0
         first span
2        0, then 1 in the      ten spans on one         the second             none
         first, after its      scanline, busy right
         first span            behind it
3        0, then 1 in the      busy, light 300 cycles   the second             the second's counts,
         first, before beat    after it, two resident                          ``TILES`` 0
         60
4        1, then 3 in the      light, busy 2,000        the first, then the    ``TILES`` 1 and every
         second, before beat   cycles later, light      fourth; the second     other counter zero with
         60, then 1 in the     right behind it (two     and third are held at  the second and third
         third, before its     resident), busy 6,000    zero                   resident; every counter
         end of tile           cycles later                                    zero once they have left
5        1, then 3 in the      busy, busy and light,    the third only         none
         first, then 1 in      each right behind the
         the second, each      one before
         before beat 60
=======  ====================  =======================  =====================  ==========================

``BUSY`` and ``BUSY_STEPS`` depend on timing, but CTRL changes no beat. Each
episode therefore runs twice from its core reset with the same beats in the
same cycles, first with CTRL at its reset value, where every tile counts,
and then with the writes. The replay must end in the same cycle as the first
pass. The first pass gives the busy counts of a counted busy tile as the
difference of its readings before and after that tile, and every lane must
have busy cycles in the episode. A light tile adds none. ``+episode=N`` runs
episode ``N`` alone.

On commit ``8713050``, before the RTL followed the rule, each test fails at
its first check of a tile that a CTRL word reached after the tile had
opened (seeds 6 and 9 of their runs):

=========================  ==========================================================
test                       first failure
=========================  ==========================================================
``reset_tile``             round 0: ``TILES`` 0, expected 1, ``STEPS1`` 0, expected 15
``ctrl_tile``, episode 0   ``TILES`` 0, expected 1, ``STEPS3`` 63, expected 83,
                           ``BUSY3`` 36, expected 39
``ctrl_tile``, episode 1   while resident: ``STEPS1`` 15, expected 91
``ctrl_tile``, episode 2   ``TILES`` 2, expected 1, ``STEPS1`` 140, expected 96
``ctrl_tile``, episode 3   while resident: ``STEPS3`` 20, expected 0, ``BUSY3`` 3,
                           expected 0
``ctrl_tile``, episode 4   while resident: ``TILES`` 0, expected 1
``ctrl_tile``, episode 5   ``TILES`` 2, expected 1, ``STEPS3`` 25, expected 3
=========================  ==========================================================

In 57 of the 65 rounds of ``reset_tile`` on that commit the counters are
wrong; the other eight hold ``COUNT_CLEAR``.

Figures
-------

Every run prints ``FIGURE cycles``, the core cycles from time zero to its end.
The throughput figures are the lowest ``BUSY_STEPS / BUSY`` of the four lanes,
with three decimals.

==========================================  ===============  =============================  ====================
figure                                      run              meaning                        value (``12d0896``)
==========================================  ===============  =============================  ====================
``walk_steps_per_cycle``                    ``workload``     walk steps per busy cycle,     1.000
                                                             target 1.0
``workload_start_ns``, ``workload_end_ns``  ``workload``     the span of the traffic, for   680.4, 223,525.5
                                                             the power window
``five_lines_steps_per_cycle``              ``five_lines``   as above, five busy            1.000
                                                             scanlines a lane
``write_heavy_steps_per_cycle``             ``write_heavy``  as above                       0.406
``write_heavy_predicted_steps_per_cycle``   ``write_heavy``  the model's lowest port 0      0.299
                                                             bound of a lane
==========================================  ===============  =============================  ====================

The throughput figures are reported, not judged by the bench. The target on
``walk_steps_per_cycle`` is held by the sign-off goal.

Busy cycles without a step
--------------------------

The breakdown build adds ``tb/probes/hsr_walker_probe.sv``, which is bound
into every ``hsr_walker`` and reads its signals without driving any. The
sign-off bench must not reach inside the design, and the top's netlist has
no walker to bind to, so the probes are kept out of ``tb/*.sv`` and the
build runs beside the sign-off bench, from the project's root::

   tb/probes/breakdown.sh

It builds the testbench with the probes in ``build/breakdown/`` and runs
``+test=workload`` and ``+test=write_heavy``. Without the probes, these runs
print a line saying that there is no breakdown.

Every busy cycle without a walk step is given exactly one cause, from the
turn that was under decision (cycle 5 of the walk pipeline) in the cycle
before the strobes. The ring positions are numbered by the core cycle modulo
five, and a position has carried a walk once a walk has reached its decision
in it since the filling tile began.

==============  ==============================================================
cause           the turn under decision
==============  ==============================================================
``idle_turn``   holds no walk, and its position has carried a walk of the
                filling tile, so a scanline with work waits for a free turn
``tile_start``  holds no walk, and its position has carried none since the
                filling tile began
``port0``       holds a refused walk whose writes do not fit in the free
                forwarding table entries, or one held back behind a refused
                step that lacked table entries
``address``     holds a refused walk whose writes fit but whose allocations
                exceed the free addresses in hand, or one held back behind a
                step that lacked addresses
``other``       any turn that none of the rules above covers
==============  ==============================================================

Table entries are freed only as port 0 issues queued writes, so ``port0``
covers every reason for which port 0 falls behind: clip writes themselves,
resolve reads, and the cycle in four that the lane leaves to the node port.

The bench prints one line for each lane after the figure of the run::

   BREAKDOWN lane=0 busy=9894 steps=9894 idle_turn=0 tile_start=0 port0=0 address=0 other=0

and fails the run when the causes of a lane do not add up to ``busy`` less
``steps``, or when ``busy`` and ``steps`` differ from the lane's ``BUSY`` and
``BUSY_STEPS``. A copy of the probe that counted every idle turn under
``tile_start`` as well failed the workload run with ``causes add up to 160,
but 80 busy cycles had no step``.

The figures below are from commit ``bf02c0d``, before the two changes to
the walker, and from commit ``12d0896``, which holds them.

===============  ===========  ====  ======  ======  =========  =====
run              commit       lane  busy    steps   idle_turn  port0
===============  ===========  ====  ======  ======  =========  =====
``workload``     ``bf02c0d``  0     9,950   9,868   82         0
``workload``     ``bf02c0d``  1     9,799   9,704   95         0
``workload``     ``bf02c0d``  2     10,090  10,012  78         0
``workload``     ``bf02c0d``  3     10,161  10,089  72         0
``write_heavy``  ``bf02c0d``  0     549     257     31         261
``write_heavy``  ``bf02c0d``  1     158     72      3          83
``write_heavy``  ``bf02c0d``  2     205     94      13         98
``write_heavy``  ``bf02c0d``  3     160     65      8          87
``workload``     ``12d0896``  0     9,894   9,894   0          0
``workload``     ``12d0896``  1     9,843   9,843   0          0
``workload``     ``12d0896``  2     9,876   9,876   0          0
``workload``     ``12d0896``  3     9,933   9,933   0          0
``write_heavy``  ``12d0896``  0     543     250     0          293
``write_heavy``  ``12d0896``  1     152     69      0          83
``write_heavy``  ``12d0896``  2     250     106     0          144
``write_heavy``  ``12d0896``  3     138     56      0          82
===============  ===========  ====  ======  ======  =========  =====

``tile_start``, ``address`` and ``other`` are zero in every row. Before the
walker's changes every loss of the workload run was an idle turn, from two
causes. The busy strobe was taken from the scanlines with work in the
decision cycle, whereas the specification (Throughput) counts those of four
cycles earlier. And when a walk ended and no scanline could take its turn, a
span that entered a queue one cycle after the free turn's decision waited a
whole rotation. The busy strobe now follows the specification, and such a
span can start in the same turn (the specification, Walk pipeline), which leaves
no idle turn. Tile starts cost nothing, because a scanline gains work only
once its head is installed. The write-heavy run loses only to the forwarding
table waiting on port 0, as its port 0 bound predicts.

Free-list counts
----------------

The free list cannot be seen at the ports, so a second probe,
``tb/probes/hsr_node_port_probe.sv``, is bound into every ``hsr_node_port``
and counts its free-list events without driving any signal. It is kept out
of ``tb/*.sv`` for the same reasons as the walker probe, and its build runs
beside the sign-off bench, from the project's root::

   tb/probes/free_list.sh

It builds the testbench with the probes in ``build/free_list/`` and runs
``+test=freelist +seed=3``, which then prints one line for each lane::

   FREELIST lane=0 one_node=10 last_reads=2 meets=1,0,0,0,0 behind_one=1 to_empty=3

and fails when no lane reads its last free node or no append meets a single
free node. Without the probes the run prints a line saying that there are no
free-list counts.

==============  ==============================================================
count           what is counted
==============  ==============================================================
``one_node``    cycles in which the free list holds one node, its head being
                its tail
``last_reads``  free-list reads that return a node pointing to itself, which
                leave the list empty
``meets``       refused lists queued for an append while the list holds one
                node, by the cycle of that node's read: none in flight, the
                grant cycle, and the three cycles until it returns
``behind_one``  appends written to the link word of a single free node
``to_empty``    appends taken by the head register of an empty list
==============  ==============================================================

The run gives these counts, all from ``free_drain``. Before that case was
added, ``freelist`` and ``full_pool`` gave zero ``one_node``,
``last_reads`` and ``meets`` in every lane, and one ``to_empty``, the first
append after reset.

====  ==========  ============  ==============  ==============  ============
lane  one_node    last_reads    meets           behind_one      to_empty
====  ==========  ============  ==============  ==============  ============
0     10          2             1, 0, 0, 0, 0   1               3
1     59          2             1, 0, 0, 0, 0   1               3
2     234         2             1, 0, 0, 0, 0   1               3
3     302         3             1, 0, 0, 0, 0   1               4
====  ==========  ============  ==============  ==============  ============

The first two tiles of ``free_drain`` use every address once. In each of
the three later tiles every lane receives 236 to 256 of its 256 spans back
to back, and the rest in bursts of one to three behind idle gaps of 10 to
150 cycles. Each later tile draws these from its own seed of the case's
generator. The seeds were chosen tile by tile with the probe build, because
an append behind a single free node is rare. With one seed for all tiles,
lanes 2 and 3 took no such append in the first ten tiles. The
free list of a lane usually empties while the rest of a refused list is
still waiting for the resolver, so the lane waits until that list is
appended to the empty list and is read again. A list is refused only while
the allocation FIFO is full, and the free list is read only once the FIFO
is empty, so an append that meets a single node mostly finds no read of it
in flight, and it is written behind that node. In the 82 other versions
of the case that were run while the seeds were chosen, no append arrived in
the grant cycle of the last node's read or while that read was in flight.

Coverage and mutants
--------------------

The sign-off coverage and mutant checks give these figures on commit
``bf02c0d``, the mutants on the check's default draw. The specification asks
for 90% of lines and branches, 85% of all mutants and 70% of the control
mutants.

===============  ========================  ======================  ===========  =============
level            lines                     branches                all mutants  control logic
===============  ========================  ======================  ===========  =============
``hsr_lane``     99.741% (770 of 772)      99.628% (268 of 269)    26 of 30     19 of 20
``manatee_hsr``  99.664% (1,186 of 1,190)  99.520% (415 of 417)    30 of 30     18 of 20
===============  ========================  ======================  ===========  =============

The lines that no run reached on that commit are the resolver's default
state branch, which no legal state enters, and at the top the node port's
branch that empties the free list when a free-list read returns its last
node. ``free_drain`` in the ``freelist`` run now reaches that branch in
every lane (see Free-list counts). In the sign-off of run s12, on the RTL
of ``6637263``, the coverage check at the top gives 99.839% of lines (1,239
of 1,241) and 99.329% of branches (444 of 447). The lines left are the
resolver's default branch. The branches left are that branch and the two
arms at lines 61 and 62 of ``rtl/hsr_control_apply.sv`` that take a CTRL
word applied in the cycle in which a tile closes, which no run reaches.

Survivors are numbered as the check lists them; the top's are those of the
sign-off of run s12.

=======  ======  ====================================================================
level    mutant  why no run can see it
=======  ======  ====================================================================
lane     5       The sign test of the table room is dropped. Queued and reserved
                 writes and the write sent in the cycle before the decision never
                 exceed the 16 entries, so the room is never negative.
lane     7       Span queue entry 1 is stored on the falling edge of its push cycle.
                 No entry is read in the cycle it is pushed.
lane     15      A line's head and second registers move on when its only span
                 leaves. The line's next push loads both before they are read.
lane     23      Table entries never retire. An issued write that is still matched
                 holds what the SRAM returns, because every later write of a node
                 that a walk can read passes through the table.
lane     109     Entry 1's data gate stays shut in reset. Its data registers have no
                 reset, and its valid bit is reset on its own.
top      21      The status transfer's request synchronizer never resets its first
                 stage. After an APB reset the synchronizer then shows a low request
                 one ``pclk`` cycle sooner, so the first snapshot can arrive one
                 cycle sooner, within the bound of the specification (Clock-domain
                 transfers).
top      92      Lane 3's count of port 0 cycles starts at 2, which moves the cycle
                 left to the node port and changes no run or exact counter.
top      108     Lane 2's register of resolve reads in flight is never reset. No
                 read is granted while the lane is in reset, and the shortest core
                 reset holds the lane in reset for more than the five cycles that
                 the register needs to empty.
=======  ======  ====================================================================

At the lane level ``write_heavy``, which holds the two timed checks and the
``held_step`` tiles, is the run that catches four mutants: a held flag that
is never set, a start pointer forced to local lines 4 to 7 after a cycle
without a start, a carry stuck high in the adder rows of the gap depth, and
one table entry compared with the tail under the index of its neighbour. The survivors change
no port in legal traffic, except that mutant 21 at the top can move the first
snapshot after an APB reset one ``pclk`` cycle sooner.

Not covered
-----------

``BUSY`` and ``BUSY_STEPS`` are checked against a value only in
``ctrl_tile``, against its own first pass, so a busy rule that is wrong in
both passes alike is not seen. The bench cannot see when a lane finishes a
tile, so ``ctrl_tile`` reads the counters only where no lane walks, and
whether a lane's counters follow the closed tile's word during its last
walks is seen in totals alone. Under a later ``COUNT_CLEAR`` the counts of a
tile that opened before it are never read, except that ``TILES`` holds
until its end-of-tile run beat. Every lane reads the last node of its free list and
takes appends behind a single free node, but no append arrives in the grant
cycle of the last node's read or while that read is in flight. Port 0
writes, the forwarding table and the free list are seen only through the
runs and ``STEPS``, and the free-list counts only in the probe build.
Tearing of a held transfer word
cannot show in RTL simulation, so ``reset_cdc`` checks only what the APB side
reads. After a core reset, a zero ``SPANS`` read is judged only against the
spans taken at the port, so a first snapshot that arrives late, but before
the first span is counted, is not seen. The forwarding table's choice of the newer of two writes of one
address is tested across the table's wrap point. Where the older write sits
at the table's tail or the newer one just below it, the choice matters only
with the table full, which the trimmed-head tiles of ``held_step`` reach for
most table entries but not for every one. The held step is timed only
through the span input, in one tile whose addresses come from the high-water
counter and which has no resolve read. A step held behind resolve reads or
free-list reads, whose wait also depends on the node port, is not timed. The
scan chains and the shift mode are left to the scan shift simulation, and
``test_mode`` is run only with ``scan_en`` low. Addresses that are not a
multiple of four are not accessed.

Netlist checks
--------------

Two scripts check the gate netlists of both levels in Icarus Verilog with the
PDK's own cell models (``primitives.v`` and ``sky130_fd_sc_hd.v`` under
``$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog``), compiled with
``FUNCTIONAL`` and ``UNIT_DELAY=#1``. The unit delay gives every flop 1 ns from
clock to output while all other cells switch in zero time, so clock buffers
and clock gates cannot race the data they clock. The SRAM macro takes its
model from ``tb/models/``. The top netlist holds ``hsr_lane`` as a black box,
so both scripts read the lane netlist after the top one. Supply pins are tied
when the netlist has them, at about twice the run time.

Scan shift
~~~~~~~~~~

``scripts/scan_flush/scan_flush.py`` follows every chain from its
``scan_in`` bit to the next scan flop's ``SCD`` pin, through buffers,
inverters and lockup latches, into a lane's ``scan_in`` and out of its
``scan_out``, and on to the top's ``scan_out``. A chain fails on any of the
faults below, and every flop or latch that no chain reaches is listed.

==========================================  ==============================================
fault                                       rule
==========================================  ==============================================
chain ends on another port                  chain ``i`` ends on ``scan_out[i]``
net driven by two cells                     every net of a chain has exactly one driver
chain breaks, chain forks                   every link leads to exactly one scan pin
on no chain, reached twice                  every flop and latch is on exactly one chain
lockup latch missing or on the wrong clock  a chain that changes clock, or enters or
                                            leaves a lane, passes a lockup latch opened
                                            by the clock of the flop before it
==========================================  ==============================================

The clock of a flop is traced back through buffers, inverters and clock
gates to a port of the top, so flops behind different gates of ``clk`` count
as one clock.

The simulation holds the shift mode (``scan_en`` and ``test_mode`` at one,
``rst_n`` and ``presetn`` high) and pulses ``clk`` and ``pclk`` together at
40 ns. Every other input is held at zero. Each chain gets its own
pseudo-random stream (seed 1), as long as the longest chain plus 64 bits.
``scan_in`` changes 5 ns after the falling edge and ``scan_out`` is sampled
5 ns before the rising edge. For a chain of ``n`` flops, the sample taken
before rising edge ``k`` must be 0 or 1 and equal to bit ``k - n`` of the
stream, inverted where the chain has an odd number of inverters, for every
``k`` from ``n`` on. A lockup latch adds no shift. The script prints one row per chain with its
flop and latch count, the lane chain it passes through and its result, and
exits with status 1 on any fault, mismatch, unknown value, missing file or
tool error.

Four-state reset and traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/four_state/four_state.py`` simulates the level from the unknown
state that the cell models start in. It runs in the functional mode
(``test_mode`` and ``scan_en`` at zero) with ``clk`` at 13.333 ns and
``pclk`` at 25 ns. Both resets are asserted 1 ns after time zero and each is
released after its minimum length, ``rst_n`` after 8 ``clk`` cycles and
``presetn`` after 4 ``pclk`` cycles. Every other input is held at zero until
48 cycles of the slower checked clock after the release. Each control output
is sampled at every falling edge of its clock and must be 0 or 1 from 16
cycles of that clock after the release of ``rst_n`` to the end of the run.

============  =====  ==========================================================
level         clock  control outputs
============  =====  ==========================================================
manatee_hsr   clk    ``span_ready``, ``run_valid``, and ``run_data`` under
                     traffic
manatee_hsr   pclk   ``apb_pready``, ``apb_pslverr``
hsr_lane      clk    ``span_credit``, ``rd_valid``, ``p0_valid``, ``p0_write``,
                     ``alloc_request``, ``run_valid``, ``step``, ``busy``
============  =====  ==========================================================

With ``--case NAME`` the top then takes the span beats of
``tests/cases/NAME/`` with their idle gaps and with ``run_ready`` high, while
the APB side reads the registers from ``ID`` to ``BUSY_STEPS3`` in turn.
Every read must return a known ``apb_prdata`` with ``apb_pready`` high and
``apb_pslverr`` low. Every span beat must be accepted and the run beats must
equal ``runs.hex`` in order, within four cycles for each beat and idle cycle
of the case plus 4,000. After the last run beat and 64 more ``pclk`` cycles
every register is read once more and compared as below. A failed assertion
of the RTL also fails the run.

===================================  ============================================
register                             expected after the traffic
===================================  ============================================
``ID``, ``CTRL``                     reset value
``STATUS``                           zero
``SPANS``, ``DROPPED``, ``TILES``,   the words of ``counts.hex``
``STEPS0`` to ``STEPS3``
``BUSY``, ``BUSY_STEPS`` of a lane   known
===================================  ============================================

With ``--rtl`` the script compiles the level's sources, as listed in
``design.json`` or ``designs/hsr_lane.json``, with ``iverilog -g2012``, the
SRAM model and the PDK's model of the clock gate cell. Every variable then
starts unknown, and a read of an unpacked array outside its range returns X
as IEEE 1800-2017 (7.4.6) defines it. The top's RTL takes the traffic of
``clip_directed`` unless ``--case`` names another case. Through hierarchical
references the bench also counts the steps of three and four pieces at each
lane's write table by ``tail[1:0]``, and the run fails unless every lane has
written all eight pairs. ``clip_directed`` gives each pair at least twice in
every lane. A netlist keeps no write table to watch, so the netlists of the
top take the same case without the count.

Running
~~~~~~~

From the project's root:

.. code-block:: none

   python3 scripts/scan_flush/scan_flush.py hsr_lane build/hsr_lane/hsr_lane.v
   python3 scripts/scan_flush/scan_flush.py manatee_hsr build/manatee_hsr/manatee_hsr.v build/hsr_lane/hsr_lane.v
   python3 scripts/four_state/four_state.py hsr_lane build/hsr_lane/hsr_lane.v
   python3 scripts/four_state/four_state.py manatee_hsr build/manatee_hsr/manatee_hsr.v build/hsr_lane/hsr_lane.v --case clip_directed
   python3 scripts/four_state/four_state.py hsr_lane --rtl
   python3 scripts/four_state/four_state.py manatee_hsr --rtl
   python3 -m pytest -q tests/test_netlist_checks.py

Benches and logs go to ``build/netlist_checks/LEVEL/`` unless ``--work``
names another folder. Each script runs one simulator process.

``tests/test_netlist_checks.py`` runs both scripts on the small netlists in
``tests/cases/netlists/``, a two-chain lane and a top with one lane, lockup
latches and both clocks. The faulty copies have a broken chain link, two
links swapped between chains, a flop with its scan enable tied low, a
missing lockup latch between ``pclk`` and ``clk``, and ``busy`` driven from a
flop without reset. Every good netlist must pass and every faulty one fail with
its own message, in about 2 s. ``tests/test_own_checks.py`` runs the top's
RTL check on the RTL as it is, which must pass, and on a copy whose write
table indexes its banks with the signed value of commit ``8bb1c1f``, which
must fail with ``span_ready`` unknown. The two take about 45 s.

Results
~~~~~~~

Both scripts were run on the final netlists of run s1, and again on those
of runs s2, s3d and s4 with the same results (the top: 2,342 shifts pass)
(``build/hsr_lane/hsr_lane.v`` and ``build/manatee_hsr/manatee_hsr.v``,
written by ``flow/final.tcl``). Times are for one thread.

==================  ===============================================  =======
netlist             result                                           time
==================  ===============================================  =======
lane, scan          2 chains of 1,685 and 1,684 flops, none off a    22 s
                    chain, 1,749 shifts pass
top, scan           8 chains of 2,276 to 2,278 flops, each through   4.5 min
                    the lockup latches of its spine segment and one
                    lane chain, 18,227 flops and latches, none off
                    a chain, 2,342 shifts pass
lane, reset         every control output known after reset, pass     5 s
top, reset          every control output known after reset, pass     18 s
RTL, lane, reset    pass on commit ``8713050``                       0.2 s
RTL, top, traffic   ``clip_directed``, 1,996 span beats, 2,921 run   30 s
                    beats and every register as expected after
                    7,118 cycles, every pair at least twice in
                    every lane, pass on ``8713050`` and
                    ``b8980a6``
==================  ===============================================  =======

The netlist rows come from the reset check before it held each reset for its
minimum length and before the top took span traffic. The top's traffic has
not yet been run on final netlists. On the synthesized netlists of both
levels at commit ``8713050`` (``1_synth.v``) it passes in 80 to 95 s.

On the RTL of commit ``8bb1c1f``, whose write table indexed its banks with a
signed value, two of the four banks read X at every value of ``tail``. The
check fails there: ``span_ready`` is unknown from cycle 221 after the
release, 88 of 1,996 span beats are accepted, no run beat leaves, the
counters differ from ``counts.hex``, no lane reaches all eight pairs and the
RTL's assertions fail. The same bench on the Yosys conversion of that RTL
fails too, with ``run_valid`` and ``run_data`` unknown as well.

Before the chains were stitched by the flow's own script, the top's placed
netlist failed the scan check, because each ``scan_in`` forked to a spine
flop and to a lane's ``scan_in`` and no lane flop was on a chain. An earlier
lane database drove each lane ``scan_out`` both from the chain's output
buffer and from the tie buffer of the RTL's constant, and the script failed
it on the two drivers.

Not checked
~~~~~~~~~~~

The scan shift is a zero-delay simulation with both clocks on one edge, so
it shows neither hold faults in the shift path nor a missing lockup latch.
The latch rule is checked only on the structure. Capture cycles, pattern
coverage and the rule that a chain never ends on a synchronizer's first
stage are not checked. The four-state check covers a reset of both domains
together at their minimum lengths, then idle inputs or, at the top, one case
of span traffic with ``run_ready`` high. Resets of one domain alone, a reset
during traffic, ``run_ready`` low and APB writes are left to the testbench,
and the lane alone has idle inputs only. In the RTL an ``if`` or ``case`` on
an unknown value takes one branch, so an X can become a wrong known value
instead of reaching an output. The run beats and counters show it only where
it changes them.

Timing across both levels
-------------------------

Sign-off times each level by itself, and at the top it sees each lane through
the lane's Liberty model. The project's own scripts time the block with both
levels flat, measure the clock through both levels, and measure the hold
buffer share and the utilization of each level. Every script prints its
figures, writes nothing into the design, and ends with ``NAME: pass`` and exit
status 0. A miss gives a ``FAIL`` line and exit status 1. A missing or
unreadable input, or an error of the tool, gives ``ERROR`` and exit status 1.

=============================  ========  ==========================================
script                         tool      run
=============================  ========  ==========================================
``scripts/flat_timing.tcl``    OpenSTA   once for each corner (``slow``, ``fast``)
                                         and mode (``func``, ``shift``)
``scripts/clock_figures.tcl``  OpenSTA   once for each corner, ``func`` mode
``scripts/hold_share.tcl``     OpenROAD  once, on the routed database of each
                                         level
``scripts/utilization.tcl``    OpenROAD  once, on the placed or routed database
                                         of each level
=============================  ========  ==========================================

The two OpenSTA scripts share ``scripts/flat_session.tcl``, which builds the
flat session, and run from the project's root::

    CORNER=slow SIGNOFF_MODE=func sta -no_init -no_splash -exit -threads 2 scripts/flat_timing.tcl
    CORNER=fast sta -no_init -no_splash -exit -threads 2 scripts/clock_figures.tcl
    openroad -no_init -no_splash -exit scripts/hold_share.tcl
    openroad -no_init -no_splash -exit scripts/utilization.tcl

Flat session
~~~~~~~~~~~~

The session reads the cell Liberty of its corner (``ss_100C_1v60`` for slow,
``ff_n40C_1v95`` for fast) and the SRAM's typical view from ``build/kit/``,
then the netlists of both levels, and links ``manatee_hsr`` with
``u_lane0`` to ``u_lane3`` as instances of the ``hsr_lane`` netlist. The
top's SPEF is read first and the lane's SPEF then once for each instance
(``read_spef -path``), so that a net through a lane pin carries the wiring of
both levels. The top's constraints are read as the flow reads them once the
clock tree is built, with the mode from ``SIGNOFF_MODE``, and every clock is
propagated. Because the SRAM has a typical view only, its cell delays are
derated by 10% (early 0.90, late 1.10) in place of the cells' 5%, and the
session prints a note saying so.

=================  ==============================================
setting            default
=================  ==============================================
``CORNER``         ``slow``
``SIGNOFF_MODE``   ``func``
``TOP_NETLIST``    ``build/manatee_hsr/manatee_hsr.v``
``LANE_NETLIST``   ``build/hsr_lane/hsr_lane.v``
``TOP_SPEF``       ``build/manatee_hsr/manatee_hsr_CORNER.spef``
``LANE_SPEF``      ``build/hsr_lane/hsr_lane_CORNER.spef``
``SDC``            ``constraints/manatee_hsr.sdc``
``SRAM_LIB``       the flow's run-time copy of the SRAM view
``REPORT_DIR``     ``build/manatee_hsr/reports``
=================  ==============================================

The session fails when a net with a load has no parasitics, when a load is
missing from its net's parasitics, when reading the parasitics or the
constraints gives a warning, and when a module has no model unless none of
its instances has a connection.

Flat timing
~~~~~~~~~~~

Every path through a lane pin other than ``clk``, from the spine into a lane
or from a lane into the spine, is reported in the path group
``lane_boundary``. The script gives the worst and total negative slack of
every group for setup and for hold, recovery and removal included, at the
session's corner, and fails on any negative slack. The report
``flat_MODE_CORNER.rpt`` holds these figures and the ten worst paths of each
group for setup and for hold.

Clock figures
~~~~~~~~~~~~~

The clock figures are measured on ``clk`` against the limits of the clock tree
(see Clock tree in the specification). Each register's clock pin is taken at
its active edge, with its early and its late arrival.

============  ==============================================================
figure        measured as
============  ==============================================================
skew          the largest difference between two register clock pins of the
              midpoint of the early and late arrival. SRAM clock pins count as
              registers, and clock gates and latches do not.
insertion     the latest late arrival at a register clock pin, from the clock
              edge at the ``clk`` pin
tap spread    the largest difference between lanes of the midpoint arrival at
              the same cell input behind each lane's ``clk`` pin
============  ==============================================================

The tap spread is taken at the cell inputs behind the lane pin because the
timer has no timing point at a pin of a hierarchy. The wiring from the pin to
those inputs is the same in every lane. The report
``clock_MODE_CORNER.rpt`` also gives each lane's tap arrival and the
earliest and latest register of the spine and of each lane.

Hold buffers and utilization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both scripts read the databases named in ``DATABASES``, by default
``build/hsr_lane/12_final.odb`` and ``build/manatee_hsr/12_final.odb``.

Hold buffers are the cells that ``repair_timing -hold`` inserts, which it
names ``hold`` followed by a number (``HOLD_PATTERN``). Their area must stay
under 8% of the level's cell area, which counts every cell of the level but
macros, tap cells, fill and decap.

Utilization is the area of every standard cell but fill and decap, taps
included, over the core less the macros and the placement blockages, soft
ones included, with each clipped to the core and overlaps counted once. It
fails above the ceiling in the specification (Utilization and outline) or
above ``utilization_limit`` in ``flow/settings/LEVEL/floorplan.tcl``.

Tests
~~~~~

``tests/test_own_checks.py`` runs each script on small inputs in
``tests/own_checks/`` and expects a pass on a good one and a failure on a bad
one. The timing and database tests take a few seconds, and the two tests of
the four-state check (Four-state reset and traffic) about 45 s
(``python3 -m pytest -q tests/test_own_checks.py``).

=============================  ==================================================
input                          contents
=============================  ==================================================
``manatee_hsr.v``              a top of six flops and a clock buffer around four
                               the lanes
``hsr_lane.v``                 a lane of two flops behind a clock buffer at its
                               pin
``manatee_hsr.sdc``            a 13.333 ns clock and the 5% derates
``manatee_hsr.spef``           parasitics of every net of the top
``hsr_lane.spef``              parasitics of every net of the lane
``manatee_hsr_late.spef``      a 40 kOhm, 0.5 pF wire from the spine to the
                               lanes, which misses setup
``manatee_hsr_missing.spef``   the top's parasitics without the net from the spine to
                               the lanes
``manatee_hsr_skewed.spef``    a 4 kOhm, 0.1 pF clock branch to ``u_lane3``,
                               which spreads the taps by 0.36 ns
``good.def``                   a row of cells at 60% with one hold buffer (4.1%)
                               and a placement blockage
``padded.def``                 four hold buffers (14.6%)
``crowded.def``                81.7% of the core used
=============================  ==================================================

The DEF files are turned into databases by ``def_to_db.tcl`` when the tests
run.

Status
~~~~~~

The scripts were run by ``make signoff`` in run s4 (the record of runs s3b to s4),
the clean build of commit ``2db953c``: the final netlists and the SPEFs of
``flow/final.tcl`` at both levels, and the routed databases. Figures
through an SRAM rest on its typical-only view.

=================================  ==========  ==========
figure (run s4)                    slow        fast
=================================  ==========  ==========
setup WNS, func, all groups (ns)   -0.738      +4.849
hold WNS, func, all groups (ns)    +0.368      +0.021
setup WNS, shift (ns)              +15.220     +18.182
hold WNS, shift (ns)               +0.368      +0.021
skew, both levels (ns)             1.320       0.431
insertion (ns)                     5.984       2.213
tap spread (ps)                    19          9
register spread in one lane (ns)   0.405       0.145
=================================  ==========  ==========

The flat timing fails setup at the slow corner in func mode: by 0.738 ns
on four ``scan_en`` paths held by a maximum delay (the ``path delay``
group), and by 0.255 ns on 96 register paths of ``clk`` (7.833 ns in all).
The clock figures fail skew at the slow corner: the SRAMs' clock pins
arrive from 4.379 ns (``u_sram_depth3`` ``clk1``) and the latest lane
register at 5.699 ns. Both misses stand as failing runs of the scripts.
Flat hold at the fast corner, which failed in run s2 by 0.022 ns, passes
(+0.021 ns): the top's ECO repairs hold to 0.08 ns since commit
``878a287``. In run s3d, the same flow on run s1's lane, flat setup missed
by 0.188 ns and skew by 1.097 ns.

===============  ==========================  ===========
level            hold buffer share           utilization
===============  ==========================  ===========
``hsr_lane``     1.87% (409 cells)           67.3%
``manatee_hsr``  2.52% (685 cells)           13.5%
===============  ==========================  ===========

Run s2's figures, for comparison: setup +0.060 ns (slow), hold -0.022 ns
(fast), skew 2.292 ns and insertion 6.142 ns at the slow corner.
Run s1's figures, for comparison: setup +0.027 ns (slow), hold +0.012 ns
(fast), skew 2.004 ns and insertion 6.501 ns at the slow corner, then with
the four tap nets unrouted. On the development data before run s1 (a routed
lane and the placed top without a clock tree) every script was also seen to
fail, and the tests in ``tests/test_own_checks.py`` make each one fail on a
bad input.

Not covered
~~~~~~~~~~~

The flat timing uses one lane SPEF for all four instances, so any difference
in coupling between the lanes and the top's wiring over them is not seen.
Coupling capacitance is grounded, with no crosstalk delay. The typical corner
is not run. The session does not check slew, capacitance, fanout or
unconstrained endpoints, which sign-off checks at each level. The clock
figures cover ``clk`` alone, not ``pclk``, and the skew is the spread of all
register arrivals, not the skew of each path with its common clock
pessimism removed. The hold buffer share counts cells by name, so a buffer
that another step inserts for hold under another name is not counted. The
top's core includes the lane band, which has no rows.
