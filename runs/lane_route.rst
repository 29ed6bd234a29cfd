Runs r1 and r2: the lane's clock tree and routing
=================================================

r1 built the lane's clock tree from its centre pin, repaired hold at the fast
corner, routed globally and in detail, and repaired antennas. The detailed
router reached zero violations after about 33 iterations (68 minutes on 8
threads); 22 antenna nets then took 66 diodes and a second route, and one
more net a third. The result had no router violation and no antenna net,
with 949,053 um of wire. The stage then stopped in its own summary code
after writing the database, and the final stage (fill, supplies, GDS) was
not run.

The clock tree of r1 spread the registers from 2.32 to 3.41 ns at the slow
corner, and 181 registers on port paths stood more than 0.3 ns from the
mean (worst 0.58 ns), which the sign-off clock check does not allow. r2
clusters automatically and adds buffers after the clock gates whose
registers arrive early (140 of them), which narrows the spread to 2.93 to
3.37 ns at the slow corner and 1.14 to 1.32 ns at the fast one. The worst
port register is then 0.264 ns from the mean. The balance buffers delay the
registers but not the gates, so one clock-gating check now fails by 19 ps
at global route (the enable of ``u_clipper.u_s6_gate``); the next path has
+0.378 ns.

The global-route layer adjustments of 0.6, 0.45, 0.2 and 0.15 on met1 to
met4 overflowed on 394 edges after the tree and hold buffers; 0.45, 0.35,
0.1 and 0.1 routed without overflow. Antenna repair after timing repair
cost 0.9 ns of setup, so the stage now repairs antennas first.

Not run: the detailed route of r2, fill, the GDS, extraction-based timing
and every sign-off check of the routed lane.
