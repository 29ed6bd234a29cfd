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
p4     hsr_lane     placement    +1.200     0          -0.422      -0.091       0         n/a  200,091       runs/placement.rst
p4     manatee_hsr  placement    +0.831     0          +0.238      +0.164       213       n/a  3,960,830     runs/placement.rst
=====  ===========  ===========  =========  =========  ==========  ===========  ========  ===  ============  ==========================

Routing of the lane (run r1, record runs/lane_route.rst). Timing at global
route is with its parasitics, and the routed figures are the router's own.

=====  ===========  ============  =========  =========  ===========  ========  ===  ==================
run    level        stage         WNS (ns)   TNS (ns)   hold WNS     overflow  DRC  hold buffers
=====  ===========  ============  =========  =========  ===========  ========  ===  ==================
r1     hsr_lane     clock tree    +0.460     0          +0.084       n/a       n/a  409, 1.89% of area
r1     hsr_lane     global route  +0.184     0          +0.100       0         n/a  502, 2.29%
r1     hsr_lane     detail route  not timed  not timed  not timed    n/a       0    502, 2.29%
r2     hsr_lane     clock tree    +0.656     0          +0.082       n/a       n/a  569, 2.61%
r2     hsr_lane     global route  -0.019     -0.019     +0.100       0         n/a  606, 2.75%
=====  ===========  ============  =========  =========  ===========  ========  ===  ==================
