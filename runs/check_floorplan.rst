Floorplan check on a database without scan flops
================================================

``scripts/check_floorplan.tcl`` holds a placed database and the flow's
settings to the floorplan and scan targets. It was run once on a database
from before scan replacement, the lane's tap stage, to see it fail:

.. code-block:: none

   LEVEL=hsr_lane DATABASE=build/hsr_lane/4_tap.odb \
     openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

It printed the following and exited with status 1:

.. code-block:: none

   utilization 56.9%, limit 70.0%
   cells in sram gaps 0 of 29261
   flops without scan 3703
   FAIL 3703 flops have no scan input, such as _41544_
   check_floorplan hsr_lane: 1 failures

The same command on ``build/hsr_lane/6_global_place.odb`` passes with a
placed utilization of 67.1% and no flop without scan. CI runs it through
``make check-hsr_lane``.

The first run on the top's globally placed database failed on its own
settings: ``place_macro`` had snapped the lanes to the site grid (u_lane0 at
x 50.6, planned 50.0) and moved the srams off their lanes' centres, and rows
that straddled the edge of the lane band held taps. The floorplan now sets
macro locations through the database and removes every row that touches the
band. The top is judged after detailed placement, because cells that global
placement has not yet legalized can still lie over a macro.
