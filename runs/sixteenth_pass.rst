Run s14: antennas judged by what the layout holds
==================================================

Release 1.2's GDS breaks the kit's antenna rule at both levels: 180 partial
nets over their bound at the top and 12 in the lane, measured on a clean
build of ``8b69240`` with the cells' and macros' own layout. Run s13 (the
record of run s13) found the cause on the rebuilt lane: the kit's cell LEF
gives the ``diode_2`` pin a gate area as large as its diffusion, so every
antenna repair of the flow and sign-off's ``antenna`` check counted each
diode as gate. This record gives the mend, its figures and run s14, which
lays out both levels with it from an empty build folder.

The mend
--------

``flow/kit_lef.py`` writes the run-time copies of the kit's abstracts that
every stage reads (``build/kit/``): the cells' LEF without the diode's gate
area (one line of 437 cells' pins), and the SRAM's LEF with 0.06 um2 of gate
area on each of its 59 inputs, as before. ``tests/test_kit_lef.py`` checks
both copies and that the script stops on a LEF that needs no change or
cannot be read; with the diode's line left in, four of its seven tests fail.
Sign-off's ``antenna`` check reads the pins' areas from the final database,
so it now judges the diode as the flow does.

Each antenna round after the detailed route, at both levels, first gives a
buffer beside its worst pin to each net that would need more diodes than
the level allows (``flow/antenna_buffers.tcl``; one in the lane and four at
the top, ``flow/settings/<level>/antennas.tcl``), since one diode raises a
bound by only 174. The settings stand in a file of their own, read only by
the antenna rounds and the stages after them, so that a level's global and
detailed route are not redone for them.

``scripts/antenna_probe/probe.tcl`` gives a macro input 1,000 um2 of
partial metal side area on met3, another a gate area on met4 only, and
routes 100 um of met3 to each. ``check_antennas`` gives every input the
same ratio on met3, 1,275.56 against 400: it reads neither a pin's partial
metal areas nor the layer of its gate area. The lane's abstract therefore
cannot carry its own wires behind a pin to the top. It now withholds the
diffusion of an output whose wires inside the lane rise above its pin's
layer, since ``check_antennas`` would count it on the pin's layer too. On
run s13's routed lane, 33 of 119 outputs are such, among them
``p0_addr[0]``, whose met2 pin is joined to its driver through met4.

A lane with its wires bounded (run s14a)
----------------------------------------

The first mend also bounded every wire of the lane from a driver to its
loads at 200 um in repair: within 200 um a driver's or one diode's
diffusion brings the smallest gate's partial net on met3 or met4 under its
bound (205 to 218 um at 0.126 um2). On run s13's route, 665 of 25,269
signal nets spanned more than 200 um. ``make THREADS=12 lane`` started at
00:31 on 28 December in the working tree at ``8fee1ff``:

====================  ============  ============  ============  ============
stage                 setup, slow   hold, fast    cell area     hold buffers
====================  ============  ============  ============  ============
clock tree            +0.864 ns     +0.089 ns     220,891 um2   339, 1.54%
global route          +0.018 ns     +0.064 ns     221,809 um2   368, 1.66%
====================  ============  ============  ============  ============

Repair inserted 806 buffers on 548 nets (+4.8% of cell area). Global route
had no overflow and put 173 pins over their bound on its guides, which took
170 diodes, and left 10 nets over their bound. The detailed route did not
converge as run s13's had. Its violations after each iteration, against
run s13's:

=========  ==========  ==========
iteration  run s14a    run s13
=========  ==========  ==========
0          20,058      18,242
1          13,267      11,364
2          12,527      11,265
3          4,853       4,235
4          2,845       1,535
5          1,899       825
6          1,542       589
7          1,422       529
8          1,367       438
9          1,315       400
10         1,196       333
11         1,053       201
12         800         183
13         (stopped)   168
=========  ==========  ==========

Most were met1 shorts (775 of 1,196 after iteration 10), and iterations 9
to 12 took 15 to 36 minutes each. The run was stopped at 04:24 after 3 h 37
min of detailed route, with 800 violations left, and the bound was taken
out; the buffers of the antenna rounds stand in for it.

Run s14
-------

``make THREADS=4 hsr_lane-detail_route`` started at 03:59 in a clone at
``7fa1984`` with the bound taken out, which is what every stage from
synthesis to detailed route reads at the commit that takes it out. Its
placement, tree and global route repeat run s13's (the diode's gate area
plays no part before the first diode is placed):

====================  ============  ============  ============  ============
stage                 setup, slow   hold, fast    cell area     hold buffers
====================  ============  ============  ============  ============
clock tree            +0.791 ns     +0.084 ns     213,226 um2   401, 1.88%
global route          +0.072 ns     +0.081 ns     214,213 um2   434, 2.03%
====================  ============  ============  ============  ============

Global route placed 189 diodes, as in run s13, and left 25 nets over their
bound where run s13's check, counting each diode as gate, had found fewer.
The detailed route began at 18,242 violations and had 46 after its
seventeenth iteration at 06:12, as in run s13 iteration for iteration, when
the working session ended it. Its stages from the antenna rounds on, and
the top, are still to run.

Release 1.2's lane, finished again
----------------------------------

So that the own check can be run on release 1.2's final lane, a clone at
``8b69240`` takes run s13's detailed route, which is release 1.2's, through
the ECO, the last repair stage, the final stage and the views at four
threads. Its first ECO round repeated run s11's: 60 changed cells and a
start at +0.230 ns of setup and +0.016 ns of hold. It ended at +0.277 ns and
+0.023 ns, with no router violation and 3 nets over their bound as
``check_antennas`` judges them, after four hours (00:36 to 05:11), most of
them in a route that held one violation through 30 iterations. The second
round was stopped in its route at 05:21, to leave the cores to run s14's
detailed route, so release 1.2's final lane has not been measured yet.

A trial of the top
------------------

Whether the top should bound its wires as the lane does was judged at
global route, in scratch folders, on lane views written from run s14's
globally routed lane (``flow/abstract.tcl`` with placement parasitics), at
two and three threads:

================================  ==============  ==============
figure                            as the flow is  wires at 200 um
================================  ==============  ==============
repair's buffers                  266 on 179      5,209 on 1,986
setup at the clock tree           +0.692 ns       -1.177 ns
setup at global route             +0.431 ns       +0.287 ns
hold at global route, fast        +0.080 ns       -0.142 ns
diodes of ``repair_antennas``     6,385           682
jumpers of ``repair_antennas``    1,924           1,123
nets over their bound after       671             482
================================  ==============  ==============

The bound buffered the run and span wires between the lanes and the south
band every 200 um, beyond the repeaters that the top plans for them
(``run_data[23]_reg/D`` at -1.125 ns before the tree's repair), and still
left most nets over their bound after the stage, since those come from
the timing repair after the antenna repair. The top keeps no bound on its
wires: its antenna repairs at global route, after the detailed route and
on the GDS take the nets.

The same trial top went on through the detailed route (no violation, 599
nets over their bound) and the flow's three antenna rounds, which placed
4,823, 2,230 and 857 diodes (26 to a net in the third round) and left 6
nets, 5 after the met1 lift: with the diode counted as its layout holds
it, diodes alone mend such nets only by the dozen. One round with the
antenna buffers (``flow/antenna_buffers.tcl``, at most four diodes a net)
on the same routed database:

=====================  ==============  ==============
figure                 diodes only     with buffers
=====================  ==============  ==============
buffers                0               280
diodes                 4,823           1,713
nets left after route  160             129
setup after route      +0.530 ns       +0.387 ns
hold after route       +0.068 ns       +0.068 ns
cell area              313,359 um2     310,097 um2
=====================  ==============  ==============

33 of the 280 nets were still over their bound with a ``buf_16``, and 9
worst pins had no gap within 100 um. The route of that round stopped twice
on reset pins without an access point (DRT-1231), as ECO rounds have done,
and its retries routed those nets anew.

