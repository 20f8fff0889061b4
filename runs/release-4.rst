release-4: make signoff from a clean checkout, with the lane resized and the top's grid, ports and hold changed
==============================================================================================================

A fresh clone of commit 42dd484 in an empty build folder started ``make -j 3
signoff FLOW_THREADS=6 SIGNOFF_JOBS=3 SIGNOFF_TOP_JOBS=10`` on the 15-core
machine. A first start at commit 05d7756 was stopped after eight minutes,
while the partitions were at global routing, to take the port feed buffers
and the top's hold margin of commit 42dd484; that start decided nothing.

The top's global route at a hold margin of 25 ps went wrong (below), so its
run was stopped before detailed routing. The clone was brought to commit
bde2623, which changes only the top's hold margin back to 10 ps among the
files that the build reads (the other files that changed since 42dd484 are
the routed repair's fallback, which the partitions' repair did not reach,
the B0 script's same fallback, documents and records). The partitions'
final files were touched so that make would not take the new repair
scripts as a reason to rebuild them, the top's results from the tree step
on were removed, and the top was built again from its placement with make
-f flow/flow.mk tile-final beside the running make.

Partitions
----------

Both partitions went from RTL to GDS in the run and ``signoff`` passed every
check on them, each with its own record in runs/signoff.csv:

.. list-table::
   :header-rows: 1

   * - figure
     - spmm_lane
     - spmm_merger
   * - verdict
     - SIGNOFF PASS (27 passed)
     - SIGNOFF PASS (27 passed)
   * - cells at synthesis / placed
     - 21,479 / 27,736
     - 19,125 / 23,745
   * - utilization
     - 53.70% (54%)
     - 52.44% (53%)
   * - setup, worst mode and corner
     - +45.7 ps
     - +17.6 ps
   * - hold, worst mode and corner
     - +12.6 ps (fast corner)
     - +5.7 ps
   * - power on the bench workload
     - 26.3 mW
     - 69.1 mW
   * - static IR drop
     - 0.41%
     - 0.36%
   * - router violations, DRC
     - 0, 0
     - 0, 0

The lane's core is 10 rows taller than in release-3 (97.2 x 129.06 um). Its
hold repairs added 19 buffers after the tree and 261 at global route (51 and
451 in release-3), the detailed route ended with 0 violations, and the
routed repair found no miss on the extraction (setup +45.7 ps, hold
+16.9 ps in the flow's own two-corner view) and changed nothing. The
merger's inputs were those of release-3, and it came out the same: its
routed repair added 45 cells, resized 4 and routed 173 nets again with the
other wires kept, 640 violations in the first pass and 0 in the fifth, in
1,137 s.

The top at a hold margin of 25 ps
---------------------------------

Commit 42dd484 raised the top's hold margin from 10 to 25 ps, since flat
timing of release-3 read hold 14 ps worse at the lanes' lend pins than the
top's sign-off. At global route the repair then added about 1,900 more hold
buffers than in release-3 (5,905 hold cells against 3,994), most of them on
the input stream's ports, and the last global route took a net of the input
stream's decode round lane 0::

    _11139_/Y (NAND2x1)  77.91 fF  853.71 ps slew
    _11141_/Y (OA211x2)  1227.27 ps   (the wire between them)
    u_stream_in.ld_data[0]$_DFF_P_/D   -1008.36 ps slack (the flow's view)

The two cells stand 40 um apart, at (5.2, 171.7) and (12.9, 204.7) um, in
the 6.5 um strip between the die's west edge and lane 0; the net's guides
ran south to y = 69 um, east to x = 106 um, north past lane 0 and back
west. The run was stopped and the margin set back to 10 ps (commit
bde2623). Flat timing's hold at the lend pins stays an open item.

The top at a hold margin of 10 ps
---------------------------------

Built again from its placement (commit bde2623), the top placed eight port
feed buffers (u_lane0/scan_en and the lanes' scan pins), routed globally
with no overflow and detailed-routed to 0 violations. The flow's own view at
the end of global routing read setup -258.5 ps and hold -48.8 ps, on the
lanes' scan inputs and on axil_clk paths that the flow times with both
corners in one session; sign-off, one corner at a time, read these:

.. list-table::
   :header-rows: 1

   * - check
     - release-3
     - release-4
   * - verdict
     - SIGNOFF FAIL, 22 passed
     - SIGNOFF FAIL, 24 passed
   * - setup, register paths
     - every path met
     - -16.4 ps at the slow corner in func, scan_in[6] to u_lane2/scan_in[3] (1 endpoint)
   * - hold
     - +4.2 ps
     - -3.8 ps in shift at the slow corner (13 endpoints, s_axil_wdata[21] to u_regfile.wdata_q[21]), -2.3 ps at the fast corner (4 endpoints, the input stream's scan path)
   * - output budgets
     - -68.9 ps, u_lane2/scan_out[2] to scan_out[4]
     - -42.5 ps, u_merger/scan_out[0] to scan_out[0] (4 endpoints)
   * - slew
     - 22 pins, worst 633.7 ps
     - 22 pins, worst place3967/A at 651.6 ps
   * - static IR drop
     - 2.99% on VSS
     - 0.62% on VDD, 0.51% on VSS
   * - DRC
     - 79 markers of M7.W.2
     - none
   * - LVS, routing, equivalence, bench, mutants, clocks
     - pass
     - pass
   * - power of the top's own cells
     - not recorded here
     - 3.48 mW

The IR and DRC checks failed only on their pending rows of release-3,
which nothing fails under any more; the rows have been removed. The levels
check was open: running the top's make target made the flow stream the
partitions' GDS files again (their final files had been touched, see
above), and the partitions' sign-off runs had judged the files before that.
The layout is the same, but the files differ in their time stamps, so the
partitions were signed off again with ``signoff run --release``.

The slew misses sit on nets from the south-edge ports (resets, scan_en) up
to the lanes and the north strip: place3968 at (223.1, 3.0) um drives
place3967 at (223.6, 115.3) um across the merger in one span, a BUFx3 on
about 110 um of wire. The placement's repair put buffers at both ends but
can place none over the merger. The output-budget miss moved from lane 2's
scan output, which now has a feed buffer at its pin, to the merger's, whose
port buffers stand beside the merger and drive the wire to the south edge.

A trial of the routed repair (flow/scripts/eco.tcl) on a copy of this top,
outside the run, found on its extraction setup -114.3 ps and hold -54.6 ps
in the flow's two-corner view, added 32 cells, resized 7 and routed 117 nets
again with the other wires kept: 1,309 violations after the first pass and
1,183 at 30% of the second. It was stopped there for want of time; the top
has no repair stage on its routed database yet.

Own checks
----------

make own-checks ran after the levels in make's run. Every check passed but
flat timing:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - check-utilization
     - lane 53.70% (54%), merger 52.44% (53%), channels 12.000 and 11.976 um: pass
   * - check-slvt
     - 0% SLVT at every level and in the tile (151,574 cells): pass
   * - idle-power
     - 13.08% (6.65 mW idle against 50.87 mW load, typical corner): pass
   * - scan-shift
     - lane 1,298 to 1,299, merger 958 to 959, top 3,317 to 3,894 flops a chain, every chain flushed: pass
   * - xcheck
     - 28 control outputs known in all 512 cycles after reset: pass
   * - trace-compare
     - all 10,538 cycles match the trial RTL: pass
   * - flat-timing
     - func: setup -116.6 ps at the slow corner (scan_in[6] into lane 2's first scan flop, 234.9 ps of it in the top's wire round the merger), hold -9.1 ps at the fast corner (TNS -364.9 ps, the lend staging into the lanes' lend ports); shift: hold -1.5 ps at the fast corner: FAIL

B0 lane and tile
----------------

make's run built the B0 lane with the patch script of commit 42dd484. The
detailed router, with the base lane's wires kept, reached 1,345 and then 420
violations and stopped in its third pass on DRT-1231 (a pin without an
access point); the script then routed the whole patched lane globally again,
and the flow's detailed route step took it to 0 violations. The patch's
gates, copied from the B0 netlist unsized, missed setup by 278.6 ps at a
group-queue clock gate's enable, and the frozen check failed on a flop's
name in the exceptions and on the 60 swept gates, which it counts::

    FAIL  frozen       4 of 7 items passed
    FAIL  slack        35 of 36 items passed
    SIGNOFF FAIL spmm_lane_b0 (not signed off): 27 passed; failed: frozen, slack

Commit cd9ce0e sizes the patch's cells and buffers its nets on placement
estimates with every base cell held (-285.7 to +1.5 ps with 33 buffers and
33 resized cells on the estimate), and commit 252ce95 names the flop and the
swept gates under the exceptions. make lane-b0 at commit cd9ce0e then built
the B0 lane again from the clone's base lane, in a folder of its own
(with the kept wires 1,873 and 433 violations, then the same stop on
DRT-1231; in the flow's route step 6,622, 744, 356, 13, 4, 4 and 0), and its results replaced the clone's B0 lane.

.. list-table::
   :header-rows: 1

   * - figure
     - B0 lane
   * - cells added / removed / resized / moved
     - 110 / 60 / 0 / 0 (of 400 allowed added or moved)
   * - nets routed again
     - 28,142, every net (the flow's route step)
   * - setup, sign-off
     - -18.7 ps at the slow corner in func, u_group_queue.count[0] to u_lend_port.le_rsp_group_o[24], 20 of 10,754 endpoints
   * - frozen (ports, clock tree, placement, pins, pin order, outline)
     - pass
   * - idle power, tile with the B0 lane
     - 13.09% (make idle-power-b0), against 13.08% on A0
   * - B0 tile (the A0 top with the B0 lane), sign-off
     - SIGNOFF FAIL, 26 passed: slack and electrical as the A0 top (setup -22.9 ps at scan_in[6] to u_lane2/scan_in[3]), levels (no run of spmm_lane judged the B0 GDS), frozen (ERROR: frozen.start is the final layout itself)

The B0 tile's configuration then lost its [frozen] table, since its top is
the A0 top's own database, and names the B0 lane's run as the lane's
report; that configuration has not been run.

Release runs
------------

After make's run, ``signoff run --release`` ran on each level in the clone:

.. list-table::
   :header-rows: 1

   * - level
     - outcome
   * - spmm_lane
     - SIGNOFF PASS, 28 passed
   * - spmm_merger
     - SIGNOFF PASS, 28 passed
   * - spmm_tile
     - SIGNOFF FAIL, 25 passed; failed: drc and levels (their pending rows of this run's start, which nothing fails under), slack, electrical, record (power_mw 177.74 against 3.4791 recorded: the top's first run had counted its own cells only, because the partitions' runs had not judged their present GDS)
   * - spmm_lane_b0
     - SIGNOFF FAIL, 29 passed; failed: slack (setup -18.7 ps on 20 endpoints)
   * - spmm_tile_b0
     - not run; its sign-off run above ended FAIL

The top was then signed off once more with --record, so that runs/signoff.csv
holds its power with the partitions counted (177.74 mW). That run ended
SIGNOFF FAIL, 25 passed: drc and levels failed only on the two pending rows
that it read at its start, which nothing fails under and which have since
been removed; slack and electrical were open on their rows. With the rows as
committed, everything that fails at the top stands on the pending list.

runs/signoff.csv holds the figures of these --record runs: spmm_lane and
spmm_merger from make's run, spmm_tile from this last run, spmm_lane_b0
from the run on the B0 lane of commit cd9ce0e, and spmm_tile_b0 from its
FAIL run (whose power, 72.55 mW, leaves out the B0 lanes, since their own
run failed).

Hand-off
--------

make -j 2 handoff HANDOFF_RUN=release-4 in the clone built the views of both
revisions into build/handoff/a0 and build/handoff/b0, 26 files each, listed
with their checksums and sources in each MANIFEST.
