Run s7: antenna repair on the routed database
=============================================

Run s6 (see the record of run s6) routed the lane of ``cb534fb`` to 0 router
violations three times. After each route the antenna check found nets
over the limit, and after the repair's diodes the router began again from
the global route's guides with no wire kept:

=====================  ============  ==========  ============  ==============
route                  antenna nets  diodes      violations    minutes to 0
                       before it     before it   after pass 0  violations
=====================  ============  ==========  ============  ==============
first                  n/a           n/a         17,512        110
second                 121           495         14,625        185
third                  7             34          3,150         135
=====================  ============  ==========  ============  ==============

The minutes are the sums of the router's elapsed times in
``logs/detail_route.log``. The third route left 3 nets over the limit.

Resuming s6
-----------

The session that ran s6 ended in the lane's first ECO round. Resuming it
with ``make lane`` in the same build folder ran synthesis again, and then
every stage after it, although no input had changed. ``make -d`` gave
every prerequisite of ``1_synth.v`` as older than the target and then::

   Must remake target 'build/hsr_lane/1_synth.v'.
   Makefile:140: update target 'build/hsr_lane/1_synth.v' due to: unknown reasons

The bare ``.SECONDARY:`` of the Makefile marks every file intermediate
under make 4.4. Where make meets a content hash through the pattern rule
before it has read the hash's date, the hash stays intermediate, and make
then looks through it to its ``FORCE`` prerequisite, which never exists,
and redoes the stage above it. A direct goal such as
``build/hsr_lane/11_eco.odb`` meets the hashes in another order, which is
why stage-by-stage restarts had worked. ``6e0b755`` replaces the line with
``.NOTINTERMEDIATE:``. A harness that drove the Makefile with stand-in
tools ran every stage once from clean, nothing on a second run or after
touching files without changing them, and from the changed stage on after
a script was edited.

s6 was then resumed at its ECO by naming ``11_eco.odb``. Its first ECO
round changed 12 cells, routed to 0 violations, found the 3 nets again,
placed 11 diodes and began a fourth full route at 1,111 violations. It
was stopped there.

Fix
---

``09df54a`` repairs antennas the way the ECO repairs timing. A session of
its own (``flow/antenna_repair.tcl``) opens an incremental global route on
the routed database, runs ``repair_antennas`` with the 30% ratio margin,
strips the wires of the nets on every cell that the repair placed or moved
and of the nets of the cells beside them, and closes the incremental route.
The detailed route then follows in further sessions, with the retry on
DRT-1231 that the ECO already had (``flow/eco_route.tcl``). The detailed
route stage and both ECO rounds run up to two such rounds
(``antenna_rounds``), each on the last round's database. The procedures are
in ``flow/reroute.tcl``.

Trials on s6's lane
-------------------

Trial a2 ran one antenna round on s6's routed lane (``11_detail_route.odb``,
3 nets over the limit) on four threads. The repair placed 10 diodes::

   reroute: 10 cells changed, 6 of their nets and 33 nets of 14 abutting cells rerouted

The router kept every other wire, and its first pass left 577 violations
(455 of them shorts around the rerouted nets), against 14,625 and 3,150 in
s6's restarts. It was at 32 violations after
its seventh pass, about 60 minutes in on four threads shared with other
runs, when it was stopped to free the cores.

Trial a3 took s6's routed lane through the first ECO round of
``09df54a`` on eight threads. The round changed 12 cells, and its route
ended at 0 violations about 18 minutes after the repair (setup at the slow
corner +0.013 ns before the round, +0.142 ns after it). Its antenna round
then found s6's 3 nets again and placed 11 diodes, and that route stood at
65 violations (52 shorts and 13 spacing on met1 and met2) after its
seventh pass, 55 minutes in, when it was stopped. The stubborn passes
work one tile at a time and barely use the threads.

The route of a routed database read back with no change ends its first
pass at 0 violations (trial a7, on s6's lane), so the violations of these
rounds come from the repair. Of a3's 11 diodes, eight stand within a few
microns of their gates. The other three serve the three nets over the
limit, long nets into the south band, where cell density is 89 to 97%,
and found room only away from the gate: the diode of ``issue_data[19]``
stands 65 um north of ``p0_wdata[19]_reg``, that of ``issue_data[24]``
33 um north of ``p0_wdata[24]_reg`` and that of ``net2437`` 21 um from its
clock gate. The 30% margin also put diodes on four nets that were
below the limit itself.

Trial a4 repeated that antenna round with the nets of every cell within
5 um of a diode rerouted as well (355 nets, against 42). Its route began
at 2,728 violations and stood at 329 after eight passes and 60 minutes,
so the wider release was dropped.

Trial a8 repeated a3's antenna round with a 10% ratio margin, which
repaired the three nets over the limit with 5 diodes and rerouted 19 nets.
Its route began at 361 violations and stood at 64 after its fourth pass,
about 40 minutes in, when it was stopped. The far diodes alone keep the
router in its stubborn passes. ``3b44aa3`` takes the 10% margin for the
lane's rounds, which costs fewer reroutes but does not remove the tail.

Trial a5 repaired the antennas at global route instead, from run s7's
clock tree, with five repair iterations and the 30% margin, so that the
first detailed route would carry the diodes. Repair placed 24 jumpers and
516 diodes, and the full global route of the repaired netlist then
stopped with GRT-0232 (congestion too high), as the older lane had with
about 800 diodes. Antenna protection ahead of the detailed route does not
fit the lane's outline at its present density.

``f33b530`` makes the antenna rounds a stage of their own
(``11_route.odb`` to ``11_detail_route.odb``), so that a change to them
restarts the lane from its routed database and not from the two-hour first
route.

Run s7
------

Run s7 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone
of ``09df54a``, started at 15:54 on eight cores shared at times with the
trials. Its lane repeated s6 to the figure through global route (setup
+0.039 ns, hold +0.109 and +0.081 ns, 211,611 um2, 0 overflow) and through
every pass of the first detailed route, which ended at 0 violations at
18:36 with 121 nets over the antenna limit (setup +0.341 ns, hold +0.086
and +0.058 ns on the route's own extraction).

The nets over the limit, by the pin that breaks it:

=========================================  =====
pin                                        nets
=========================================  =====
``p0_wdata[*]_reg/D``, port register       30
``span_data_in[*]_reg/D``, port register   9
``read_addr``, ``p0_addr``, ``run_data``    4
``u_resolver.fifo_data[*]_reg/D``          6
``u_write_table.entry_data[*]_reg/CLK``    6
other pins                                 66
=========================================  =====

107 of them break the rule on met3, 15 on met4 and 3 on met2. The first
antenna round placed 495 diodes and rerouted 1,402 nets::

   antenna_repair: 121 nets over the antenna ratio
   reroute: 495 cells changed, 231 of their nets and 1171 nets of 742 abutting cells rerouted

Its route began at 10,417 violations (s6's full restart: 14,625) and stood
at 3,644 after two passes, so a round of this size costs nearly as much as
a full route. s7 was still in that route when this record was written,
and the session's end stops it. It has no routed lane, no top and no
sign-off, and ``runs/signoff.csv`` stays run s4's.

A third of the nets end at the port registers of the south band, where no
diode finds room beside its gate. Protection planned at those registers
before routing, as diodes in reserved sites or repeaters that split the
long met3 runs, is the next step for the lane's route time.

Top on a routed lane (trial t3)
-------------------------------

Trial t3 builds the top of ``09df54a`` on lane views of a routed lane for
the first time since run s4: s6's lane after a3's first ECO round
(``11_eco_1_routed.odb``, 3 nets over the antenna limit), through the final
stage and the three timing views, each written in a session of its own. It
ran on seven threads beside s7.

=========================  ===========  ===========  ===========  ===========
top, trial t3              clock tree   global       detailed     final
                                        route        route
=========================  ===========  ===========  ===========  ===========
setup, slow corner         +0.664 ns    +0.506 ns    +0.245 ns    +0.064 ns
hold, fast corner          +0.048 ns    -0.056 ns    -0.095 ns    +0.063 ns
hold buffers               916, 3.33%   1,098,       1,098,       1,580,
                                        3.82%        3.82%        5.19%
router violations          n/a          n/a          0            102 markers
                                                                  after fill
antenna nets               n/a          540          495, then 2  1
=========================  ===========  ===========  ===========  ===========

The top's first detailed route took 33 minutes, and its two antenna
rounds, in the manner of ``09df54a``, took the 495 nets to 13 and then 2
in 13 and 10 minutes (3,445 and 41 cells changed): the top has the room
that the lane lacks. Each ECO round routed to 0 violations.

The project's clock figures script, which times both levels flat with
each lane's SPEF, failed on the final top::

   FAIL 103 driven nets have no parasitics, such as gate_delay_166368728049/X ...
   FAIL skew 0.929 ns is over 0.800 ns at the slow corner

The 103 nets are outputs of delay cells that the ECO's clock balance
(``flow/eco_clock.tcl``) inserts, and none of them has a wire. The ECO
made those edits before it opened the incremental global route, so their
nets got no guides and the detailed router, which routes only guided
nets, left them open and still reported 0 violations. The SRAM output
buffers of the ECO have the same order. Trials x3 to x5 of the previous
pass had the same fault. ``eco.tcl`` now opens the incremental route
before its first edit.

At the slow corner the spine's registers lie from 4.718 ns
(``u_node_port3.busy_strobe_reg``) to 5.648 ns
(``u_run_merge.g_buffer[1].arriving_data[18]_reg``) and the lanes' from
4.916 to 5.534 ns, with the open delay cells timed as ideal wires.
Insertion is 5.930 ns against 6.0 and the tap spread 0.119 ns against
0.150. At the fast corner skew is 0.289 ns, insertion 2.141 ns and the tap
spread 0.054 ns.

Trial t4 ran both ECO rounds and the final stage again on t3's routed
database with the incremental route opened first (``b3c2343``). Every
delay cell output is now wired, and the clock figures script reads every
driven net with parasitics. Skew stays over the target at the slow corner,
since the spine's own spread is unchanged. The ECO delays a group only
while its latest register stays below the latest of either level, and
the group of the earliest register (``u_node_port3.busy_strobe_reg``) was
not traced to see which bound held it:

=========================  ============  ============  ======
top, final                 t3            t4            limit
=========================  ============  ============  ======
setup, slow corner         +0.064 ns     +0.087 ns     0
hold, fast corner          +0.063 ns     +0.063 ns     0
hold buffers               5.19%         5.48%         8%
nets without parasitics    103           0             0
skew, slow corner          0.929 ns      0.927 ns      0.800
skew, fast corner          0.289 ns      0.288 ns      0.800
insertion, slow corner     5.930 ns      5.930 ns      6.000
tap spread, slow corner    0.119 ns      0.117 ns      0.150
router markers after fill  102           98            0
antenna nets               1             1             0
=========================  ============  ============  ======

Neither t3 nor t4 was given to ``signoff``, and the flat timing, scan,
hold share and IR checks were not run on them. The post-fill router
markers are still not traced.
