Manatee-HSR interface
=====================

The block has a span input and a run output on the core clock ``clk``, an APB
slave on ``pclk``, and the test ports. Every transfer on the span and run
buses happens on a rising edge of ``clk`` with ``valid`` and ``ready`` both
high. The beat formats are given in the specification, under Data formats.

Top-level ports
---------------

==================  =====  =====  ===============================================
port                dir    width  function
==================  =====  =====  ===============================================
clk                 in     1      core clock, 75 MHz
rst_n               in     1      core reset, active low, asynchronous assert
span_valid          in     1      span beat valid
span_ready          out    1      span beat accepted this cycle if valid
span_data           in     64     span beat
run_valid           out    1      run beat valid
run_ready           in     1      run beat taken this cycle if valid
run_data            out    32     run beat
pclk                in     1      APB clock, 40 MHz, asynchronous to ``clk``
presetn             in     1      APB reset, active low, asynchronous assert
apb_psel            in     1      APB select
apb_penable         in     1      APB enable
apb_pwrite          in     1      APB write
apb_paddr           in     12     APB byte address
apb_pwdata          in     32     APB write data
apb_prdata          out    32     APB read data
apb_pready          out    1      APB ready
apb_pslverr         out    1      APB error
scan_en             in     1      scan shift enable, also the clock gates' test enable
test_mode           in     1      bypasses the reset synchronizers
scan_in             in     8      scan chain inputs
scan_out            out    8      scan chain outputs
==================  =====  =====  ===============================================

Span input
~~~~~~~~~~

``span_ready`` is low while the core reset is asserted and after it until the
lanes are out of reset. It is high at the eighth rising edge of ``clk`` after
``rst_n`` rises, at the latest. A beat is accepted exactly when
``span_valid`` and ``span_ready`` are both high. ``span_data`` must stay
stable while ``span_valid`` is high and ``span_ready`` low, and
``span_valid`` may fall before the beat is accepted. An end-of-tile
beat is taken like any other, but it waits in the input register, and
``span_ready`` stays low for later beats, until the previous tile's
end-of-tile run beat has left the block.

Run output
~~~~~~~~~~

``run_valid`` is low while the core reset is asserted. Once high it stays
high, with ``run_data`` stable, until the beat is taken. Every tile ends with
exactly one end-of-tile run beat, empty tiles included. Runs of a tile leave
in scanline order 0 to 31 and, within a scanline, in x order.

Lane partition ports
--------------------

``hsr_lane`` connects only to the spine. Every lane output is driven from a
register and every lane input is registered on entry, so each crossing has
one period.

==============  =====  =====  ===================================================
port            dir    width  function
==============  =====  =====  ===================================================
clk             in     1      core clock, pin at the lane's centre
rst_n           in     1      reset, active low, from spine registers, registered in the lane
scan_en         in     1      scan shift enable
test_mode       in     1      test mode
scan_in         in     2      scan chain inputs
scan_out        out    2      scan chain outputs
span_valid      in     1      span for this lane
span_eot        in     1      end of tile, to every lane in stream order
span_data       in     58     slope, depth, x_end, x_start, local line (3), tag
span_credit     out    1      one queue entry freed
rd_valid        out    1      port 1 read of a walk step
rd_addr         out    9      port 1 address
rd_data         in     64     port 1 node, depth word in 63:32, link word in 31:0
p0_valid        out    1      port 0 request
p0_write        out    1      port 0 write (1) or resolve read (0)
p0_addr         out    9      port 0 address
p0_wdata        out    64     port 0 write data, depth word in 63:32
p0_rdata        in     32     link word of a resolve read
alloc_request   out    1      asks the node port for one address
alloc_valid     in     1      an address for the lane's hand
alloc_addr      in     9      the address
run_valid       out    1      run or end-of-scanline mark
run_data        out    27     end of scanline, local line, x_end, x_start, tag
run_credit      in     1      one run buffer entry freed in the spine
step            out    1      walk step accepted this cycle
busy            out    1      five or more scanlines had work four cycles earlier
==============  =====  =====  ===================================================

``span_data`` packs ``{slope, depth, x_end, x_start, line, tag}`` from bit 57
down to bit 0, with the local line ``s div 4`` in bits 15:13. ``run_data``
packs ``{eos, line, x_end, x_start, tag}`` from bit 26 down. A run with
``eos`` set is an end-of-scanline mark and its other fields except ``line``
are zero.

A port 1 read issued with the lane's ``rd_valid`` in cycle ``t`` returns on
``rd_data`` in cycle ``t + 3``, and a port 0 read issued with ``p0_valid`` in
cycle ``t`` returns on ``p0_rdata`` in cycle ``t + 4``, each registered by the
lane at the end of that cycle. A port 0 write issued in cycle ``t`` reaches
the macro together with a port 1 read issued in cycle ``t + 1``.

The router keeps one credit for each entry of the lane's span queue and the
lane one credit for each entry of the spine's run buffer for it. Each
``alloc_request`` pulse is answered by exactly one ``alloc_valid`` pulse, in
order, after any delay.

APB registers
-------------

Accesses complete in their first access cycle (``apb_pready`` high), except
during an APB reset. ``apb_pready`` is low while ``presetn`` is low and in
access cycles that end at the first two rising edges of ``pclk`` after
``presetn`` rises, and high from the third (from the fourth if ``presetn``
rises too close to the first edge to be sampled by it). An address with
``apb_paddr[1:0]`` not zero is unmapped. ``apb_pslverr`` is high
for an unmapped address and for a write to a read-only register, which is
otherwise ignored. Reads of unmapped addresses return zero. Counters are
32 bits and wrap.

======  ============  ====  ===========  ==================================================
offset  name          type  reset        function
======  ============  ====  ===========  ==================================================
0x000   ID            RO    0x48535201   block identity and version
0x004   CTRL          RW    0x00000001   bit 0 COUNT_EN: counters count; bit 1 COUNT_CLEAR:
                                         counters held at zero. Other bits read zero.
0x008   STATUS        RO    0x00000003   bit 0 CORE_RESET: the core is in reset; bit 1
                                         CTRL_BUSY: a control transfer is pending or in flight
0x00C   SPANS         RO    0            span beats other than end of tile, malformed
                                         ones included
0x010   DROPPED       RO    0            malformed spans dropped
0x014   TILES         RO    0            end-of-tile run beats sent
0x020   STEPS0        RO    0            walk steps of lane 0
0x024   BUSY0         RO    0            busy cycles of lane 0
0x028   BUSY_STEPS0   RO    0            walk steps of lane 0 in busy cycles
0x030   STEPS1        RO    0            lane 1, as lane 0
0x034   BUSY1         RO    0
0x038   BUSY_STEPS1   RO    0
0x040   STEPS2        RO    0            lane 2, as lane 0
0x044   BUSY2         RO    0
0x048   BUSY_STEPS2   RO    0
0x050   STEPS3        RO    0            lane 3, as lane 0
0x054   BUSY3         RO    0
0x058   BUSY_STEPS3   RO    0
======  ============  ====  ===========  ==================================================

The counters from ``SPANS`` on are read from the latest snapshot that reached
the APB side. A snapshot is taken in the core as soon as the previous one has
been delivered, and a counter read returns a value that the counter held at
most 10 ``pclk`` and 6 ``clk`` cycles before the access completes. A read that
takes its data at the third rising edge of ``pclk`` after ``rst_n`` falls, or
later, reads ``STATUS.CORE_RESET`` one, and from the fourth edge every
snapshot register reads zero (an edge later if ``rst_n`` falls too close to
the first edge to be sampled by it). They are cleared then, so no snapshot
from before the reset is read after it. A write of ``CTRL`` is sent to the
core, which applies it in the first cycle in which no tile is open. A tile is
open from its first span beat, passed on or dropped, to its end-of-tile beat.
Every count of a tile follows the control word in force when the tile opened,
and ``COUNT_CLEAR`` holds a counter at zero in the same terms. If two writes
reach the core within one tile, the later one is applied. After either reset
the APB side sends its current ``CTRL`` again, and a word still in its
transfer when a core reset begins is never applied. ``STATUS.CTRL_BUSY`` is
set from a ``CTRL`` write, or from the end of either reset, until the core has
acknowledged the word. ``SPANS`` and ``DROPPED`` count a span when the span
input passes it on or drops it. ``STEPS``, ``SPANS``, ``DROPPED`` and
``TILES`` are exact for a given input; ``BUSY`` and ``BUSY_STEPS`` depend on
timing.

Where requests meet
-------------------

=======================================  ==================================================
case                                     outcome
=======================================  ==================================================
port 0 of one lane wanted by clip        the lane's request wins every cycle. The lane
writes, resolve reads, an append and a   sends a ready resolve read before queued clip writes. The
free-list read in one cycle              node port uses free cycles for an append first,
                                         then for a free-list read.
port 1 read and port 0 write of one      the macro returns undefined data. The lane patches
address in one cycle                     the read from its forwarding table, so the walk
                                         sees the written node.
append and free-list read                an append waits until no free-list read is in
                                         flight, and a free-list read waits until a
                                         granted append has set the new tail. Either
                                         order gives the same free set.
end of tile while a resolve runs         the end-of-tile beat is taken and waits in the
                                         input register, with ``span_ready`` low, until
                                         the previous tile's end-of-tile run beat has
                                         left. Spans of the new tile before it are
                                         accepted meanwhile, up to the queue credits.
spans of one scanline                    inserted in arrival order. Spans of different
                                         scanlines may be inserted in any order, which
                                         does not change any run.
run merge                                scanline 0 to 31, each from lane ``s mod 4``,
                                         then the end-of-tile beat
APB access during a core reset           counter reads return zero and
                                         ``STATUS.CORE_RESET`` one from the
                                         edges given under APB registers.
                                         ``STATUS.CTRL_BUSY`` keeps its meaning. A CTRL
                                         write is kept and sent after the reset ends.
APB access in the first cycle after      an access started in the first ``pclk`` cycle
either reset ends                        with ``presetn`` high waits with ``apb_pready``
                                         low until the synchronized release and then
                                         completes. Counter reads return zero until the
                                         first snapshot arrives, which is within 8
                                         ``pclk`` and 6 ``clk`` cycles of ``presetn``
                                         rising after an APB reset, and within 4
                                         ``pclk`` and 5 ``clk`` cycles of ``rst_n``
                                         rising after a core reset. That snapshot is
                                         loaded after the reset. ``STATUS.CORE_RESET``
                                         reads one until the core's state has passed its
                                         synchronizer, which after an APB reset is two
                                         ``pclk`` cycles after the synchronized release.
span beat in the first cycle after the   not accepted until ``span_ready`` rises (see
core reset ends                          Span input)
=======================================  ==================================================
