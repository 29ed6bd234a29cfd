Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. Each
finding below gives the failing case, its severity, the fix now in the
specification or the reason for none, and the test or run that
covers it. Test runs are those of the top-level testbench (see the verification plan)
and of the reference model's unit tests (``tests/test_model.py``). The
current layout is run s12, the layout of the RTL at ``6637263`` on the lane
of run s11 (the record of run s12). Every testbench run named below passed
in the bench check of its top-level sign-off, and every one but
``apb_reset_snapshot`` and ``core_reset_ctrl``, which the lane's
configuration does not list, also in that of the lane. The model's unit
tests pass in ``make ci``, and the runs named are run s12's unless a row
says otherwise.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - R1
     - The walk stopped when a node ended before the span's start, so a span
       over nodes [0,9] and [10,19] never compared the second node.
     - serious
     - The walk advances while the node's ``x_end`` is below the span's
       ``x_end`` and the node is not the last. Every node read is classified.
     - ``clip_directed`` (one span over two and three nodes, nearer and
       farther), model unit tests
   * - R2
     - An append after a one-node list read the tail for ever, and a split of
       the tail made a cycle that the resolver emitted without end.
     - serious
     - The advance decision compares ``next`` with the node's own address. A
       piece that ends a list points to itself.
     - ``clip_directed`` (append after the tail, split of the tail, resolver
       output checked), model unit tests
   * - R3
     - Port 0 was assumed to keep up with one step a cycle. Head splits and
       right-to-left slivers need two or three accesses a step, so the write
       queue overflowed and writes were lost.
     - serious
     - Port 0 accesses per outcome are specified. A step is accepted only when
       the forwarding table and the addresses in hand cover its largest counts,
       otherwise its node is read again (the ring stall). Most allocations
       come from the counter or the allocation FIFO and need no read.
     - ``workload`` (throughput figure), ``write_heavy`` (rate against the
       prediction, every run checked, so a lost write fails)
   * - R4
     - An append could race a free-list read of the same head, leaking nodes
       or allocating one twice until the pool ran dry.
     - serious
     - One head and tail register pair in the node port. An append waits for
       any free-list read in flight, and a free-list read waits for a granted
       append, one free node included.
     - ``freelist`` (appends meeting free-list reads at varied cycles with
       many free nodes, and in ``free_drain`` every lane's free list read to
       its last node and appends written behind a single free node), node
       port assertions
   * - R5
     - The throughput ratio could exceed one, and exactly five busy scanlines
       left an idle slot turn after each walk.
     - serious
     - A step counts only in a busy cycle. Queued writes are forwarded into
       returning nodes, so a scanline's next walk starts in the next slot turn.
     - ``workload``, ``five_lines`` (five busy scanlines a lane, back-to-back
       walks on one scanline)
   * - R6
     - A clock-gated bank missed the lanes' synchronous reset, so list heads
       kept stale values after a core reset.
     - serious
     - Every clock gate is open while its domain's reset is asserted.
     - ``core_reset`` (reset in mid-walk and from a random start, then a full
       tile sequence and the counters checked)
   * - R7
     - A reset during a transfer tore the held word, and a reset of one domain
       left the two copies of control disagreeing.
     - serious
     - Held words have no reset and load only with request and acknowledge
       low. The APB side sees the core reset, returns zero for the counters
       from its fourth ``pclk`` edge, which its minimum of 4 ``pclk`` cycles
       puts no later than its end, and after either reset resends control and
       takes a new snapshot. A transfer's destination acknowledges a standing request
       through a reset of its own domain, so a word loaded before that reset
       is never delivered after it.
     - ``reset_cdc`` (each reset at its minimum length in each cycle of both
       transfers), ``apb_reset``, ``core_reset`` (access in the first cycle
       after each reset), ``apb_reset_snapshot`` (age of the first snapshot
       after an APB reset), ``core_reset_ctrl`` (a CTRL word superseded
       before a core reset)
   * - R8
     - With rounded end depths and a one-unit slope difference the crossing
       quotient reached 85 and the crossing fell outside the overlap.
     - serious
     - The quotient has five bits and an overflow. The crossing is clamped to
       the overlap, and overflow or a zero slope difference selects its end.
       The slope's fraction width and the rounding are specified.
     - ``clip_directed`` (the case above and a sweep of one-unit slope
       differences), model unit tests
   * - R9
     - Gaps of 46.9 um between SRAM columns could not carry the 700 nets that
       cross row A.
     - serious
     - Lane pitch 780 um, gaps 96.9 um, row A mirrored. The net count is
       repeated from the netlist in the specification.
     - top-level global route of run s12: no overflow after repair
       (the record of run s12)
   * - R10
     - A shift mode that set only ``scan_en`` shifted zeros into the reset
       synchronizers and cleared the spine.
     - minor
     - The shift simulation holds ``scan_en``, ``test_mode`` and both
       resets inactive. The shift mode's constraints hold ``test_mode`` and
       both resets, and time ``scan_en`` from its pin.
     - shift-mode constraints; ``scripts/scan_flush`` holds the same settings
   * - R11
     - About 400 lane pins did not fit at 2.5 um on a 700 um edge.
     - minor
     - The lane edge is 750 um and the lane has about 300 pins on met2 and met4.
       The counters stay in the spine.
     - lane abstract of run s11, whose lane run s12 reuses: 291 signal
       pins on the south edge, 146 on met2 and 145 on met4 (the integration
       notes, Lane pins)
   * - R12
     - The locked cell counts are twice the estimates, so a much larger lane
       would pass the size check.
     - minor
     - None. The counts are ceilings, since synthesis settings move them by
       half. ``QUEUE_DEPTH`` is set from the first synthesis.
     - size check of run s12's sign-off: 24,767 lane and 14,582 spine
       cells synthesized, against ceilings of 30,000 and 26,000
       (the record of run s12)
   * - R13
     - Sign-off adds the SRAM power setting to the macro's own power, so each
       SRAM counts about 12 mW, not 8.
     - minor
     - None. The stricter reading stands.
     - sign-off drop analysis of run s12 at both levels: lane 0.0075%
       (run s11's lane, which run s12 reuses), top 0.465% (the record of
       run s12)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - S1
     - A nearer span trimming the head node from the left had to change the
       head after the next walk on that scanline had already read it, so a
       farther span at the same x became visible.
     - serious
     - The first piece of a step always keeps the node's address, and a gap
       before a node takes the node's address while the node moves to a new
       one. A head changes only when an empty list gets its first node.
     - ``clip_directed`` (trimmed head, then a farther span at the same x),
       model unit tests
   * - S2
     - With all addresses used once and the allocation FIFO empty, five head
       splits needed ten addresses in five cycles, so clip writes came late and
       the next walk clipped stale data.
     - serious
     - A step is accepted only when the addresses in hand, less those reserved
       by accepted steps, cover its largest allocation count. Otherwise its
       node is read again at the slot's next turn.
     - ``freelist``, ``full_pool``, lane table assertion
   * - S3
     - A node refused by a full allocation FIFO was appended with the rest of
       its list while a later node of that list entered the FIFO, so one node
       was free twice.
     - serious
     - Once the FIFO refuses a node, that node and the rest of its list stay
       out of the FIFO and are appended together.
     - ``freelist``, ``full_pool``
   * - S4
     - A reset opened the clock gate of a held transfer word while the other
       domain was capturing it, so the capture mixed old and new bits.
     - serious
     - A held word's gate opens only to load a new word, with request and
       synchronized acknowledge low and its domain out of reset.
     - ``reset_cdc``. The tearing itself cannot show in RTL simulation; the
       structure is held by the sign-off crossing check, which passed on the
       layouts of run s12 at both levels.
   * - S5
     - Port budgets that ignore a 6.0 ns clock insertion leave under 1 ns for
       the span and run ports.
     - serious
     - Port budgets count from the mean clock arrival at the port registers,
       as the interface specification states. The span input and run output
       registers are placed in the south band above their pins by the flow
       (the specification, Regions), and the data crosses the SRAM rows on a
       planned repeater chain. The integrator adds the insertion delay on
       the outside.
     - port timing at sign-off of run s12's top, setup +0.289 ns and hold
       +0.079 ns (the record of run s12)
   * - S6
     - First spans of empty lists occupied walk slots in busy cycles without a
       read, so the throughput target could not be met.
     - serious
     - Installs take only slot turns that no walk wants, and a scanline whose
       list is empty has no walk work.
     - ``workload`` (throughput figure)

Review of the changed plan
--------------------------

The plan was changed for S1 to S6, so it was reviewed again in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - T1
     - Node [4,10] at depth 100 and span [0,7] from depth 300
       (slope -40 depth units a pixel) cross at pixel 6 and leave four pieces (gap, node, span, node), one
       more write and allocation than the tables allowed.
     - serious
     - A step makes at most four pieces, four writes and three allocations,
       and acceptance reserves that many.
     - ``clip_directed`` (this case and its mirror), model unit tests
   * - T2
     - Tagging a queued span with the filling buffer let a span of the next
       tile walk in the old tile, or stopped the old tile from completing.
     - serious
     - Spans carry the parity of end-of-tile beats received. Only spans of
       the oldest incomplete tile may walk.
     - ``workload``, ``freelist`` (spans of the next tile queued while a tile
       completes)
   * - T3
     - An install was not a walk, so a second span of the same scanline could
       read the new head before the install's write was queued, or install a
       second time.
     - serious
     - An install is a one-step walk without a read, under the acceptance
       rule, holding its scanline until its decision.
     - ``five_lines`` (back-to-back spans on an empty scanline),
       ``clip_directed``
   * - T4
     - Right-to-left slivers need two writes a step, so the target of one step
       a cycle cannot hold for such traffic.
     - serious
     - None for the target, which the requirements set on ordinary traffic.
       The bound ``min(1, 0.75 S / P)`` is stated, and the write-heavy run
       reports its rate against it.
     - ``write_heavy``
   * - T5
     - Back-to-back in-place replacements on five scanlines wanted port 0 in
       every cycle, so resolve reads, appends and free-list reads starved.
     - serious
     - Resolve reads go first, and the lane leaves port 0 free one cycle in
       four for the node port.
     - ``write_heavy``, ``freelist``. These pass with and without the rule;
       no run yet measures the node port's waiting time.
   * - T6
     - Holding ``span_ready`` low on the end-of-tile beat itself needed a
       path from ``span_data`` to ``span_ready``.
     - minor
     - The end-of-tile beat is taken into the input register and waits there.
     - ``workload`` and ``edge`` (tile ends under back-pressure)
   * - T7
     - The first four cycles of a burst counted as busy cycles without a step.
     - minor
     - Busy is counted at the issue cycle of the deciding step.
     - ``workload``, ``five_lines``
   * - T8
     - A per-pixel reading of visibility disagreed with the end-point rule
       when the ends tie.
     - minor
     - Visibility over an overlap is decided from its ends and the crossing
       rule only.
     - model unit tests
   * - T9
     - A step needing three table entries could be refused for as long as
       other scanlines kept port 0 busy.
     - minor
     - While a refused step waits, no other step that needs a write or an
       allocation is accepted.
     - The walker holds the first refused step's line, and until that step
       is accepted it refuses every other step and install that writes or
       allocates. ``write_heavy`` times a held step on lane 0 against a
       bound of 46 cycles (19 measured), and fails at 80 with the rule
       removed
   * - T10
     - The core's control value after a core reset, before the resent word
       arrives, was not stated.
     - minor
     - The core resets to the CTRL reset value, and the specification says
       when the resent word applies.
     - ``core_reset``, ``reset_cdc``

Closure review
--------------

The change to the walker's issue rule (a span entering the queue can start a
walk in the same turn) was reviewed by a reviewer who had only the
specification and the change. Findings that needed no change (ordering
within a scanline, tile rules, the forwarding table, the acceptance rule and
the busy history across reset) are left out.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - W2
     - The arriving span's entry is taken from the queue in cycle 1, which is
       right only if the walker's push inputs are the queue's own push at
       the same edge.
     - major
     - The push inputs are the lane's input register, which is the queue's
       push. An assertion in ``hsr_walker`` requires the line's first entry
       to be ready wherever a walk started on an arriving span.
     - every bench run with the assertion, both levels
   * - W3
     - A span arriving for the scanline whose walk ends, with no second span
       queued, must not start the ended span again.
     - minor
     - None. The queue releases the old entry and takes the new one at the
       same edge.
     - ``workload`` starts 1 to 3 such walks a lane, checked against the
       reference model (counted with a probe outside the repository)
   * - W4
     - ``stage_entry[1]`` holds a wrong entry during cycle 1 of an
       arriving walk.
     - minor
     - None. Only the load of ``stage_entry[2]`` reads it, and that takes
       the queue's entry instead.
     - reading of ``hsr_walker``
   * - W9
     - The port table described ``busy`` as the work of the same cycle.
     - minor
     - ``busy`` is described as the work four cycles earlier.
     - the interface specification
   * - W10
     - The specification offered the arriving span as a plain alternative
       to a queued one.
     - minor
     - It is taken only when the scanline has no queued span that can
       start, and its entry is registered at the end of cycle 1.
     - the specification, Walk pipeline
   * - W11
     - New paths from the input register through the round-robin pick.
     - minor
     - None. At placement the walker's worst setup slack fell by 32 ps and
       the new ``stage_arriving`` register has 2.57 ns of slack.
     - lane placement at the slow corner (the record of trials t1 to t3); the
       lane's sign-off in run s11, setup +0.237 ns at the slow corner, the
       same in run s12, which reuses that lane
