Manatee-HSR specification
=========================

Manatee-HSR is the hidden-surface tag sorter of a tile-based display GPU. It
takes the spans of one 32x32-pixel tile from triangle setup, keeps for every
scanline a sorted list of the visible pieces, and hands the shader one run of
a primitive tag for every visible piece, scanline by scanline and in x order.
The block is built in sky130hd at 75 MHz (13.333 ns) as four copies of one
hardened lane partition, ``hsr_lane`` (instances ``u_lane0`` to ``u_lane3``),
and a top level, the spine, ``manatee_hsr``, which holds the eight SRAMs.

The ports, registers and every ordering rule seen at them are given in the
interface specification. This document gives the
function, the micro-architecture, the floorplan and the clocking.

Data formats
------------

Span beat
~~~~~~~~~

Spans arrive on ``span_data[63:0]``, qualified by ``span_valid`` and
``span_ready``.

======  ==========  =====================================================
bits    field       meaning
======  ==========  =====================================================
12:0    tag         primitive tag
17:13   line        scanline within the tile, 0 to 31
22:18   x_start     first pixel, inclusive
27:23   x_end       last pixel, inclusive
43:28   depth       depth at ``x_start``, unsigned, smaller is nearer
59:44   slope       depth change per pixel, signed, 8 fraction bits
60      eot         end of tile; the beat carries no span
63:61   reserved    ignored
======  ==========  =====================================================

A beat with ``eot`` set closes the tile and its other fields are ignored. A
span with ``x_start`` above ``x_end`` is dropped and counted in ``DROPPED``.

Run beat
~~~~~~~~

Runs leave on ``run_data[31:0]``, qualified by ``run_valid`` and
``run_ready``.

======  ==========  =====================================================
bits    field       meaning
======  ==========  =====================================================
12:0    tag         primitive tag of the visible piece
17:13   line        scanline within the tile
22:18   x_start     first pixel, inclusive
27:23   x_end       last pixel, inclusive
28      eot         end of tile; all other bits are zero
31:29   reserved    always zero
======  ==========  =====================================================

Pixels that no span covers produce no run. Adjacent runs with the same tag
are not merged.

Node
~~~~

A node is 64 bits in two 32-bit words at the same address of a lane's two
SRAMs. The link SRAM holds the link word and the depth SRAM the depth word.

=======  ======  ==========  ==============================================
word     bits    field       meaning
=======  ======  ==========  ==============================================
link     12:0    tag         tag of the piece
link     17:13   x_start     first pixel of the piece
link     22:18   x_end       last pixel of the piece
link     31:23   next        address of the next node of the list
depth    15:0    depth       depth at the piece's ``x_start``
depth    31:16   slope       slope of the piece
=======  ======  ==========  ==============================================

There is no spare bit, so the last node of a list points to itself.

Depth arithmetic
----------------

The slope has 8 fraction bits. The depth of a piece with start depth ``d0``,
slope ``s`` and start ``x0`` at pixel ``x`` is

.. code-block:: none

   p      = s * (x - x0)                  signed, 21 bits, x - x0 in 0..31
   d(x)   = d0 + floor((p + 128) / 256)   rounded to nearest, ties up
   depth  = min(max(d(x), 0), 65535)

Every depth in the sorter, at overlap ends, at crossings and at the start of
a new piece, comes from this formula, applied to the piece that owns the
pixel. A new piece stores the depth at its own start and keeps its owner's
slope. Because each start depth is rounded, later depths of a trimmed node
may differ by one unit from those of the original span. The reference model
follows the same arithmetic bit for bit.

Visibility over an overlap is decided only from the depths at its two ends
and the crossing rule below, never pixel by pixel. A span is nearer than a
node at an end when its depth there is strictly smaller. At equal depth the
existing node is kept.

Lists
-----

Scanline ``s`` of the tile is handled by lane ``s mod 4`` as its local
scanline ``s div 4``. Each lane keeps one sorted list of disjoint nodes for
each of its eight local scanlines in each of two tile buffers, sixteen lists
in all. A list head register holds a valid bit and the address of the first
node. Each node covers at least one pixel, so a list never holds more than
32 nodes, and sixteen such lists are exactly the 512 nodes of a lane. One
tile buffer fills while the other is resolved.

Inserting a span
----------------

Inserting a span walks its scanline's list from the head. Each walk step
reads one node through SRAM port 1. The walk advances to ``next`` while the
node's ``x_end`` is below the span's ``x_end`` and ``next`` is not the node's
own address. Every node read is classified, and its writes are found as
below. A node to the left of the span is read and kept.

Pieces of a step
~~~~~~~~~~~~~~~~

For a node ``N`` at address ``A`` with range ``[nxs, nxe]``, read in a walk
of span ``S`` with range ``[xs, xe]``, where the previous node of the walk
ended at ``pxe`` (``-1`` for the head), the step forms these candidate pieces
in x order:

#. a gap before the node, owned by ``S``:
   ``[max(xs, pxe + 1), min(xe, nxs - 1)]``, where not empty;
#. the part of ``N`` left of the span, ``[nxs, xs - 1]``, where not empty
   and the two overlap;
#. the overlap ``[a, b] = [max(xs, nxs), min(xe, nxe)]``, split as in the
   next section;
#. the part of ``N`` right of the span, ``[xe + 1, nxe]``, where not empty
   and the two overlap;
#. a trailing gap owned by ``S``, ``[max(xs, nxe + 1), xe]``, only when
   ``N`` is the last node of its list and the range is not empty.

A node with no overlap is one piece owned by ``N``. Adjacent pieces of the
same owner are merged, so the pieces alternate in owner and a step yields at
most four: a gap, ``N`` nearer at ``a``, ``S`` nearer at ``b`` and the part of
``N`` right of the span, or the mirror case with the part of ``N`` left of the
span and a trailing gap. The first piece always takes the node's own address
``A``; the others take newly allocated addresses, three at most. Each piece's ``next`` names the
piece after it. The last piece's ``next`` is the node's old ``next``, or its
own address where ``N`` was the last node of its list. A single piece equal to
the unchanged ``N`` needs no write. Otherwise the first piece is written, and
every other piece is written. Because the first piece keeps ``A``, a list
head never changes once the list holds a node, and the walk never has to
rewrite a predecessor.

Overlap outcome
~~~~~~~~~~~~~~~

With ``dS`` and ``dN`` the depths of the span and the node:

* ``S`` not nearer at ``a`` and not nearer at ``b``: ``N`` keeps the overlap;
* ``S`` nearer at both ends: ``S`` takes the overlap;
* otherwise the two cross, which needs ``a < b``. The crossing pixel is

  .. code-block:: none

     diff = |dS(a) - dN(a)|                       16 bits
     sd   = |s_S - s_N|                           16 bits
     q    = floor(diff * 256 / sd)                5 bits, overflow if >= 32
     c    = b                  where sd = 0, q overflows or a + q + 1 > b
     c    = a + q + 1          otherwise

  Pixels ``[a, c - 1]`` go to the one nearer at ``a`` and ``[c, b]`` to the
  other. The clamp keeps both pieces within the overlap and at least one pixel
  long, so no empty node is made and the 32-node bound holds.

Port 0 accesses per step
~~~~~~~~~~~~~~~~~~~~~~~~

================================================  =============  ===========
outcome                                           pieces         port 0
================================================  =============  ===========
node kept whole (left, right of or behind span)   1, unchanged   0
replaced in place                                 1              1
gap and node, crossing, trim with a new piece     2              2
split around the span, or gap, node and span      3              3
gap, crossing and right part, or the mirror       4              4
first span of an empty list                       1              1
resolve, per node                                                1 read
append of a refused list                                         1 write
allocation from the free list                                    1 read
================================================  =============  ===========

An allocation from the high-water counter or the allocation FIFO takes no
port 0 access.

First span of an empty list
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A span whose list is empty needs no read. It is installed as one node
``[xs, xe]`` that points to itself. An install is a walk of one step that
reads nothing: it takes a slot turn that no walk wants, so it never displaces
a walk, and holds its scanline like a walk. At its decision in cycle 5 it
passes the acceptance rule below with one write and one allocation, the head
register takes the new address, and the write is queued by the end of cycle 8
like any clip write. The scanline's next walk starts at the slot's next turn
and reads the new head. An install is not a walk step.

Walk pipeline
-------------

Five walk slots share the lane's port 1 in a fixed rotation, one slot a
cycle. A step takes five cycles.

=====  =========  ==========================================================
cycle  where      what
=====  =========  ==========================================================
1      lane       the pointer register drives ``rd_addr`` out of the lane
2      spine      the address is registered and taken by SRAM port 1 on the
                  rising edge
3      spine      read data follows the falling edge and is captured on the
                  next rising edge
4      spine      the captured node crosses to the lane and is registered
                  there, beside the forwarding table's entry for its address
5      lane       the table's entry replaces the read where one matched,
                  advance decision, next pointer registered
=====  =========  ==========================================================

The decision in cycle 5 is a 5-bit compare of ``x_end``, a 9-bit equality of
``next`` with the node's address and a 9-bit select. A scanline holds one
walk at a time. Its next walk can start in the slot turn right after the
previous one ends, so back-to-back walks on one scanline lose no turn. A free
slot takes a new walk, in round-robin order over the scanlines, from the
scanlines that hold no walk, whose list in the filling tile is not empty,
and that have a span of the filling tile to start. That span is the oldest
queued one, or the second for the scanline whose walk ends in that turn.
Only when a scanline has no such queued span can it start on a span of the
filling tile that enters its queue from the lane's input register in the
same cycle. The walk then takes that span's queue entry at the end of
cycle 1, when the queue holds it, and nothing reads the entry before. A span
that reached the queue one cycle after a free turn's decision would
otherwise wait a whole rotation, and that empty turn would count as busy
under the rule in Throughput.

Clip pipeline
~~~~~~~~~~~~~

Every accepted node enters the clip pipeline in cycle 5.

=====  ===================================================================
cycle  clip pipeline
=====  ===================================================================
5      advance decision and acceptance, queue entry released
6      five depth evaluations (overlap start with its difference, both
       sides at the overlap end, the depth after the overlap, the gap
       start) and the slope difference
7      clamps, nearer side at each end, outcome, piece slots, quotient
       bits 4 and 3 with the overflow
8      quotient bits 2 to 0, crossing pixel with its clamp, up to four
       pieces with their links and addresses into the table, head set by
       an install
9      depth at the crossing written into that piece's table entry
=====  ===================================================================

Every link word, and every depth word but one, is in the port 0 queue by the
end of cycle 8, four cycles after the node returns. The exception is the
depth word of a piece that starts at a crossing, which follows at the end of
cycle 9. Such a piece is never the first piece of its step, so no walk can
read it before then, and port 0 does not send its entry earlier.

The port 0 queue and the writes issued in the last five cycles form the
forwarding table. When a node read from SRAM is captured in the lane, the
newest table entry of its address is captured with it, and it replaces the
read in cycle 5. The spine registers a port 0 request on entry before its
SRAM registers, so a write reaches the macro one cycle after a port 1 read
issued in the same cycle, and the table keeps it one cycle longer for that. Because a
scanline's next walk reads its head no earlier than cycle 9 of the previous
walk's last step, it always sees that walk's writes. A port 1 read of an
address that port 0 writes in the same cycle returns undefined data from the
macro, and the write is still in the table when that read returns, so the
read is always patched. An assertion in the lane checks that no table entry
retires before the reads issued up to its write cycle have returned.

Accepting a step
~~~~~~~~~~~~~~~~

A step is accepted at its advance decision only if the free forwarding table
entries and the free addresses in hand, less those reserved by accepted steps
still in the clip pipeline and the entry of a write sent in the cycle before
the decision, cover the step's largest write and allocation
counts, found from its x ranges alone (at most four writes and three
allocations). A step that is not accepted is dropped before the clipper, and
its slot reads the same node again at its next turn. This is the ring stall.
It bounds the table, so no write is ever lost, and it covers allocation
shortages as well as a full queue. While a refused step waits, no other step
that needs a write or an allocation is accepted, so the refused step is served
first and cannot starve. Only accepted steps count as walk steps.

Port 0 order
~~~~~~~~~~~~

The lane issues its port 0 requests on one interface, at most one a cycle,
and never in the last cycle of every four (a free-running count of the lane's
cycles), so the node port always has a cycle for appends and free-list reads.
A resolve read that is ready goes first, then queued clip writes in order.
Resolve reads touch only the completed tile, whose writes have all been
issued, so their order against new clip writes does not matter. The resolver
needs at most one cycle in four, so neither side starves. The spine's node
port registers each request on entry and grants it in the next cycle, and
uses the cycles that carry no request for appends first, then free-list
reads. A resolve read sent by the lane in cycle ``t`` returns to the lane's
register at the end of cycle ``t + 4``.

Throughput
~~~~~~~~~~

A scanline has work while it holds a walk, or while it holds a queued span of
the filling tile and its list is not empty. A walk step is an accepted node
read, strobed in its decision cycle. A cycle is busy when five or more
scanlines of the lane had work four cycles earlier, in the cycle in which the
step deciding now was issued, so the first turns of a burst are not counted
against it. Each
lane strobes its steps and busy cycles to counters in the spine, which count
all steps (``STEPS``), busy cycles (``BUSY``) and steps in busy cycles
(``BUSY_STEPS``). The ratio ``BUSY_STEPS / BUSY`` cannot exceed one. The
target is one step per cycle in every busy cycle. ``STEPS`` is exact and
repeats from run to run. ``BUSY`` and ``BUSY_STEPS`` depend on timing.

Port 0 bounds the rate. A lane whose steps need ``P`` port 0 accesses for
``S`` steps, resolve reads included, runs at no more than
``min(1, 0.75 * S / P)`` steps a cycle, since the lane uses at most three
cycles in four. Once the high-water counter is spent and the allocation FIFO
is empty, each allocation also costs a free-list read, and pops are serial
(one every four cycles). The sustained workload is ordinary scene traffic,
whose steps mostly keep a node whole, so it stays well below these bounds. A
write-heavy workload of head splits and right-to-left slivers needs two to
three accesses a step and is expected to run at about 0.25 to 0.4.

Tiles
-----

Tile control in a lane
~~~~~~~~~~~~~~~~~~~~~~

End of tile arrives at every lane in stream order and takes no queue entry.
Each span queued in a lane carries the parity of the end-of-tile beats that the
lane had received when the span arrived. The filling tile is the oldest tile
not yet complete, and only spans whose parity matches it may start walks. The
filling tile is complete once its end has arrived, it has no queued span, no
walk or install in flight, and the port 0 queue holds none of its writes. The resolver then starts on it, and the other
buffer, whose lists are all empty, starts filling. Spans of the next tile
wait in the queue meanwhile, so the walks of two tiles never compete for
addresses.

The end-of-tile beat of tile ``k + 1`` is taken into the span input register,
and is passed on, with ``span_ready`` low for later beats, only after tile
``k`` has been resolved, that is, after its end-of-tile run beat has left the
block. Two tiles are therefore resident at most.

Resolve
~~~~~~~

The resolver reads the lists of the completed buffer in local scanline order
0 to 7, through port 0, one node at a time, and puts one run for each node
into the lane's run FIFO, followed by an end-of-scanline mark for every local
scanline, empty ones included. After local scanline 7 it clears the buffer's
eight head registers.

Allocation and the free list
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The node port of each lane allocates addresses to the lane's hand, a small
FIFO that it keeps full. It takes them, in this order of preference:

#. from the high-water counter, until all 512 addresses have been used once;
#. from the allocation FIFO, which holds addresses that resolve reads have
   just returned;
#. from the linked free list, one port 0 read each.

Each resolve read that returns offers its address to the allocation FIFO.
Once the FIFO refuses a node of a list, that node and the whole rest of the
list stay out of the FIFO, even if space opens, and are appended to the free
list's tail as one list when the list's last node returns: one write of the
old tail's link word with ``next`` set to the refused node. With an empty
free list the head register takes the refused node and no write is needed.
A node is never in both places, so each node is freed exactly once.

One register pair in the node port owns the free list's head and tail. An
append is granted only when no free-list read is in flight, and no free-list
read starts until a granted append has set the new tail. This holds with one
free node as well: a read of the last node sees ``next`` equal to its own
address and leaves the list empty.

Run merge
~~~~~~~~~

The spine merges the lanes' runs in scanline order 0 to 31, taking scanline
``s`` from lane ``s mod 4`` until that lane's end-of-scanline mark, so the
merge never waits on a guess. After scanline 31 it sends the end-of-tile run
beat.

Resets
------

Both resets are asserted asynchronously at their pins and released through a
two-stage synchronizer, which ``test_mode`` bypasses.

=========  =========================  =====================================
reset      minimum length             what it clears
=========  =========================  =====================================
rst_n      8 cycles of ``clk`` and 4  the whole core domain: spine, lanes,
           of ``pclk``, so ``pclk``   lists, counters, the core side of both
           must run during a core     transfers; the APB side sees it
           reset unless ``presetn``
           is asserted until it has
           ended
presetn    4 cycles of ``pclk``       the APB registers and the APB side of
                                      both transfers
=========  =========================  =====================================

The synchronized core reset reaches each lane through two spine registers of
that lane's own, placed by the lane, and a third register in the lane, whose
output is the lane's synchronous reset. The span input waits one cycle more,
until that third register has released every lane. Every clock gate is open while
its domain's reset is asserted, so the synchronous reset reaches every bank.
The held words of the clock-domain transfers are the exception: their gates
open only to load a new word.

A core reset alone drops every span, node and run in flight and clears the
counters. ``span_ready`` and ``run_valid`` stay low until the lanes are out
of reset. The APB side sees the core reset through a synchronizer, returns
zero for every counter while it is asserted, and after it ends sends the
control register again and takes a fresh snapshot.

An APB reset alone returns the APB registers to their reset values. The core
keeps running with the control word it last received. After the reset ends,
the APB side sends its control register again, which the core applies as
usual, and takes a fresh snapshot.

Clock-domain transfers
----------------------

Status crosses from core to APB as a held snapshot of every counter, and
control crosses from APB to core in the same manner. Each transfer is a
four-phase handshake. The source loads its held word, without reset, only
when its request and its synchronized acknowledge are both low and its domain
is out of reset, and then raises the request. The destination captures the
word when its synchronized request is high and its acknowledge low, and raises
the acknowledge. The source's acknowledge synchronizer resets to one, so that
after a reset of its own domain alone it waits until it really sees the
acknowledge low. The destination's acknowledge and request synchronizer reset
to one as well. During a reset of the destination's domain alone the source
therefore sees the acknowledge and drops its request, and it loads its next
word only after the destination, out of reset, has seen that request low. A
word loaded before a reset of the destination's domain is never delivered
after it. The core side starts a new snapshot as soon as the last one
completes. The core keeps one pending control word; a newer one replaces it. The core
applies the pending word in the first cycle in which no tile is open, that
is, when the span input has passed on or dropped no span since the last end
of tile or reset. A tile's walks, resolve and end-of-tile run beat come
after the span input has closed it, so its counts need the word it opened
under (Manatee-HSR interface, APB registers). For ``TILES`` the spine keeps
the closed tile's word until its end-of-tile run beat leaves. For each lane it
keeps the closed tile's word and the number of that tile's spans whose queue
credit the lane has not returned. A lane returns the last credit of a tile
no earlier than the tile's last step and busy strobe, since a busy cycle
needs five spans still queued or walking, and starts the next tile's walks
only after that. The lane's counters therefore follow the closed tile's word
until its last credit is back, and the word in force after it. The core's own reset value of the
control word is the CTRL reset value (``COUNT_EN`` set, ``COUNT_CLEAR``
clear), so the first tile after a core reset is counted under it if the
resent word arrives after that tile has opened.

A counter read can return a snapshot that is one whole round of the status
transfer old. Each of the four crossings of a round is sampled by its first
synchronizer stage at most one cycle of the receiving clock after it changes
and acted on two cycles later. A snapshot loaded at a ``clk`` edge is thus
captured within 3 ``pclk`` cycles, the next one is loaded within 3 ``clk``, 3
``pclk`` and 3 ``clk`` cycles after that capture, and is captured within 3
``pclk`` cycles more. A read registers its data at the end of its setup
phase, one ``pclk`` cycle before it completes, so it can just miss that
capture. The value read was therefore held by the counter at most
3 + 3 + 3 + 1 = 10 ``pclk`` and 3 + 3 = 6 ``clk`` cycles before the access
completes.

The first snapshot after a reset follows from the same steps. During an APB
reset alone the APB side's acknowledge stands, so the core drops its request
within 3 ``clk`` cycles of the reset's start. The APB side's synchronized
release comes 2 ``pclk`` cycles after ``presetn`` rises. The APB side drops
its acknowledge within 3 ``pclk`` cycles of that release or of the core's
drop, whichever is later, the core loads a snapshot within 3 ``clk`` cycles
after that, and the APB side captures it within 3 ``pclk`` cycles more. The
first snapshot after an APB reset therefore arrives within 2 + 3 + 3 = 8
``pclk`` and 3 + 3 = 6 ``clk`` cycles of ``presetn`` rising. A core reset
clears the core's request at its start, and the APB side drops its
acknowledge within 3 ``pclk`` cycles, which with the reset's minimum length
of 4 ``pclk`` cycles is before ``rst_n`` rises. The core's synchronized
release comes 2 ``clk`` cycles after ``rst_n`` rises, the core loads its
first snapshot within 3 ``clk`` cycles of that release, and the APB side
captures it within 3 ``pclk`` cycles more. The first snapshot after a core
reset therefore arrives within 3 ``pclk`` and 2 + 3 = 5 ``clk`` cycles of
``rst_n`` rising, one ``pclk`` cycle inside the bound that the interface
gives.

The APB side sees a core reset through its own two-stage synchronizer and
clears the snapshot's valid flag one ``pclk`` edge after that. Counted from
the first rising edge of ``pclk`` after ``rst_n`` falls, a read that registers
its data at the third edge reads ``STATUS.CORE_RESET`` one and the counts from
before the reset, and one that registers it at the fourth reads every snapshot
register zero. A read that registered its data at the third edge completes at
the fourth, so the last read that can return a count from before the reset
completes 4 ``pclk`` cycles after ``rst_n`` falls. The reset's minimum of 4
``pclk`` cycles puts that read no later than the release. A count from before
the reset read in the reset's first cycles does no harm, because the core was
running until then.

Test
----

Every flop is a scan flop. Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells
behind ``hsr_clock_gate``, with the test enable on ``scan_en``. Each lane has
two chains on ``scan_in[1:0]``. The top has eight chains, each a spine
segment followed by one lane chain. A chain never changes clock domain
without a lockup latch and never ends on a synchronizer's first stage.

The constraints define two modes as the block is operated. Functional mode
holds ``scan_en`` and ``test_mode`` at zero, because functional operation
never moves them. Shift mode runs both clocks at 40 ns, holds ``test_mode``
at one and both resets inactive, and times ``scan_en`` as an input with the
tester's 10% of the period, so that the scan-enable network into every SE
and SCE pin is timed in shift mode. The scan shift simulation holds
``scan_en`` at one. At the top, ``scan_en`` is distributed by a buffer tree
from its east-edge pin, with a trunk along the spine strip and one along the
south band, a trunk buffer in each lane's column and a leaf buffer for each
cluster of about 48 enable pins (``flow/scan_enable.tcl``).

Sizes
-----

The depths below were set from trial syntheses and the testbench's step
rates (the record of run q1).

==========================  =======  =============================================
structure                   entries  reason
==========================  =======  =============================================
span queue (QUEUE_DEPTH)    8        nearest the planned lane size; 16 gains 0.008
                                     of the workload's step rate
forwarding table            16       covers four writes of every step in the clip
                                     pipeline plus the writes issued in the last
                                     four cycles; 12 lost 1 to 6% of the steps
lane address hand           12       the node port answers three cycles after a
                                     request; 8 lost about 2% of the steps
lane run FIFO               2        the resolver reads one node every five cycles
spine run buffer per lane   8        ``RUN_BUFFER_DEPTH``, one credit each
allocation FIFO             16       one resolved list of typical length
pending appends             4        the lane leaves port 0 free one cycle in four
==========================  =======  =============================================

Floorplan
---------

The die is 3,190 x 2,000 um, an outline ratio of 1.595:1. The four lanes
stand in a row along the north edge and the spine strip runs below them.
Two rows of SRAMs fill the middle of the die, with one macro of each row
centred under each lane, so a lane, its node port and its two macros share
one 780 um column and every column sees the same surroundings. The south
band holds the APB side, the counters, the reset synchronizers and the clock
root. Coordinates are in um from the south-west corner of the die. They are
set in ``flow/settings/manatee_hsr/floorplan.tcl`` and
``flow/settings/hsr_lane/floorplan.tcl``, and the figures below were read
back from ``build/manatee_hsr/8_detail_place.odb`` and
``build/hsr_lane/8_detail_place.odb``, built with the 750 x 480 lane outline.

Regions
~~~~~~~

=============  =====================  =================  ===========================================
region         x                      y                  contents
=============  =====================  =================  ===========================================
die            0 to 3,190             0 to 2,000
core           10.12 to 3,179.98      10.88 to 1,988.32  10 um margin, snapped to the site grid
lane band      core width             1,490 to 1,990     the lanes, with no rows for spine cells
u_lane0 to 3   50, 830, 1,610, 2,390  1,500 to 1,980     750 x 480 each, R0, pins facing south
lane channels  800, 1,580, 2,360      1,500 to 1,980     30 um wide, plain
spine strip    core width             1,240.04 to 1,490  span input, router, node ports, run merge
SRAM row A     83.45 + 780 k          823.5 to 1,240.04  ``u_sram_link<k>.u_macro``, MX
capture rows   core width             713.54 to 823.5    port 1 capture flops (``lane_rd_data``)
SRAM row B     83.45 + 780 k          297 to 713.54      ``u_sram_depth<k>.u_macro``, R0
south band     core width             10.88 to 297       APB registers, counters, status and control
                                                         transfers, reset synchronizers, clock root
=============  =====================  =================  ===========================================

Each macro is 683.1 x 416.54 um and stands 33.45 um in from its lane's west
edge, which centres it under the lane. Rows within 5 um of a macro are cut,
so the strip's full-width rows run from y 1,245.76 to 1,487.84. The lane
band has no rows at all,
which keeps the channels between lanes plain. They hold only the top's met4
straps and the clock risers.

Apart from the blockages below, no region constraint holds the spine's cells
in place, and the placer puts them by their connections. Two groups of
registers are placed by the flow and held through global placement
(``flow/port_registers.tcl``):

- The span input registers (``u_span_in``, ``span_ready``) stand in rows
  from y 21.76 above the span pins, x 1,330 to 1,585, in pin order, and the
  run output registers (``run_data``, ``run_valid`` and the run beat gate)
  stand above the run pins, x 1,630 to 1,760. The rows start above the
  clock root at the ``clk`` pin.
- Each register that drives the inputs of one SRAM alone stands in rows or
  columns just outside those pins, 6 um from the macro's edge and within
  40 um of its pin along the edge.

Nets between the south band's port box (x 1,300 to 1,800, y below 297) and
the strip (from y 1,100) get a ``buf_4`` repeater at each level of the
centre SRAM gap, in row B (y 505), in the capture rows (y 768) and in row A
(y 1,032), and each load hangs on the segment that reaches its height
(``flow/port_repeaters.tcl``). The span data thus crosses the die once, as
the two-entry buffer's head, behind the registers at the pins.

SRAM orientation
~~~~~~~~~~~~~~~~

In the macro's own frame (the kit's LEF), port 0 has its data, mask and low address pins on
the south edge, and ``addr0[8:2]``, ``csb0``, ``web0`` and ``clk0`` on the
west side. Port 1 has ``dout1``, ``addr1[1:0]`` and ``clk1`` on the north
edge, ``addr1[6:2]`` and ``csb1`` on the east side, and ``addr1[8:7]`` on the
south edge.

Row A is mirrored about the x axis (MX). Its port 0 then faces the strip,
where the node port drives it, and its port 1 read data faces the capture
flops between the rows. Row B stays upright (R0), so its port 1 read data
faces the same flops from below. Both words of a node are captured in one
row, which keeps the half-cycle read path short. Row B's port 0 then faces
the south band, and its write data, address and controls come down the SRAM
gaps from the strip. They would cross row A in either orientation, because
the depth macro lies below it.

Gaps and keep-outs
~~~~~~~~~~~~~~~~~~

Nets between the strip and the region below row A pass the rows in five
vertical passages.

==========  ====================  =====
passage     x                     width
==========  ====================  =====
west edge   10.12 to 83.45        73.33
gap 0-1     766.55 to 863.45      96.90
centre gap  1,546.55 to 1,643.45  96.90
gap 2-3     2,326.55 to 2,423.45  96.90
east edge   3,106.55 to 3,179.98  73.43
==========  ====================  =====

A soft blockage covers each of the three gaps from 5 um beyond one macro to
5 um short of the next, from y 297 to 1,240.04, so that global placement
keeps logic out of them. Buffers added after global placement are not bound
by it, and the placed top has 71 buffers and inverters in the gaps. The edge passages
have no blockage and hold 22 cells.

Pins
~~~~

Top-level pins are placed by group. Each group is spread evenly over its
stretch of an edge, bits in index order from west to east or from south to
north, and each pin snaps to its layer's nearest track, so the spacing varies
slightly around the mean step.

=====  =====================================================  ===========  ================  =========
edge   ports, in order                                        layers       stretch (um)      step (um)
=====  =====================================================  ===========  ================  =========
south  ``span_data[0]`` to ``[63]``, ``span_valid``,          met2, met4   x 1,380 to 1,588  3.15
       ``span_ready``                                         alternating
south  ``clk``, ``rst_n``                                     met4         x 1,590 to 1,600  5.0
south  ``run_data[0]`` to ``[31]``, ``run_valid``,            met2, met4   x 1,602 to 1,700  2.88
       ``run_ready``                                          alternating
west   ``pclk``, ``presetn``, ``apb_psel``, ``apb_penable``,  met3         y 20 to 290       3.25
       ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``,
       ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
east   ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``  met3         y 20 to 80        3.33
=====  =====================================================  ===========  ================  =========

The north edge has no pins. The span and run buses stand on either side of
the clock pin, near the foot of the centre gap, which they share with the
clock trunk. The supply pins are the top's met5 straps.

Every lane pin but the clock is on the lane's south edge, facing the strip,
from x 12 to 738 in this order: ``p0_valid``, ``p0_write``, ``p0_addr``,
``p0_wdata``, ``p0_rdata``, ``alloc_request``, ``alloc_valid``,
``alloc_addr``, ``rd_valid``, ``rd_addr``, ``rd_data``, ``span_valid``,
``span_eot``, ``span_data``, ``span_credit``, ``run_valid``, ``run_data``,
``run_credit``, ``step``, ``busy``, ``rst_n``, ``scan_en``, ``test_mode``,
``scan_in``, ``scan_out``. The order follows the node port's sections (port
0, allocation, port 1), then the router, the merge, the strobes and test.
Bits are in index order from the west, and the layers alternate from met2.
The clock pin ``clk`` is on met4 at the lane's centre, (374.9, 240.0) in the
lane's frame.

Lane pin pitch
~~~~~~~~~~~~~~

The lane has 291 pins on its south edge (``build/hsr_lane/hsr_lane.lef``),
146 on met2 and 145 on met4. Over the 726 um from x 12 to 738 the mean step
is 2.495 um, between 2.06 and 3.00 um after snapping, and each layer has a
pin every 4.99 um on average and 4.60 um at the closest. The early estimate
of about 400 pins at 1.875 um no longer applies, because the step and busy
counters stand in the spine and take one strobe each.

Utilization and outline
~~~~~~~~~~~~~~~~~~~~~~~

The lane outline is 750 x 480 um (1.56:1) and its core 729.56 x 456.96 um,
or 333,379.7 um2. Synthesis gives 166,081.8 um2 of cells at ``QUEUE_DEPTH``
8, so the lane starts at 49.8% utilization
(``build/hsr_lane/reports/floorplan.txt``). After taps, scan replacement and
repair it holds 197,584 um2, 59% of its core
(``build/hsr_lane/reports/place_timing.rpt``). The floorplan check allows at
most 70% at either level.

Routing across the SRAM rows
----------------------------

A net with pins both above row A (the lanes, the strip and the north face of
row A) and below it (the capture flops, row B, the south band, the south face
of row A and the south-edge pins) must pass the row in one of the five
passages. The macros block met1 to met4 and met5 runs east to west, so only
met2 and met4 carry such a net north to south.

Count
~~~~~

The count was taken in an OpenROAD session on
``build/manatee_hsr/8_detail_place.odb``, whose netlist is the synthesized
one after scan stitching and repair.

#. Each pin takes its placed position: the centre of the cell for a standard
   cell, the centre of the pin shape for an SRAM or a lane, and the pin shape
   for a port.
#. Nets joined by buffers and inverters are merged into one logical net, and
   the buffers' own pins are dropped.
#. A logical net crosses row A when it has a pin at or above y 1,239 and one
   at or below y 824.5. Pins on a macro's sides count for neither.
#. A crossing net belongs to the column that holds the mean x of its pins
   below row A, with columns divided at x 815, 1,595 and 2,375. A net with
   pins in more than one column is counted as shared.

The same steps on ``build/manatee_hsr/6_global_place.odb`` give the same
total.

======================================  ======  ======  ======  ======  ======  =====
crossing nets                           lane 0  lane 1  lane 2  lane 3  shared  total
======================================  ======  ======  ======  ======  ======  =====
read data, capture flops to the lane    64      62      63      64      3       256
row B port 0 (data, address, controls)  40      43      43      43      3       172
port 1 address and select               10      10      9       9               38
span bus, pins to input register                62                              62
run bus, output register to pins                        31                      31
strobes to the counters                 1       2                       9       12
scan, test mode and lane reset          1       1                       14      16
single registers placed across row A    1               3       3       5       12
clock (``clk`` and one capture gate)                                    2       2
total                                   117     180     149     119     36      601
======================================  ======  ======  ======  ======  ======  =====

The most nets that cross any single horizontal line through row A is 618, at
y 826 to 830. That figure counts each buffered segment on its own, and the
nets that run down a gap only as far as a macro's side pins.

Tracks
~~~~~~

The track pitch is 0.46 um on met2 and 0.92 um on met4. A track counts when
a minimum-width wire on it clears the macros by the layer's spacing. The
top's met4 straps run through every passage, and the via stacks that join
them to the met1 rails block met2 under them as well, so tracks within a
strap's reach are taken out on both layers. The remaining capacity is reduced
by the routing adjustment, which is 0.2 on both layers in the first plan and
0.3 on met2 and 0.2 on met4 as ``flow/settings/manatee_hsr/place.tcl`` sets
it.

==========  ======  ======  ====  ====  ========  ========  ======  ======
passage     met2    met4    met2  met4  capacity  capacity  routed  routed
            tracks  tracks  free  free  at 0.2    as set    met2    met4
==========  ======  ======  ====  ====  ========  ========  ======  ======
west edge   159     79      141   68    167       153       53      14
gap 0-1     210     104     183   87    216       198       113     44
centre gap  209     104     182   87    215       197       118     58
gap 2-3     210     105     183   89    218       199       113     40
east edge   159     79      136   65    161       147       53      9
total       947     471     825   396   977       894       450     165
==========  ======  ======  ====  ====  ========  ========  ======  ======

The routed columns count the nets whose global-route guides cross y 1,030 in
a global route of the placed top with the flow's adjustments (the command of
``flow/report.tcl``), 614 nets in all. That route leaves no overflow in any
passage. Of its 216 overflows, 215 are on ``clk`` at the four lane clock pins
(see Clock tree) and one is a pin access on the north face of row A, the
same total as ``build/manatee_hsr/reports/place_congestion.rpt`` gives.

By column, with half of each inner gap and the whole of an edge passage, the
capacity as set is 252, 197, 198 and 247 tracks against 117, 180, 149 and 119
crossing nets. The 36 shared and clock nets may use any passage. In all, 601
nets cross against 894 tracks as set (67%) and 977 at 0.2 (62%). The centre
gap is the fullest passage, because it carries the span and run buses beside
halves of lanes 1 and 2, with 176 nets routed against 197 tracks. The three
inner gaps alone, 594 tracks as set, could not carry the 601 nets, so lanes 0
and 3 need their edge passages.

Lane port budgets
-----------------

Every lane port is registered inside the lane, and the lane and the spine
split each period at the lane's pins. ``constraints/hsr_lane.sdc`` gives the
spine 6.0 ns each way and leaves the lane 13.333 - 0.4 - 6.0 = 6.933 ns from
pin to register and from register to pin. For hold, the spine changes a lane
input no earlier than 0.3 ns after the clock and the lane holds its outputs
for 0.3 ns. All four figures count from the mean clock arrival at the lane's
registers.

==========  ========  ========  ============================================
lane ports  max (ns)  min (ns)  constraint
==========  ========  ========  ============================================
inputs      6.0       0.3       ``set_input_delay``, every input but ``clk``
outputs     6.0       -0.3      ``set_output_delay``, every output
==========  ========  ========  ============================================

The same figures stand in ``signoff/hsr_lane.toml`` (``[[timing.port]]``,
driver ``sky130_fd_sc_hd__buf_4``, load 10 fF).

Derivation
~~~~~~~~~~

The floorplan fixes where the spine register of each lane port stands, and
with it the longest net between that register and a lane pin. Nets from the
strip centre and from the south band are longest for lanes 0 and 3, which lie
farthest from the middle of the die.

======================================  ====================  ==============
spine register                          longest net (mm)      placements
======================================  ====================  ==============
node port, in the strip under its lane  0.38 across, 0.26 up  all four alike
capture flop, between the SRAM rows     0.40 across, 0.79 up  all four alike
router or run merge, strip centre       1.53 across, 0.25 up  lanes 0 and 3
lane reset, south band centre           1.52 across, 1.35 up  lanes 0 and 3
======================================  ====================  ==============

The lane reset is the longest net, and the span and run buses from the strip
centre are the longest with logic behind them. In the placed top the reset
net to lane 3 measures 3.8 mm and takes 3.3 ns of buffered wire after a
1.3 ns clock-to-output, about 0.86 ns a mm at the slow corner. On that basis
the two longest cases need the times below (ns, slow corner, an estimate
from placement parasitics).

=============================  ================  ==================
component                      bus, lane 0 or 3  reset, lane 0 or 3
=============================  ================  ==================
clock to output                0.6               1.3
buffered wire                  1.5               2.5
selection in the spine         1.0               0
setup at a spine register      0.15              0
arrival spread between levels  0.8               0.8
total                          4.1               4.6
=============================  ================  ==================

This leaves at least 1.4 ns of the spine's 6.0 ns. The lane needs far less
than its 6.933 ns. In ``build/hsr_lane/8_detail_place.odb``, with placement
parasitics and ideal clocks, every lane output is driven by 1.88 ns, and the
worst functional input path, ``rst_n`` into the clock gate enables, has
2.42 ns of slack against the 6.0 ns input delay.

Check in the four placements
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spine's side of every lane port was measured in the placed top with
placement parasitics and ideal clocks, at the slow corner for max and the
fast corner for min, so these figures are estimates. For an input it is the
arrival at the lane pin. For an output it is the time from the lane pin to
the spine register, plus that register's setup and the 0.4 ns uncertainty.
Both are taken from the pin, so they do not depend on the lane's Liberty
model, whose clock-to-output arcs still carry the lane's unbuffered clock
net (``max_clock_tree_path`` 5.39 ns in
``build/hsr_lane/hsr_lane_slow.lib``). No path here passes through an SRAM,
so none rests on the SRAM's typical-only view. The longest nets are as
placed. Lane 0's reset net is the shortest of the four, because the single
reset flop stands at x 520.

================================  ============  =============  =============  =========
spine side                        lane 0        lane 1         lane 2         lane 3
================================  ============  =============  =============  =========
longest net, ``rst_n`` (um)       1,466         2,246          3,026          3,806
worst input, ``rst_n`` (ns)       3.07          4.41           3.77           4.65
``p0_valid`` (ns)                 6.20          6.44           6.79           5.60
next worst output (ns)            2.71          2.38           2.51           4.22
                                  ``p0_write``  ``run_valid``  ``run_valid``  ``busy``
earliest input change (ns)        0.229         0.224          0.223          0.232
inputs changing before 0.3 ns     38 of 168     67 of 168      65 of 168      48 of 168
output hold the spine needs (ns)  0.00          0.01           0.00           0.00
================================  ============  =============  =============  =========

With the 0.8 ns arrival spread added, a figure holds when it is at most
5.2 ns. Every input holds in all four placements, the reset to lane 3 with
0.55 ns to spare, and the lane's 0.3 ns output hold covers the spine. Every
output but ``p0_valid`` holds. The worst of them is lane 3's ``busy`` at
4.22 ns, whose strobe register the placer pulled to x 767 in the strip,
under lane 0, toward the counters at the west end of the south band.

``p0_valid`` does not hold in any placement. It enters the node port's
request counter through about a dozen gates before any register (5.7 ns of
logic in lane 2), which breaks the rule that every lane output is registered
on entry to the spine. The whole path still meets its period, because the
lane drives ``p0_valid`` by 1.29 ns.

The node port now registers ``p0_valid``, ``p0_write``, ``p0_addr``,
``p0_wdata`` and ``alloc_request`` on entry, the router registers
``span_credit``, the run merge ``run_valid`` and ``run_data``, and the port 1
registers take ``rd_valid`` without a clock gate. The lane registers
``rst_n``, ``rd_data`` and its valid and credit inputs without any logic in
front. No lane port then passes a gate between a pin and its first register
at either level. The placements above predate this. On the routed top of
run s12 every lane port budget holds in all four placements but the two
``scan_in`` pins of each lane (the integration notes, Lane port budgets).

The 0.3 ns hold budget is not met either. Spine registers that drive a lane
input through one buffer change it 0.22 to 0.23 ns after the clock. The lane
absorbs this, since its worst input hold slack against 0.3 ns is 0.35 ns,
but the figure in ``constraints/hsr_lane.sdc`` promises more than the spine
gives. The lane views' own hold checks do not ask for the budget, so the
top's ECO gives every lane input a minimum delay that does
(``flow/lane_hold.tcl``), and its hold repair delays the early inputs. In
run s12 the earliest input change is 0.410 ns at the fast corner and
1.286 ns at the slow corner in all four placements, and
every lane port budget holds there but the two ``scan_in`` pins of each
lane in functional mode, which the lockup latches drive half a period late
by design (the integration notes, Lane port budgets).

Clock tree
----------

Both levels build their trees in ``flow/cts.tcl``. The top's H-tree is
placed by ``flow/htree.tcl`` from the points in
``flow/settings/manatee_hsr/cts.tcl``, after the tree builder has built the
spine's tree from the same pin, and ``flow/spine_balance.tcl`` then delays
the spine's tree until the spine's registers are level with the lanes'.
After the top's ECO, a last repair stage (``flow/clock_split.tcl``) mends
the routed spine tree once more, and the top's final stage reads its
database. Measured figures are in the status table at the end of this
section.

Top-level H-tree
~~~~~~~~~~~~~~~~

A scripted H-tree runs from the ``clk`` pin to a tap at each lane's clock
pin. The four lane pins are at y 1,740 and x 424.9, 1,204.9, 1,984.9 and
2,764.9.

=======  =====  =========================================  ===========
segment  layer  route                                      length (um)
=======  =====  =========================================  ===========
trunk    met4   from the pin at x 1,592 up the centre gap  1,370
                to the middle of the strip
split    met3   along the strip to x 815 and x 2,375       780
risers   met4   up the channels between lanes 0 and 1 and  370
                between lanes 2 and 3 to y 1,740
feeds    met5   over the lanes to each lane's centre pin   390
=======  =====  =========================================  ===========

The split has no layer of its own in the flow, which gives the top's
clock nets met3 to met5. In run s12 the router laid the west half on met5
(766 um) and the east half on met3 (770 um). Every tap is about 2.9 mm from
the root, the same for all four by symmetry, which is what keeps the four
tap arrivals together. The trunk at x 1,595 and the risers at x 815 and
2,375 each fall between two of the top's met4 straps. Buffers stand only in the strip and the south band, never in a lane
channel, and the channels have no rows. The last buffer in the strip
therefore drives about 640 um of riser and feed to each lane pin.

The tree has four levels of ``clkbuf_16``: one at the pin, one halfway up
the trunk, two at the top of the trunk (one for each half of the strip,
each driving its 780 um of split to two taps), and the four taps. Up to run
s4 one buffer at the top of the trunk drove both halves (0.35 pF, 0.53 ns
of slew at the slow corner) and a second level at x 815 and 2,375 passed
that slew on; the two stages took 1.17 ns of the 2.5 ns to a tap.

Lane and spine trees
~~~~~~~~~~~~~~~~~~~~

Each lane builds its own tree from its centre pin on met3 and met4, with a
``clkbuf_16`` at the root, ``clkbuf_8`` level buffers, sinks clustered 25 at
a time behind a ``clkbuf_4`` and no dummy loads
(``flow/settings/hsr_lane/cts.tcl``). The tree builder's defaults had given
every one of the 115 gated nets root and level buffers of the root's type
and balanced the branches with dummy loads, 692 ``clkbuf_16`` and 338 dummy
cells, a tenth of the lane's cell area, which the lane's detailed route
could not afford (the record of run s5). Gated branches that arrive more than
0.3 ns before the latest get a ``clkbuf_2`` after their gate, and single
registers more than 0.25 ns before the mean a ``clkbuf_2`` ahead of their
clock pin; in run s6 nine registers beside upper-level buffers took one, and
the lane's registers lie between 2.426 and 2.904 ns at the slow corner at
global route (the record of run s6). No point of the lane core is more than
594 um from the pin. The lane holds 3,363 flops
and 113 clock gates (``build/hsr_lane/reports/place_timing.rpt``).

The spine's flops and clock gates on ``clk`` (of 4,742 sequential cells and
189 clock gates in all, some of them on ``pclk``, in
``build/manatee_hsr/reports/place_timing.rpt``) and the 16 SRAM clock pins
hang on a tree from the same root, balanced so that they see the mean arrival
of the lanes' registers.

Before the tree is built, a clock gate whose registers lie in clusters
more than 100 um apart is cloned: each cluster gets its own
``sdlclkp`` with the same ``CLK``, ``GATE`` and ``SCE`` nets, placed at the
cluster. In run s4 three gates had such clusters, the worst 61 registers in
the capture row and three in the strip 700 um away, and their stretched
nets gave the four clock pins over the 150 ps slew limit at typical. The
netlist change is covered by sign-off's ``rtl`` check against the RTL and
its ``equiv`` check against the synthesized netlist, both of which prove
clock gates as enables.

The tree builder balances the gated branches against each other with chains
of delay buffers ahead of the gates, and on the spine it misses by far: in
run s1 the means of the gated branches spread from 3.8 to 6.3 ns at the slow
corner, while the registers of one branch lay within 0.1 ns of each other.
``flow/gate_balance.tcl`` therefore takes those delay buffers out again (109
of them) and balances the spine itself. Its groups are the registers behind
one clock gate, the ungated registers on one leaf net of the tree, and each
scan lockup latch. Every group that arrives more than 0.1 ns before the
latest group gets one delay cell a pass ahead of it: a
``clkdlybuf4s25_1`` (0.47 ns at the slow corner) ahead of a gate while the
gap holds one, a ``clkbuf_2`` (0.15 ns) for the rest, and a ``clkbuf_8``
where the cell drives registers or a latch pin directly, so that the clock
slew limit holds. Each pass measures what its cells added and sizes the next
pass by that. ``flow/spine_balance.tcl`` then delays the whole spine behind
its feed buffer to the lanes' register arrival, as before.

Placement parasitics misread the routed spine tree by up to 0.5 ns, and not
in one direction. Each ECO round of the top therefore balances the tree again
on its own extraction (``flow/eco_clock.tcl``): when the lanes' earliest
registers (tap arrival plus the range in the lane's view) stand more than
0.65 ns before the latest register of either level, a delay cell ahead of
the H-tree's root delays all four lanes alike, which leaves the tap spread as
routed; each spine group outside the same window gets a delay cell ahead of
it, as long as its latest register stays below the latest one. In trial x3
this took both levels from 1.22 to an estimated 0.76 ns at the slow corner
(the record of run s6).

The spine's inner clock nets, those that clock no register directly, are
routed on met3 to met5. The global router keeps them there in its first
route, but its routes of the repaired netlist laid some of them on met1 and
met2 where the upper layers were crowded (run s9: ``clknet_2_2_0_clk``, the
net from a ``clkbuf_16`` in the centre gap to 13 leaf buffers over the east
half, with 1,238 um of met1 and 1,173 um of met2, up to 2.33 ns of slew at
its leaves at the slow corner, and the east SRAMs' clock pins late enough
to set the skew). Before the detailed route, ``flow/clock_lift.tcl`` moves
each such run two layers up and keeps the lower layers only at the net's
pins and at each run's ends. In trial t16 this lifted 89 runs of 19 nets,
and the skew at the slow corner fell from 0.825 to 0.720 ns
(the record of trial t16).

The top's last repair stage, ``11_clock_split`` after the ECO, gives a
clock buffer whose loads see more than 1.35 ns of slew at the slow corner
(the ECO's own slew target) a copy beside it for its farther loads, puts a
chain of delay cells ahead of each so that both groups keep their old
arrival, and puts the weakest delay cell that suffices ahead of every clock
buffer whose registers arrive before a floor of 4.690 ns
(``flow/settings/manatee_hsr/clock_split.tcl``). In run s12 it split
``clkbuf_2_2_0_clk``, whose loads saw 1.77 ns of slew with 1,032 fF on its
output after the antenna repair had rerouted its net, and put a
``clkbuf_1`` ahead of 45 clock buffers (the record of run s12).

The SRAM clock pins sit on the macros' edges. In
row A ``clk0`` is on the west side at y 1,198.4 and ``clk1`` on the south face
at y 824.0. In row B ``clk0`` is on the west side at y 338.7 and ``clk1`` on
the north face at y 713.0. The spine tree thus reaches into the gaps, the
capture rows and the south band. Delay cells for an SRAM clock pin stand at
the pin, not at the macro's origin, and the pin counts by its falling edge,
which launches the read data and is the edge that the skew figure takes.
The spine tree's slow internal edges make a pin's fall arrive up to 0.7 ns
before its rise, so balancing by the rise left the SRAMs early in run s4.

Status
~~~~~~

In run s12, the layout of the RTL at ``6637263`` on the lane of run s11
(the record of run s12), the skew is 0.663 ns at ss and 0.343 ns at ff,
the insertion 5.620 ns at ss (2.130 ns at ff), and the tap spread 46 ps at
ss and 7 ps at ff. The s12 column of the insertion budget below gives the
levels. The table here
and the paragraph after it are from run s4 (the record of runs s3b to s4), the
clean build of commit ``2db953c``, before the closure pass: the flat timing session of ``scripts/clock_figures.tcl``
with extracted parasitics at both levels, the tap nets routed. Skew and tap
spread use each register's midpoint arrival, insertion its late arrival
(5% OCV).

===========================================  ======  ===============================
target                                       limit   measured (run s4)
===========================================  ======  ===============================
skew between any two registers, both levels  0.8 ns  1.320 ns at ss, missed; 0.431 ns at ff
insertion, ``clk`` pin to any register       6.0 ns  5.984 ns at ss
spread of the four tap arrivals              150 ps  19 ps at ss, 9 ps at ff
===========================================  ======  ===============================

The lane's own tree spreads its registers over 0.405 ns at the slow corner,
and the four lanes' registers lie between 5.27 and 5.70 ns. The spine's
registers pass sign-off's port skew (0.442 ns from their mean, 0.5 ns
allowed), and the lane's pass its own (0.225 ns, 0.3 ns allowed). The
SRAMs' clock pins have been balanced groups of their own since commit
``873c409``, and the spine's mean aims 0.1 ns below the lanes' mean, so that
its latest registers stay below the insertion target on their late
arrival; in the routed top the SRAM pins still arrive from 4.379 ns, which
sets the slow-corner skew.

Insertion budget
~~~~~~~~~~~~~~~~

Insertion is judged on the late arrival, 5% above the midpoint at the slow
corner, so the 6.0 ns limit allows a midpoint of 5.71 ns and the 5.7 ns
aim a midpoint of 5.43 ns. The lane's own tree takes 2.81 to 3.21 ns from
its clock pin to its registers, which leaves the H-tree 2.22 ns to the tap.
The spine's registers and the SRAM clock pins must then lie within 0.8 ns
of every lane register and below the same 5.43 ns.

The table gives midpoint arrivals at the slow corner in ns. Run s4 routed
is the flat figure of ``scripts/clock_figures.tcl``. The global-route
columns load the routed database of that stage with placement parasitics
and add the lane's own tree to the tap arrivals, so they are estimates.
That estimate reads the spine about 0.3 ns later than the extraction does
(run s4: latest spine register 5.84 against 5.56 ns).

=====================  ============  ============  ============  ============  ============
level                  budget        s4, routed    s4, GR        c2, GR        s12, routed
=====================  ============  ============  ============  ============  ============
H-tree, pin to tap     2.22          2.47 - 2.49   2.50 - 2.50   1.99 - 2.00   2.09 - 2.13
lane tree              2.81 - 3.21   2.81 - 3.21   same          same          2.60 - 3.19
lane registers         up to 5.43    5.27 - 5.70   5.30 - 5.72   4.80 - 5.21   4.69 - 5.32
spine registers        up to 5.43    4.79 - 5.56   5.15 - 5.84   5.09 - 5.61   4.69 - 5.35
SRAM pins (fall)       up to 5.43    4.38 - 5.13   4.71 - 5.35   5.08 - 5.26   in the above
insertion, late        6.0 (5.7)     5.984         6.132         5.894         5.620
skew, slow             0.8           1.320         1.126         0.814         0.663
skew, fast             0.8           0.431         0.285         0.287         0.343
tap spread, slow       0.150         0.019         0.007         0.004         0.046
=====================  ============  ============  ============  ============  ============

In run s12 the spine row counts the SRAM clock pins with the spine's
registers (``scripts/clock_figures.tcl`` reports them as one region), and
the lane tree is each lane's registers less its tap arrival. The H-tree
takes 0.09 to 0.14 ns less than its budget and the lane tree 0.02 to
0.21 ns less. The latest registers of both levels lie below the 5.43 ns
midpoint, the lanes' by 0.11 ns and the spine's by 0.08 ns. The latest of
all is an SRAM clock pin (``u_sram_depth3`` ``clk1``), whose late arrival
of 5.620 ns sets the insertion, 0.08 ns under the 5.7 ns aim and 0.38 ns
under the 6.0 ns limit.

In run c2 the H-tree is within its budget and the SRAM pins lie inside the
spine's window. The spine's latest registers (``u_node_port0`` allocation
entries) are the estimate's skew and insertion, 0.18 ns over the aim; by
the estimate's offset in run s4 they would be about 5.3 ns once routed.
Routed in run s12, the spine's latest arrival is 5.35 ns, at an SRAM clock
pin.

Since commit ``2db953c`` each group of the spine's tree counts by the middle
of its range, a register more than 100 um from its driver first moves to
the nearest leaf net of its own gate whose driver lies within 100 um, and
the remaining far clusters get a ``clkbuf_8``, beside the driver when they
lie within 400 um. Run s3b, before these changes, left nine registers
0.652 ns after the spine's mean; four clock pins still exceed the 150 ps
slew limit at typical in run s4 (181 ps), on gate nets whose far clusters
lie several hundred um out (the record of runs s3b to s4).

In run s1 the detailed router found no access point on the lanes' centre
pins (DRT-0073). The router reaches a macro pin by a short met4 stub and a
via4 beside the pin, and the abstract's 1.3 um hole left it no room; in a
one-lane test 1.5 um of clearance routed and 1.4 um did not. The abstract's
hole is now the widest box around the pin that holds none of the lane's
drawn met4 (1.81 um or more on each side for the lane of run s1), and the
lane's keep-out frame is 2.5 um for lanes routed from now on. In run s2 all
four tap nets are routed.

Power grid and IR drop
----------------------

Each lane has met1 rails on its rows and met4 straps, and the met4 straps
are its supply pins. The top has met1 rails on its own rows, met4 straps
wherever there is no macro (the strip, the channels, the SRAM passages, the
capture rows and the south band), and met5 straps across the whole core. The
met5 straps drop onto the top's met4 straps, onto the lanes' met4 straps and
onto the SRAMs' met4 supply rings, and they are the block's supply pins.

=====  =====  ===============================  =====  =============  =========
level  layer  where                            width  pitch per net  offset
=====  =====  ===============================  =====  =============  =========
lane   met1   every row                        0.48   2.72 (rows)
lane   met4   x 14.6 to 735.4, 27 per net      1.6    27.14          see below
top    met1   every row of the spine           0.48   2.72 (rows)
top    met4   outside the macros               1.6    27.14          13.57
top    met5   x 10.12 to 3,179.98, 36 per net  3.2    54.4           27.2
=====  =====  ===============================  =====  =============  =========

Widths, pitches and offsets are in um, from ``flow/pdn.tcl`` and the two
``pdn.tcl`` settings files. VDD and VSS alternate, so there is a strap every
13.57 um on met4 and every 27.2 um on met5. The lane's offset is computed
from its core so that a VSS strap stands a quarter pitch west of x 375 and a
VDD strap a quarter pitch east, with the centre clock pin between them. The lanes join
the top grid through a macro grid without a halo, and the SRAMs through one
with a 5 um halo. The top is to be fed at the east and west ends of its met5
straps.

The static drop of 3% per rail is split as 1% in the lane and 2% at the top
(``ir_drop_pct`` in the two limits files), because a lane's cells see the
drop of the top's straps and of their own grid in series. Each SRAM is
counted at 8 mW on top of the power that its Liberty view gives, which is the
stricter reading of the requirement.

Status
~~~~~~

Sign-off's drop analysis feeds the top at both ends of every met5 strap and
each lane at the 216 points per net where the top's met5 straps cross its
met4 straps (``signoff/*.power.toml``, written by
``scripts/power_sources.tcl``). In run s1 the lane dropped 0.008% (0.14 mV)
at 14.0 mW against its 1% limit. The top's figures are in
the record of run s1.

Each PDN-0110 warning marks a crossing whose overlap is too thin for a via.
108 are at y 1,967.68, where the top met5 VDD strap overlaps the ends of the
lanes' met4 straps (y 1,968.08) by 0.4 um. 26 are met4 to met5 at the corners
of the SRAM rings (y 719.14 and 828.26), and 84 are met1 to met4 at y 718.22,
where the first rail above row B's halo is clipped. The straps around them
connect elsewhere, as the connectivity check shows.

In run s12 sign-off reads 0.0075% (0.135 mV) at the lane, whose layout is
run s11's, and 0.465% (8.38 mV) at the top (the record of run s12).

Antennas
--------

The kit's rule, as the technology LEF states it, bounds for each layer the
side area of a partial net's metal (for a cut layer, its area) over the gate
area that the partial net reaches. The partial net of a layer is what is
joined to the gate through that layer and the layers below it when that
layer is etched, so every piece of the layer that reaches the gate through
lower layers counts. A diffusion (a driver's output or a diode) counts from
the layer that joins it to the partial net, and raises the bound by the
layer's PWL. For every metal the bound is 400 without diffusion, 2,609 at
0.0225 um2 and 400 more for each further um2, up to 11,600 at 22.5 um2.
One ``diode_2`` (0.4347 um2 of diffusion) thus raises a bound from 400 to
2,774, and each further diode adds 174. A wire whose ratio is far over its
bound is mended by more gate area or a shorter wire instead: a ``buf_6``
has 0.495 um2 at its input, three times a scan flop's ``D`` (0.159 um2).

Every stage that judges antennas reads the pins' areas from the LEF that
the flow loads, and sign-off's antenna check reads the same areas from the
final database. The flow therefore loads run-time copies of the kit's
abstracts with the areas that their layouts hold (``flow/kit_lef.py``,
``build/kit/``):

- the cells' LEF without the gate area that the kit's LEF gives the
  ``diode_2`` pin beside its diffusion, since the diode's layout holds no
  poly (counted as gate, each diode would divide a scan flop's ratio by
  3.7);
- the SRAM's LEF with 0.06 um2 of gate area on each input, which the kit's
  LEF gives none. Every other input of the kit's cells has a gate area.

The flow repairs antennas after the global route (diodes in the rows' gaps
beside the gates, ``flow/free_diodes.tcl``, in the lane;
``repair_antennas`` at the top), in rounds after the detailed route, in
each ECO round and in the lane's last repair stage. These rounds are driven
by ``check_antennas``, which judges the routed wires with the LEF's pin
areas. Since one diode raises a bound by only 174, a ratio of twice its
bound would take some 15 diodes. In each round after the detailed route,
a net that would need more diodes than its level allows (one in the lane,
four at the top, ``flow/settings/<level>/antennas.tcl``) first takes a
buffer in a gap within 100 um of its worst pin, which then hangs on the
buffer's output (``flow/antenna_buffers.tcl``). The buffer is the smallest
of ``buf_4`` to ``buf_16`` whose input gate brings every layer of the net
10% under its bound, counting the gate area of every input on the net as
the partial net's, which overstates the ratio after the buffer; clock nets
take no buffer. The remaining nets take diodes. It sees a macro only through its LEF, and of a macro pin it reads
the gate and diffusion areas alone, on every layer: it reads neither a
pin's partial metal areas nor the LAYER of its gate area
(``scripts/antenna_probe/probe.tcl`` shows both on the installed OpenROAD).
The lane's abstract therefore gives each input the gate area behind it and
each output the diffusion behind it only where the output's wires inside
the lane stay at or below the pin's layer (the integration notes, Views);
the lane's own wires behind a pin are seen only on the GDS.

The last stage before the final one, ``11_antenna_gds``
(``flow/antenna_gds.tcl``), measures the layout itself. Each round streams
the database with the cells' and macros' own layout, and
``scripts/gds_antenna/gds_antenna.py`` judges every partial net on every
layer with a rule in the technology LEF, from li1 to met5 and the cuts
between them, on the GDS. A partial net that reaches a tap is a supply net
and is skipped; a tie cell's output reaches the supply through the cell's
poly, so tie nets are skipped too. ``scripts/gds_antenna/name_violations.tcl``
names the gate pins of each partial net over its bound on the database, and
``flow/antenna_gds_edit.tcl`` repairs each net at its worst pin, keeping the
ratio 10% under the bound (``flow/settings/*/antenna_gds.tcl``). Up to two
diodes go in the row gaps within 40 um of the pin where they suffice. A
net that needs more takes the smallest buffer from ``buf_4`` to ``buf_16``
whose input gate brings the ratio under the bound, in a gap within 100 um of
the pin, which then hangs on the buffer's output. Only the changed nets are
routed again, the layout is measured again, and after at most three rounds
one ECO round repairs the timing and the layout is measured once more.
What is still over the bound is listed in
``build/<level>/reports/antenna_gds_left.rpt``, and ``make
check-gds-antenna`` measures the final GDS of both levels, fill included.

The GDS check gives the same ratios and bounds as ``check_antennas`` on
OpenROAD-flow-scripts' own sky130hd example, routed flat, on every metal
and cut layer, with pieces of a layer joined through lower layers summed
and a diffusion counted from the layer that joins it, in both. It sees
what ``check_antennas`` cannot: li1 and metal inside a cell, gates that a
cell joins to its own output, and the wires and gates inside a macro. The
PWL's last ratio is held beyond 22.5 um2 of diffusion, where OpenROAD
extends the last slope.

RTL freeze
----------

The RTL was frozen at commit ``b9e8055``, whose last change gave a refused
walk step its line's priority (review finding T9). Later RTL changes need a
reason from a report, a review or a failing test, and are listed with it in
the run table.

The closure pass changed the RTL in one batch from run s4's reports and the
testbench's breakdown of busy cycles: lane ports registered at both levels,
per-lane reset and end-of-tile registers and per-macro SRAM input registers
(``bf02c0d``), and the walker's busy strobe and issue rule (``12d0896``,
review rows W2 to W11). Bench, coverage and mutants pass on ``12d0896``. The
freeze waited for a lane of that RTL routed and signed off: the lane first
overflowed global route (the record of trials t1 to t3), and its detailed route
converged slowly (the records of runs s5 to s9). Run s9 built
that lane from a clean clone to SIGNOFF PASS (the record of run s9's lane sign-off), and the
RTL is frozen again at ``12d0896``, the last commit whose ``rtl/`` differs
from today's. The top's gate-level runs from random starts then failed on
the lane's checks at the first edge; the bench now holds every check off
until the first reset has acted (``a1fd290``), and the RTL is unchanged.

After release 1.0 the RTL changed twice, each time with a test that fails
before the change. ``8713050`` gives the forwarding table's bank rotation an
unsigned index, which a four-state simulator had read out of range for two
of the four banks (the four-state check's traffic run). ``b8980a6`` counts
every event of a tile under the control word in force when the tile opened
(bench runs ``reset_tile`` and ``ctrl_tile``). Run s11 (the record of run
s11) lays out that RTL at both levels to ``SIGNOFF PASS``.

After release 1.1 the RTL changed once more, with two tests that fail
before the change. ``6637263`` resets the acknowledge and the request
synchronizer of each clock-domain transfer's destination to one, so that a
word loaded before a reset of the destination's domain is never delivered
after it (bench runs ``apb_reset_snapshot`` and ``core_reset_ctrl``).
``rtl/`` is unchanged after ``6637263``, and run s12 (the record of run s12)
lays out the top again on run s11's lane to ``SIGNOFF PASS`` at both levels.

Release 1.0
-----------

Release 1.0 is built from commit ``54df437``. Run s10
(the record of run s10), a ``make signoff THREADS=8 SIGNOFF_ARGS=--record``
from a clean clone, gave ``SIGNOFF PASS`` at both levels, every own check
passed, ``signoff run --release`` gave ``SIGNOFF PASS`` at both levels, and
``make handoff`` wrote every view of both levels from its databases
(the integration notes, Views). ``signoff/pending`` is empty. The RTL of the
release is the frozen RTL of ``12d0896``, and the commits up to ``8bb1c1f``
change records and ``doc/`` only. The two RTL changes after it (RTL freeze)
are not in the release.

Release 1.1
-----------

Release 1.1 is the layout of the RTL of ``b8980a6``, which mends the two
defects of release 1.0 (RTL freeze). Run s11 (the record of run s11), a
``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone whose
stages ran at ``35eeaff`` or, where kept by their content hashes, from
inputs equal to it, gave ``SIGNOFF PASS`` at both levels, and every own
check passed. At ``739157f``, which commits its record,
``signoff run --release`` gave ``SIGNOFF PASS`` at both levels and ``make
handoff`` wrote every view of both levels from its databases.
``signoff/pending`` is empty.

Release 1.2
-----------

Release 1.2 is the layout of the RTL of ``6637263``, which mends the
transfers of release 1.1 (RTL freeze). Run s12 (the record of run s12) keeps
run s11's lane, signs it off again at ``53698d7``, and builds the top from
synthesis with a last repair stage after its ECO
(``flow/clock_split.tcl``); the top's stages ran at ``6637263`` to
``bf30618``. Both levels gave ``SIGNOFF PASS`` and every own check passed.
At ``af615a6``, which commits its record, ``signoff run --release`` gave
``SIGNOFF PASS`` at both levels and ``make handoff`` wrote every view of
both levels from its databases. ``signoff/pending`` was empty.

Release 1.2 is not signed off: its GDS breaks the kit's antenna rule at
both levels, with 180 partial nets over their bound at the top and 12 in
the lane (Antennas), which its flow and sign-off judged with LEF data that
count a diode as gate area. Releases 1.0 and 1.1 were judged in the same
way and their GDS was not measured, so neither is known to meet the rule.
