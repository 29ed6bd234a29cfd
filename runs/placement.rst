Runs p1 to p3: first placements at full size
============================================

p1: lane with a 16-entry span queue
-----------------------------------

The first placement of the whole lane (26,216 cells after synthesis, outline
750 x 460 um) reached 69% utilization after repair and missed setup by 7 ps:

.. code-block:: none

   level hsr_lane
   setup wns -0.007 ns
   setup tns -0.007 ns
   Design area 219412 um^2 69% utilization.

The utilization was the problem, not the logic depth: the lane started at
58% against the planned 50%, and repair added another 11 points. The span
queue was cut to eight entries (run q1), which removed 526 flops.

p2: eight-entry queue
---------------------

With 24,112 cells the lane started at 52.0% in the same outline and met
setup with a margin of 1.0 ns after placement and 0.62 ns with trial
global-route parasitics, without overflow. The top placed with +1.03 ns.
Global routing at the top overflowed on 206 edges, all on ``clk`` where it
reaches the lanes' clock pins at their centres: the lane abstract leaves only
met5 over a lane, and no tree exists yet to bring the clock down there.

p3: lane outline 750 x 480 um, supplies of added cells
------------------------------------------------------

The lane was made 20 um taller to start at 49.8%, and the lanes' row at the
top still ends 10 um inside the core. The supply check added to the floorplan
script then found 4,020 supply pins unconnected in the lane's globally placed
database, all on cells added by placement buffering, scan stitching and
repair:

.. code-block:: none

   unconnected supply pins 4020
   FAIL 4020 supply pins are unconnected, such as place1300/VGND

Every stage that adds cells now ends with ``global_connect``, and the check
passes at both levels. Timing moved little (lane +1.022 ns, top +0.842 ns
placed). The top's trial global route still overflows on ``clk`` (216
edges).

p4: port 0 order in the lane
----------------------------

The lane was changed to leave port 0 free one cycle in four and to send
resolve reads first. Synthesis then gave 24,666 cells (50.3% starting
utilization). Setup after placement improved to +1.200 ns, but with trial
global-route parasitics the lane misses by 0.422 ns (TNS -2.684 ns), against
+0.581 ns in p3. The paths have not been read yet; the miss is within the
5% of the period allowed at this stage. The top placed with +0.831 ns.

Not checked in these runs: hold with a clock tree, routing, DRC, antennas
and every sign-off check that needs a routed layout.
