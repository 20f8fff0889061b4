Runs
====

One row for each run that decided something. Timing is at the slow corner
with ideal clocks until the clock tree is built; hold is at the fast corner.
Area is the standard-cell area without taps and macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
   * - place-0
     - e145d7e
     - spmm_tile
     - detailed placement
     - -277.2
     - -3,257
     - +5.1
     - not routed
     - not run
     - not recorded
   * - place-0
     - e145d7e
     - spmm_merger
     - trial global route
     - not recorded
     - not recorded
     - not recorded
     - 21,767
     - not run
     - not recorded
   * - place-1
     - 9ec2dc4
     - spmm_lane
     - detailed placement, trial global route
     - +0.9
     - 0
     - -5.6
     - 0
     - not run
     - 3,068 at synthesis
   * - place-1
     - 9ec2dc4
     - spmm_merger
     - detailed placement, trial global route
     - +2.3
     - 0
     - -6.3
     - 948
     - not run
     - 2,650 at synthesis
   * - place-1
     - 9ec2dc4
     - spmm_tile
     - detailed placement, trial global route
     - +8.6
     - 0
     - +5.2
     - 0
     - not run
     - 1,749 at synthesis
   * - place-2
     - 79b8fc2
     - spmm_lane
     - detailed placement, trial global route
     - +3.5
     - 0
     - -6.4
     - 0
     - not run
     - not recorded
   * - place-2
     - 79b8fc2
     - spmm_merger
     - detailed placement, trial global route
     - +6.6
     - 0
     - not recorded
     - 0
     - not run
     - not recorded
   * - place-2
     - bd5d4cc
     - spmm_tile
     - detailed placement
     - +9.4
     - 0
     - not recorded
     - not run
     - not run
     - not recorded
   * - place-2
     - 79b8fc2
     - spmm_tile
     - detailed placement, macros on the track grid
     - -5.6
     - -5.6
     - +5.0
     - not run
     - not run
     - not recorded
   * - route-1
     - 5a32233
     - spmm_lane
     - GDS, whole sign-off run
     - -29.3
     - -31.6
     - +3.8
     - 0
     - 0 router violations; signoff drc see route-1
     - see route-1
   * - route-1
     - 5a32233
     - spmm_merger
     - GDS, whole sign-off run
     - -16.9
     - -216.5
     - +5.8
     - 0
     - 0 router violations; signoff drc passes
     - 3,432
   * - route-1
     - b26fa08
     - spmm_tile
     - GDS, sign-off run in three parts
     - -138.9
     - -737.6
     - -48.8
     - 0
     - 0 router violations; signoff drc see route-1
     - see route-1
   * - eco-0
     - b941605
     - spmm_lane
     - timing repair on route-1's routed database, stopped in rerouting
     - -29.1 before, +5.6 after repair, not routed
     - -35.9 before
     - +2.9 before
     - not run
     - stopped
     - not recorded
   * - release-1
     - ccf7fc1
     - spmm_lane
     - GDS, whole sign-off run, from a clean checkout
     - -16.1
     - -53.5
     - +0.6
     - 0
     - 0 router violations; signoff drc passes
     - 4,003
   * - release-1
     - ccf7fc1
     - spmm_merger
     - GDS, whole sign-off run, from a clean checkout
     - -20.6
     - -183.2
     - +4.0
     - 0
     - 0 router violations; signoff drc passes
     - 3,394
   * - release-1
     - ccf7fc1
     - spmm_tile
     - GDS, whole sign-off run, from a clean checkout
     - -261.4
     - -396.5
     - -61.4
     - 0
     - 0 router violations; signoff drc passes
     - not recorded
   * - closure-2
     - landed in 5f1d9b1
     - spmm_lane
     - GDS, timing and layout groups of signoff, without the repair stage
     - +38.6
     - 0
     - -7.0
     - 0
     - 0 router violations; signoff drc not run
     - not recorded
   * - closure-2
     - landed in 5f1d9b1
     - spmm_merger
     - GDS, timing and layout groups of signoff, without the repair stage
     - +0.5
     - 0
     - +1.9
     - 0
     - 0 router violations; signoff drc not run
     - not recorded
   * - top-1 (w2)
     - landed in 5f1d9b1
     - spmm_tile
     - global route with the clock balance, partitions of release-1
     - -667.7
     - -2,427
     - -83.9
     - 0
     - not routed
     - not recorded
   * - top-2 (w4)
     - dc004e8
     - spmm_tile
     - clock tree; global route stopped (GRT-0232), partitions of release-1
     - +3.5
     - not recorded
     - -64 on the drain, reloaded at the fast corner
     - not reached
     - not routed
     - not recorded
   * - release-2
     - c284470
     - spmm_lane
     - detailed route; repair stage routing
     - +39.9 (flow's extraction)
     - 0
     - -3.1 (flow's extraction, before the repair)
     - 0
     - 0 router violations
     - not recorded
   * - release-2
     - c284470
     - spmm_merger
     - GDS with the repair stage; sign-off without drc and lvs
     - +17.9
     - 0
     - +5.7
     - 0
     - 0 router violations; signoff routing passes, drc not run
     - 3,397
   * - release-3
     - 48764fb to ce22c53
     - spmm_lane
     - detailed route; the repair stage's route failed three times (427 markers)
     - +46.0 (flow's extraction)
     - 0
     - +2.9 (flow's extraction, hold margin 15 before routing)
     - 0
     - 0 router violations before the repair
     - not recorded
   * - release-3
     - ce22c53
     - spmm_merger
     - GDS with the repair stage; full sign-off, every check passes
     - +17.6
     - 0
     - +5.7
     - 0
     - drc and routing pass
     - 3,397
   * - release-3
     - 7832c90
     - spmm_tile
     - GDS; sign-off FAIL on drc, an output budget, slew and IR
     - -68.9 (an output; registers pass)
     - -175.8 (outputs)
     - +4.2
     - 0
     - 79 M7.W.2 markers
     - 2,767
   * - grid-1
     - 7832c90 (release-3's top)
     - spmm_tile
     - the final database with its grid built again, drop analysis only
     - not timed
     - not timed
     - not timed
     - not routed again
     - not run
     - 2,767
   * - reroute-1
     - 7832c90 (release-3's lane)
     - spmm_lane
     - every wire removed, global and detailed route again in the flow's route step
     - not timed
     - not timed
     - not timed
     - 0
     - 0 router violations
     - not recorded
   * - release-4
     - 42dd484
     - spmm_lane
     - GDS with the repair stage; sign-off PASS (--release)
     - +45.7
     - 0
     - +12.6
     - 0
     - drc and routing pass
     - 4,190
   * - release-4
     - 42dd484
     - spmm_merger
     - GDS with the repair stage; sign-off PASS (--release)
     - +17.6
     - 0
     - +5.7
     - 0
     - drc and routing pass
     - 3,397
   * - release-4
     - 42dd484, top at margin 25 ps
     - spmm_tile
     - global route, stopped: 1,900 more hold buffers and a detour round lane 0
     - -1,008.4 (the flow's view)
     - -15,311 (the flow's view)
     - -47.3 (the flow's view)
     - 0
     - not run
     - not recorded
   * - release-4
     - bde2623
     - spmm_tile
     - GDS; sign-off FAIL on slack and slew
     - -42.5 (an output; -16.4 on a partition's scan input)
     - -103.7 (outputs)
     - -3.8
     - 0
     - drc and routing pass
     - 2,758
   * - release-4
     - cd9ce0e (B0 script) on 42dd484's lane
     - spmm_lane_b0
     - GDS by the B0 patch, routed again in the flow's route step
     - -18.7
     - -149.7
     - +12.7 (flow's extraction)
     - 0
     - 0 router violations
     - not recorded
   * - top-3
     - a44ee29 (scratch, release-4's tree)
     - spmm_tile
     - global route
     - +9.4 (each corner alone, estimate)
     - 0
     - +8.4 (fast), +43.7 (slow)
     - 0
     - not routed
     - not recorded
   * - release-5
     - 5177a30 (partitions)
     - spmm_lane
     - GDS; SIGNOFF PASS (--record)
     - +45.7
     - 0
     - +12.6
     - 0
     - 0
     - not recorded
   * - release-5
     - 5177a30 (partitions)
     - spmm_merger
     - GDS; SIGNOFF PASS (--record)
     - +17.6
     - 0
     - +5.7
     - 0
     - 0
     - not recorded
   * - release-5
     - ea28449 (top)
     - spmm_tile
     - GDS after the routed repair; sign-off FAIL on hold, slew, gatesim (one start) and levels
     - +15.7
     - 0
     - -25.6 (slow), -10.2 (fast)
     - 0
     - drc and routing pass
     - 2,700.7
   * - top-4
     - b057c52 settings (scratch, on release-5's routed top)
     - spmm_tile
     - routed repair and full route; slack and electrical only
     - -22.2
     - -154.4
     - -12.0 (shift, slow)
     - 0
     - not run
     - not recorded
   * - release-5
     - 47b7a2b (B0 script)
     - spmm_lane_b0
     - GDS by the B0 patch, routed again in the flow's route step
     - +39.7
     - 0
     - +13.4
     - 0
     - 0 router violations
     - not recorded
   * - top-5
     - 8e3b001 and 06a262a (scratch, on release-5's routed top)
     - spmm_tile
     - hold stage and full route; timed in sta with sign-off's constraints, one corner at a time
     - 0.0
     - 0
     - -4.4 (shift, fast), +0.3 (func, fast)
     - 0
     - not run
     - not recorded
   * - release-6
     - 1142c23 (partitions)
     - spmm_lane
     - GDS; SIGNOFF PASS (--record)
     - +45.7
     - 0
     - +12.6
     - 0
     - 0
     - 4,189.7
   * - release-6
     - 1142c23, repair at 64fb150
     - spmm_merger
     - GDS, routed repair built again; SIGNOFF PASS (--record)
     - +8.6
     - 0
     - +3.4
     - 0
     - 0
     - 3,418.1
   * - release-6
     - be6cfc2 (top)
     - spmm_tile
     - GDS after the hold stage; sign-off FAIL on 1 setup endpoint and a stale pending row, 2 slew pins open
     - -6.6
     - -6.6
     - +9.2
     - 0
     - drc, lvs and routing pass
     - 2,729.5
   * - release-7
     - 6099b95
     - spmm_lane
     - GDS; SIGNOFF PASS, and with --release
     - +45.7
     - 0
     - +12.6
     - 0
     - drc, lvs and routing pass
     - 4,189.7
   * - release-7
     - 6099b95
     - spmm_merger
     - GDS; SIGNOFF PASS, and with --release
     - +8.6
     - 0
     - +3.4
     - 0
     - drc, lvs and routing pass
     - 3,418.1
   * - release-7
     - 96d5bce (top)
     - spmm_tile
     - GDS with the gate feed buffers; SIGNOFF PASS
     - +20.4
     - 0
     - +6.7
     - 0
     - drc, lvs and routing pass
     - 2,675.3
   * - release-8
     - da6b375
     - spmm_lane
     - GDS; SIGNOFF PASS, and with --release
     - +45.7
     - 0
     - +12.6
     - 0
     - drc, lvs and routing pass
     - 4,189.7
   * - release-8
     - da6b375
     - spmm_merger
     - GDS; SIGNOFF PASS, and with --release
     - +8.6
     - 0
     - +3.4
     - 0
     - drc, lvs and routing pass
     - 3,418.1
   * - release-8
     - da6b375
     - spmm_tile
     - GDS; SIGNOFF FAIL on 1 slew pin (338.2 ps); flat timing passes
     - +3.5
     - 0
     - +9.9
     - 0
     - drc, lvs and routing pass
     - 2,719.7
   * - pins-1
     - 4cd675f
     - spmm_tile
     - global route, scan ports beside the merger's ends
     - +17.8 (flow); -38.9 (sign-off's constraints, placement estimates)
     - 0 (flow)
     - +7.2 (flow)
     - not recorded
     - not run
     - not recorded
   * - pins-1, continued
     - 4cd675f, hold stage of 5b95337
     - spmm_tile
     - GDS; sign-off's timing and electrical groups only: pass
     - +33.0
     - 0
     - +7.6
     - 0
     - not run
     - not recorded
   * - release-9
     - e7468be
     - spmm_lane
     - GDS; SIGNOFF PASS, and with --release
     - +45.7
     - 0
     - +12.6
     - 0
     - drc, lvs and routing pass
     - 4,189.7
   * - release-9
     - e7468be
     - spmm_merger
     - GDS; SIGNOFF PASS, and with --release
     - +8.6
     - 0
     - +3.4
     - 0
     - drc, lvs and routing pass
     - 3,418.1
   * - release-9
     - e7468be (sign-off at 6e6e350)
     - spmm_tile
     - GDS; SIGNOFF PASS at 6e6e350, and with --release (failed at e7468be only on a stale pending row); flat timing passes
     - +33.0
     - 0
     - +7.6
     - 0
     - drc, lvs and routing pass
     - 2,699.5
   * - release-10
     - 436009f
     - spmm_lane
     - GDS; SIGNOFF PASS, and with --release
     - +45.7
     - 0
     - +12.6
     - 0
     - drc, lvs and routing pass
     - 4,189.7
   * - release-10
     - 436009f
     - spmm_merger
     - GDS; SIGNOFF PASS, and with --release
     - +8.6
     - 0
     - +3.4
     - 0
     - drc, lvs and routing pass
     - 3,418.1
   * - release-10
     - 436009f
     - spmm_tile
     - GDS; SIGNOFF PASS, and with --release; flat timing passes
     - +33.0
     - 0
     - +7.6
     - 0
     - drc, lvs and routing pass
     - 2,699.5
   * - release-11 (first)
     - baa089b
     - spmm_tile
     - global route: the slew repair stopped with GRT-0232
     - not recorded
     - not recorded
     - not recorded
     - 0 before the repair
     - not run
     - not recorded
   * - release-11
     - a262d32
     - spmm_lane
     - GDS; SIGNOFF PASS
     - +45.7
     - 0
     - +12.6
     - 0
     - drc, lvs and routing pass
     - 4,189.7
   * - release-11
     - a262d32
     - spmm_merger
     - GDS; SIGNOFF PASS
     - +8.6
     - 0
     - +3.4
     - 0
     - drc, lvs and routing pass
     - 3,418.1
   * - release-11
     - a262d32
     - spmm_tile
     - GDS; SIGNOFF FAIL (hold in shift at FF, slew, exceptions); flat timing passes
     - +11.1
     - 0
     - -7.7
     - 0
     - drc, lvs and routing pass
     - 2,673.3
   * - release-12 (first)
     - aaaadd0
     - spmm_tile
     - GDS; sign-off --only slack,electrical,clocks: hold passes, slew fails on six pins (repeaters at the merger's edge)
     - +6.6
     - 0
     - +3.9
     - 0
     - not run
     - not recorded
   * - release-12 (second)
     - 5a96e6e
     - spmm_tile
     - GDS; 63 nets with two drivers; stopped
     - not recorded
     - not recorded
     - -8.4
     - 0
     - not run
     - not recorded
   * - release-12 (third)
     - 56c9859
     - spmm_tile
     - GDS; sign-off stopped before drc: slew passes, hold at FF misses by under 1 ps on 13 endpoints
     - +11.3
     - 0
     - -0.9
     - 0
     - lvs and routing pass
     - not recorded
   * - release-12 (5_7_fix)
     - 26825b5
     - spmm_tile
     - routed with every other wire kept, 229 delay cells (not signed off); flat timing's judges: hold -0.17 ps at one endpoint
     - +10.0
     - 0
     - +4.4
     - 0
     - 0 router violations
     - not recorded
   * - release-12 (5_8_fix)
     - edece73
     - spmm_tile
     - GDS; sign-off stopped in drc: slack passes, clocks fails (12 port registers 48.1 ps from the mean, over 47.15 ps)
     - +11.0
     - 0
     - +3.8
     - 0
     - lvs and routing pass
     - not recorded
   * - release-12 (5_9_clk)
     - bb55399
     - spmm_tile and spmm_tile_b0
     - GDS; SIGNOFF PASS at both tops (430ec2e); own checks pass but flat-timing-b0 (setup -1.7 ps at SS)
     - +8.6
     - 0
     - +9.0 (B0 tile +8.6)
     - 0
     - drc, lvs and routing pass
     - 2,731.5
   * - release-12 (5_10_move)
     - 3c60117
     - spmm_tile and spmm_tile_b0
     - GDS; SIGNOFF PASS at both tops (5de5189); every own check passes (flat timing setup +19.1 ps, B0 tile +17.4 ps)
     - +14.4
     - 0
     - +9.3 (B0 tile +8.4)
     - 0
     - drc, lvs and routing pass
     - 2,731.5
   * - release-13
     - 2235946
     - every level of both revisions
     - make signoff from a clean clone: SIGNOFF PASS at the lane, the merger and the B0 lane; the top stopped in 5_7_fix (flow.mk passed 5_8_fix's variables to it)
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not run at the top
     - not recorded
   * - release-14
     - 557c7fd
     - every level of both revisions
     - make signoff from a clean clone, not ended
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not recorded

The picture runs/spmm_lane_routed.png is the lane of run release-4
(release-5 to release-11 built it again unchanged), runs/spmm_merger_routed.png
the merger of run release-6 and runs/spmm_tile_routed.png the top of run
release-12 after 5_10_move (make -f flow/flow.mk LEVEL-picture).

runs/signoff.csv is written by ``signoff run --record``; it holds the
figures of every level's sign-off run: the tops' of run release-12 after
5_10_move (5de5189), both revisions, and the partitions' and the B0 lane's
of release-9 and release-10.

Hold is not repaired before the clock tree, so the negative hold figures
are expected at this stage. place-1 was run again from a clean checkout of
commit 9523801 with make -f flow/flow.mk lane-place merger-place and then
tile-place; setup WNS and TNS came out the same at every level.
