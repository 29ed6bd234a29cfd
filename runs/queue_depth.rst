Run q1: sizing the span queue
=============================

The first synthesis of the whole lane, with the flow's own synthesis script
(delay-mapped adders, no area recovery), gave far more cells than the planned
15,000. ``QUEUE_DEPTH`` was therefore set from three trial syntheses of
``hsr_lane`` and the testbench run on each, as the plan asks.

=============  ===========  ============  =====  ===========  ==============
QUEUE_DEPTH    lane cells   cell area     flops  workload     five_lines
                            (um2)                steps/cycle  steps/cycle
=============  ===========  ============  =====  ===========  ==============
8              24,112       166,082       3,363  0.990        0.949
12             25,322       177,503       n/r    0.996        0.963
16             26,216       184,570       3,889  0.998        0.976
=============  ===========  ============  =====  ===========  ==============

Cells are yosys's count after mapping (``build/hsr_lane/reports/synth_stat.txt``),
before scan replacement, taps and repair. The step rates are the testbench's
``FIGURE`` lines from ``signoff run signoff/manatee_hsr.toml --only bench`` on
the same RTL. n/r: not recorded.

Depth 8 comes nearest the planned 15,000 cells and is the setting. It costs
0.008 of the workload's step rate, which misses the target of 1.0 at every
depth. The lane still has 24,000 cells, 60% over the estimate. Most of the
excess is the forwarding table (16 entries of 73 bits), the clip pipeline's
registers and the delay-mapped adders of the five depth evaluations. The
lane outline is sized from this count (see the run table).
