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
interface specification (doc/interface.rst). This document gives the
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
                  there, patched by the forwarding table
5      lane       advance decision, next pointer registered
=====  =========  ==========================================================

The decision in cycle 5 is a 5-bit compare of ``x_end``, a 9-bit equality of
``next`` with the node's address and a 9-bit select. A scanline holds one
walk at a time. Its next walk can start in the slot turn right after the
previous one ends, so back-to-back walks on one scanline lose no turn. A free
slot takes a new walk from the scanlines whose oldest queued span can start,
in round-robin order over the scanlines.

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
read it before then, and port 0 does not send its entry earlier. The port 0 queue and the writes issued in the last four
cycles form the forwarding table. A node read from SRAM is patched at its
capture in the lane by the newest table entry of its address. Because a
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
still in the clip pipeline, cover the step's largest write and allocation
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
port grants the lane every cycle that the lane requests, and uses the other
cycles for appends first, then free-list reads.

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
rst_n      8 cycles of ``clk``        the whole core domain: spine, lanes,
                                      lists, counters, the core side of both
                                      transfers; the APB side sees it
presetn    4 cycles of ``pclk``       the APB registers and the APB side of
                                      both transfers
=========  =========================  =====================================

The synchronized core reset reaches each lane through two spine registers,
and the lane uses it as a synchronous reset. Every clock gate is open while
its domain's reset is asserted, so the synchronous reset reaches every bank.
The held words of the clock-domain transfers are the exception: their gates
open only to load a new word.

A core reset alone drops every span, node and run in flight and clears the
counters. ``span_ready`` and ``run_valid`` stay low until the lanes are out
of reset. The APB side sees the core reset through a synchronizer, returns
reset values for every status register while it is asserted, and after it
ends sends the control register again and takes a fresh snapshot.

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
acknowledge low. The core side starts a new snapshot as soon as the last one
completes. The core keeps one pending control word; a newer one replaces it. The core
applies the pending word in the first cycle in which no tile is open, that
is, when the span input has passed on no span since the last end of tile or
reset. The core's own reset value of the control word is the CTRL reset value
(``COUNT_EN`` set, ``COUNT_CLEAR`` clear), so the first tile after a core
reset is counted under it if the resent word arrives after that tile has
opened.

Test
----

Every flop is a scan flop. Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells
behind ``hsr_clock_gate``, with the test enable on ``scan_en``. Each lane has
two chains on ``scan_in[1:0]``. The top has eight chains, each a spine
segment followed by one lane chain. A chain never changes clock domain
without a lockup latch and never ends on a synchronizer's first stage. The
shift mode holds ``scan_en`` and ``test_mode`` at one and both resets
inactive.

Sizes
-----

The depths below were set from trial syntheses and the testbench's step
rates (runs/queue_depth.rst).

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
