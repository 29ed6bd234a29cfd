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

The lane's repair bounds every wire from a driver to its loads at 200 um
(``flow/settings/hsr_lane/place.tcl``), within which a driver's or one
diode's diffusion brings the smallest gate's partial net on met3 or met4
under its bound (the specification, Antennas). On run s13's route, 665 of
25,269 signal nets spanned more than 200 um.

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

Run s14
-------

``make THREADS=12 lane`` started at 00:31 on 28 December in the working
tree, with ``build/`` linked to an empty folder but for run s13's
databases, which every stage replaced. The detailed router runs at eight
threads in every session (``route_threads``), as in earlier runs.

The lane's stages through global route:

====================  ============  ============  ============  ============
stage                 setup, slow   hold, fast    cell area     hold buffers
====================  ============  ============  ============  ============
clock tree            +0.864 ns     +0.089 ns     220,891 um2   339, 1.54%
global route          +0.018 ns     +0.064 ns     221,809 um2   368, 1.66%
====================  ============  ============  ============  ============

Repair inserted 806 buffers on the 548 nets longer than 200 um (+4.8% of
cell area). Global route had no overflow. Its check found 173 pins over
their bound on the guides, which took 170 diodes in the rows' gaps (one
pin, ``_25915_/B1``, had no gap within 40 um), and left 10 nets over their
bound.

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
