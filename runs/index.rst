Runs
====

Each run is named by its record. Timing is at the slow corner (ss, 1.60 V,
100 C) with 5% OCV, 0.4 ns setup and 0.05 ns hold uncertainty and ideal
clocks; hold is at the fast corner before any clock tree, so it is not yet
meaningful. "GR" figures use trial global-route parasitics. Area is the
placed cell area including taps and repair buffers, and macros at the top.
DRC is not counted before routing.

=====  ===========  ===========  =========  =========  ==========  ===========  ========  ===  ============  ==========================
run    level        stage        WNS (ns)   TNS (ns)   GR WNS      hold WNS     overflow  DRC  area (um2)    record
=====  ===========  ===========  =========  =========  ==========  ===========  ========  ===  ============  ==========================
q1     hsr_lane     synthesis    n/a        n/a        n/a         n/a          n/a       n/a  166,082       runs/queue_depth.rst
p1     hsr_lane     placement    -0.007     -0.007     not run     -0.111       not run   n/a  219,412       runs/placement.rst
p2     hsr_lane     placement    +1.006     0          +0.622      -0.093       0         n/a  196,854       runs/placement.rst
p2     manatee_hsr  placement    +1.026     0          +0.475      +0.155       206       n/a  3,899,801     runs/placement.rst
p3     hsr_lane     placement    +1.022     0          +0.581      -0.095       0         n/a  197,584       runs/placement.rst
p3     manatee_hsr  placement    +0.842     0          +0.113      +0.161       216       n/a  3,960,570     runs/placement.rst
=====  ===========  ===========  =========  =========  ==========  ===========  ========  ===  ============  ==========================
