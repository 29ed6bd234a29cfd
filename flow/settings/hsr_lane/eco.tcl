# Clock buffers whose registers see more slew than this at the slow
# corner take clkbuf_16 (ns). About 125 ps at the typical corner, where
# sign-off allows 150; the leaves' clkbuf_4 reached 395 ps in run s9.
set eco_clock_sink_slew_limit 0.2
