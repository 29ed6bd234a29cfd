Reference model
===============

The reference model (``model/hsr_model.py``) computes the run beats and the
counters of Manatee-HSR from the span beats alone. It is written in Python 3
with the standard library only and follows the specification's depth
arithmetic, step pieces, overlap outcome, crossing clamp, walk and resolve
order bit for bit. It has no notion of cycles. The case generator
(``model/gen_cases.py``) drives it with deterministic span streams and writes
the files that the testbench reads.

Lists and walks
---------------

Each lane holds a 512-entry node memory and one head per local scanline. A
span is inserted into the list of its scanline in arrival order. A span whose
list is empty is installed as one self-pointing node. Otherwise the walk reads
nodes from the head, forms the pieces of each step, writes them back with the
first piece at the node's own address, and advances to the node's old
``next`` while the node's ``x_end`` is below the span's ``x_end`` and the node
is not the tail. A malformed span (``x_start`` above ``x_end``) is counted and
has no other effect.

An end-of-tile beat resolves all 32 lists in scanline order, one run a node
in list order, then adds the end-of-tile run beat (``0x10000000``). Because
the walks of two tiles never compete for addresses, the model resolves a tile
at its end-of-tile beat, before the next tile's spans are inserted, and the
output is the same as with two resident tiles. Addresses come from a
high-water counter and then from resolved nodes in the order they were read.
They never reach the output, but with them the model confirms that every tail
points to itself, that no list holds more than 32 nodes, that nodes of a list
are disjoint and in x order, and that every node covers at least one pixel.

Counters
--------

=================  ===========================================================
counter            counted
=================  ===========================================================
STEPS (per lane)   one per node read by a walk, none for an install
port 0 writes      one per written piece of a step, one per install
nodes resolved     one per node of a resolved list
SPANS              every span beat, malformed ones included, but no
                   end-of-tile beat
DROPPED            malformed spans
TILES              end-of-tile beats, empty tiles included
=================  ===========================================================

A step that leaves its node unchanged writes nothing. Every other step writes
each of its pieces once. Appends of refused lists and free-list reads depend
on the allocation FIFO's timing, so they are not counted as port 0 writes.

Predicted rate
--------------

A lane needs one port 0 access for every written piece and install and one
for every node that its resolver reads, and it may use port 0 in at most
three cycles of every four. With ``S`` steps, ``W`` writes and ``R`` nodes
resolved, the port 0 bound on the steps a cycle of a lane that is busy in
every cycle (Manatee-HSR specification, Throughput) is

.. code-block:: none

   rate(lane) = min(1, 0.75 * S / (W + R))
   predicted  = min over lanes with S > 0 of
                min(65536, floor(3 * S * 65536 / (4 * (W + R))))

coded with 16 fraction bits, so ``0x00010000`` is one step a cycle. A case in
which no lane steps predicts ``0x00010000``. Free-list reads and appends are
left out because they depend on timing, so a lane allocating from the free
list may not reach the prediction. The prediction does not bound
``BUSY_STEPS / BUSY``, because writes and resolve reads also use the cycles
that are not busy.

Readings of the specification
-----------------------------

The model settles these points as follows.

* At equal depth at ``a`` the span is not nearer, so pixels ``[a, c - 1]``
  of a crossing stay with the node.
* ``diff`` is taken between the clamped 16-bit depths at ``a``.
* ``pxe`` is the ``x_end`` of the node read by the previous step of the same
  walk. That node's pieces end at the same pixel.
* Bit 60 alone marks an end-of-tile beat. Its other bits, and bits 63:61 of
  every span beat, are ignored.
* A malformed span is counted in ``SPANS`` and ``DROPPED`` and reaches no
  lane.

A step of four pieces writes four words and allocates three addresses. Case
``clip_directed`` holds such steps on scanlines 11, 12, 22 and 23 of its
first tile, the last two being the node ``[4, 10]`` at depth 100 with the
span ``[0, 7]`` from depth 300 falling 40 units a pixel (slope field
``-10240``), and its mirror. No other case contains one.

Per-pixel view
--------------

``pixel_tags`` gives, for every pixel, the tag of the nearest span, keeping
the earlier span at equal depth, with each span's depth taken from its own
start. ``run_tags`` spells out run beats the same way. The two agree whenever
all spans of a scanline share one slope that is a multiple of 256 and no depth
is clamped, because the ends of an overlap then decide every pixel between
them and restarting a piece loses nothing to rounding. They may differ
otherwise, because the list model decides each overlap at its ends and
re-rounds the start depth of each new piece.

Case files
----------

Every file starts with the line
``// generated by model/gen_cases.py, do not edit`` and ends with a line of
all ones.

==============  ========  ====================================================
file            word      content
==============  ========  ====================================================
``spans.hex``   80 bits   bits 79:64 idle cycles with ``span_valid`` low
                          before the beat is offered, bits 63:0 the span beat
``runs.hex``    32 bits   expected run beats in output order, end-of-tile
                          beats included
``counts.hex``  32 bits   sixteen words in the order below
==============  ========  ====================================================

=======  ==========================================================
words    content
=======  ==========================================================
0-3      STEPS of lanes 0 to 3
4        SPANS
5        DROPPED
6        TILES
7-10     port 0 writes of lanes 0 to 3
11-14    nodes resolved of lanes 0 to 3
15       predicted rate, 16 fraction bits
=======  ==========================================================

The cycle estimate below assumes one step a lane a cycle and one span beat
a cycle. Each tile takes the largest of its beats plus idle cycles, any
lane's steps, four thirds of any lane's port 0 accesses (its writes and the
previous tile's resolve reads) and the previous tile's run beats. The last
tile's run beats are added at the end.

=================  =====  =====  =====  ======  ==========  ==============================
case               tiles  beats  runs   cycles  rate        traffic
=================  =====  =====  =====  ======  ==========  ==============================
``workload``       5      4489   3112   11938   0x00010000  tall meshes in front, large
                                                            triangles behind, few splits
``five_lines``     2      962    482    2298    0x00010000  scanlines 4 to 23 only,
                                                            bursts of up to three spans
``write_heavy``    2      1021   1404   2053    0x00004CA1  head splits and right-to-left
                                                            slivers, each nearer
``clip_directed``  15     1996   2921   3245    0x00006801  review cases, 180 crossings
                                                            over a slope sweep, four-piece
                                                            steps, random crossings
``freelist``       9      2057   3877   7042    0x0000248B  three full tiles, then tiny,
                                                            empty and medium ones with
                                                            varied idle gaps
``full_pool``      3      1393   2083   2821    0x000038DE  two tiles of 32 one-pixel
                                                            nodes a list, then one light
``free_drain``     5      5125   5125   11386   0x00003EA7  32 one-pixel nodes on every
                                                            line in every tile, from the
                                                            third on the last 0 to 20
                                                            spans of each lane in small
                                                            bursts behind idle gaps
``edge``           9      300    208    436     0x00004B8F  malformed, empty, one-span,
                                                            full-width, ties, extremes,
                                                            depths clamped at both ends
``forwarding``     10     3330   3932   4386    0x00005809  crossings of fresh crossing
                                                            pieces, head crossings that
                                                            fill the write queue
``small``          3      198    220    633     0x0000305D  light traffic with idle gaps
``held_step``      8      779    1025   9588    0x000054F4  lane 0 only, a full queue, a
                                                            step held for table room while
                                                            other lines write
=================  =====  =====  =====  ======  ==========  ==============================

The slope sweep of ``clip_directed`` takes slope differences of 1 to 8 and
of 256k - 1, 256k and 256k + 1 for k of 1, 2, 4, 8 and 16, in both
directions, and keeps crossings at ``a + 1``, inside the overlap and clamped
to ``b``, with either owner first.

The files are rebuilt from the project root with
``python3 model/gen_cases.py``, which uses its own SplitMix64 generator so
that the output does not depend on the Python release. The model's tests,
which also check that the committed files match the generator, run with
``python3 -m pytest -q tests/test_model.py``.
