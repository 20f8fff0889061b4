top-2: the core reset's far loads and hold repair at global route
==================================================================

Run top-1 left the top with the core reset missing setup on the global
routes (-405.3 ps at the divider, -134.6 ps at the lend staging) and no hold
repair after the tree's. This development run (w4) placed the top again
with the partitions' views of run release-1 and the RTL of commit dc004e8,
at four threads, and took it through the tree. Its global-route stage
failed in the new hold repair, which was then tried on a copy of run w2's
global routes. The top was not routed, and the machine that held the run's
databases was replaced before this record was written, so the figures below
are the ones read during the run.

Cause
-----

The reset of the core chain's second flop (u_clocking.core_stage2_q) has 347
endpoints. Placement put the flop among most of them in the north strip,
and its buffer tree reached the divider at the clock pin under the merger
and the three lend stages in the channels over 250 um of routing, with
stages of up to 160 ps.

Fixes
-----

- The divider and each lend stage take their reset from a copy of the
  chain's second flop (divider_rst_q, lend_rst_q), fed from its first flop,
  so every copy releases in the same cycle (commit dc004e8). Synthesis keeps
  all four copies. The loop trace comparison, the four-state check and the
  tile's lock, design, bench and coverage checks pass on this RTL. The
  mutant draw left one new survivor (lend stage 0's copy stuck inactive),
  listed in the specification's surviving mutants.
- Hold is repaired at global route on the routes' parasitics (commit
  f1fa11e), see below.

Figures
-------

At the tree step of run w4 setup was +3.5 ps at the slow corner and the
worst hold -94.5 ps on the register file's scan inputs on the AXI4-Lite
clock, a figure of the flow's two-corner session with a generated clock
(closing notes of the sign-off command); sign-off reads one corner at a
time. Reloaded alone, the tree's database had 2,476 hold misses at the
fast corner, most on the drain from the merger into the output buffer::

    endpoints   group
        1,949   u_out_buffer, from u_merger/dr_data to entry_data_q/D, -64 ps
          267   u_stream_in
          188   u_lend_stage2

The merger's clock pin is reached at 112 ps at the fast corner, its
clock-to-output on dr_data is 272 ps and the output buffer captures at
444 ps, so each drain bit needs about 60 ps of delay. The tree's own hold
repair had put 1,561 of its 2,950 hold buffers on the output buffer's scan
inputs, and one more repair on the reloaded database mended the D inputs
(TNS -94,906 to -229 ps).

Failed on the way
-----------------

The global-route stage of run w4 stopped in the new hold repair with
GRT-0232: with the routes' parasitics loaded, the resizer updates the routes
after each change, as in run top-1. On a copy of run w2's global routes the
routes' parasitics were written to a SPEF, the estimate switched to
placement (which ends the updates) and the SPEF read over it. The slacks
then matched the global route's (-116.1 ps hold, -400.0 ps setup), and one
call of the hold repair ran without a router error on 2,496 endpoints with
1,099 buffers, from -115.5 ps to -60.7 ps. The stage now repeats the call
while it gains, up to three times.

Partitions at global route
--------------------------

A clean clone of commit 70476b2 (run c3) took both partitions to global
route with less of M2 and M3 for the global router. The lane's M2 demand fell
from 71.7k to 58.3k tracks (36% of the smaller capacity, against 29% of the
full one), and M5 rose from 7.8% to 13.3%; the merger's M2 stood at 46.7%.
The detailed router's first pass ran at about the speed of run closure-2's
(half of it in 11 min 53 s on the lane, against 12 min 59 s). The run was
stopped with the machine, in detailed routing.

Power grid
----------

On the routed top of run release-1 a macro grid of its own over each
partition, with M7 straps at the 10.8 um pitch and a VDD and VSS pair over
each supply pin's centre, read 2.94% on VDD at the merger (220.08, 39.08)
and passed on VSS, against 2.41% and 2.98% with the grid of run top-1. The
analysis injects about 10 mA at the centre of each of the merger's M6 pin
shapes, and the current map shows the path from M6 through V6 cuts of
8.2 ohm to M7 (0.401 ohm a square) and M8. The grid was not adopted, and the
top's grid script is unchanged.
