release-8: one make signoff of one commit, with derated timing views
=====================================================================

A clean clone of commit da6b375 ran ``make -j3 signoff FLOW_THREADS=6``
from an empty build folder, from 03:07 to about 07:45: both partitions, their
views, the top, the B0 lane and the B0 tile, `signoff run --record` on every
level of both revisions, then the own checks. Nothing was built by hand or
from another commit. `signoff run --release` ran on each partition and on
the B0 lane after its record run, each with its own ``--out``.

What changed from release-7
---------------------------

Commit da6b375 writes the partitions' timing views with derated arcs
(flow/scripts/view_arcs.tcl). write_timing_model sets the derates aside and
gives every clocked output its latest arrival, and the top then read that
arrival for hold too. On release-7's databases:

- lane 2's lend output le_rsp_group_o[16] took 273.9 ps in the fast view,
  which the top's 0.95 derate made 260.3 ps, where flat timing reads 247.0
  ps: the lend paths' hold read 13.5 ps better at the top than flat;
- lane 3's scan_in[3] needed -126.9 ps of setup (falling) in the slow view,
  and -100.4 ps with the lane's derates: 26.5 ps less than flat timing.

The script measures each arc again in the writing session, checks that the
measure without derates gives what write_timing_model wrote (within
0.5 ps), and writes the derated value; the fast view's outputs take their
earliest arrival. Read with the new views, release-7's routed top showed
-3.2 ps of hold and -2.1 ps of setup at these paths, where flat timing read
-6.8 ps and -1.7 ps. In this run the lane's views changed by up to 29.4 ps
(lw_rsp_valid_i's hold, slow view) and the merger's by up to 28.6 ps.

The partitions and the B0 lane came out exactly as in release-7 (every
figure of their sign-off runs is the same, and the lane's fast view is
byte-identical to the one written from release-7's lane).

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - ``--record``
     - setup / hold (ps)
     - ``--release``
   * - spmm_lane
     - SIGNOFF PASS, 27 checks
     - +45.7 / +12.6
     - SIGNOFF PASS, 28 checks
   * - spmm_merger
     - SIGNOFF PASS, 27 checks
     - +8.6 / +3.4
     - SIGNOFF PASS, 28 checks
   * - spmm_lane_b0
     - SIGNOFF PASS, 29 checks
     - +39.7 / +13.4
     - SIGNOFF PASS, 30 checks
   * - spmm_tile
     - SIGNOFF FAIL: 28 passed, electrical failed
     - +3.5 / +9.9 (177.83 mW)
     - not run
   * - spmm_tile_b0
     - SIGNOFF FAIL: 28 passed, electrical failed
     - +2.3 / +9.9 (177.66 mW)
     - not run

Both tops fail only the electrical check, on one pin in each mode:

::

    fail slew/func/SS: 1 pins over; worst port_feed_34097/A 0.3382 ns (at most 0.32)
    fail slew/shift/SS: 1 pins over; worst port_feed_34097/A 0.3382 ns (at most 0.32)

port_feed_34097 is the feed buffer beside lane 1's scan_in[0]. The hold
stage moved scan_in[2]'s input buffer input708 70.8 um to its port (its
setup slack was 38.9 ps, under the 60 ps window), after its own slew
repair, so that the BUFx4f then drove the whole wire from the port on the
south edge to the feed buffer at (137.3, 71.0). The threshold-swap stage
found the driver LVT already and left it.

The top's stages
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup / hold (ps), the flow's view
     - what changed
   * - placement (3_5)
     - +4.1 / not repaired
     -
   * - tree (4_1_cts)
     - -12.4 / +9.8
     - 1,420 hold buffers
   * - global route
     - -0.6 / +8.2
     - 1,146 hold buffers
   * - routed repair (5_4_eco)
     - -23.3 / -6.3 before
     - 7 slew buffers, 3 threshold swaps, 52 hold buffers; u_lane2/scan_in[3]
       left at -23.3 ps; whole top routed again
   * - hold stage (5_5_hold)
     - -21.5 / -9.2 before
     - 10 slew buffers, the AXI4-Lite gate from ICGx2 to ICGx3 (324.4 ps),
       3 input buffers moved to their ports (m_axis_tready, scan_in[2],
       scan_in[3]), 1 buffer before lane 3's scan_in[3], 529 delay cells
       (523 endpoints under the 12 ps margin in round 1); whole top routed
       again
   * - threshold swaps (5_6_vt)
     - -10.0 / +6.0
     - 1 driver of a slew pin to LVT

The hold stage's judges (sign-off's constraints, one corner each) read
setup -8.7 ps at u_lane2/scan_in[3] in every round and hold +12.0 ps after
the third. Sign-off read the routed top at +3.5 ps. The flow's view mixes
the corners and is given for the trend only.

The worst setup path, from the judge's report on the hold stage's first
round, runs from scan_in[6] on the south edge round the merger's east end to
lane 2's scan_in[3]: 221 ps of buffered wire (input712, place3980, wire6256
at (273, 4), wire6255 at (334, 52), place3979 at (246, 71)), then 100.4 ps of
setup in the lane's view. Commit 4cd675f moves the scan ports of the lanes
beside the merger's ends (trial pins-1 below).

Own checks (on release-8's final netlists)
------------------------------------------

- flat-timing passes in every session: func setup +2.6 ps at the slow
  corner, hold +5.8 ps at the fast corner; shift +595.1 ps and +16.9 ps.
  In release-7 it failed by 1.7 ps of setup and 6.8 ps of hold.
- flat-timing-b0 (new) fails in func at the slow corner: setup -0.6 ps (TNS
  -0.6 ps), scan_in[6] to lane 2's ld_data_q[118]/SI through the same
  221 ps of top wire, the lane's input buffer (85.0 ps) and its hold cell
  (118.2 ps). The B0 tile's sign-off read +2.3 ps. Hold passes (+5.8 ps),
  and shift passes at both corners.
- check-utilization and check-slvt (0% SLVT) pass.
- idle-power passes: 12.94% (51.03 mW under load, 6.61 mW idle, typical
  corner); idle-power-b0 passes: 12.99% (51.06 mW, 6.63 mW).
- scan-shift (the top: 28,642 scan flops), xcheck (28 control outputs known
  in all 512 cycles) and trace-compare (all 10,538 cycles match) pass, and
  the three clock reports ran.
- make signoff ended with exit code 2: the two tops' sign-off runs and
  flat-timing-b0 failed, every other step passed.

Trial pins-1: scan ports beside the merger's ends
--------------------------------------------------

A copy of the tree at commit 4cd675f, with release-8's partition views,
built the top to global route (make -f flow/flow.mk tile-grt,
FLOW_THREADS=4). Its floorplan placed 4 scan ports west of the merger (x
89.9 to 107.9 um) and 8 east of it (332.2 to 350.2 um). Read with sign-off's
func constraints at the slow corner on placement estimates, against
release-8's global-route database read the same way:

.. list-table::
   :header-rows: 1

   * - endpoint
     - release-8 (ps)
     - pins-1 (ps)
   * - u_lane2/scan_in[3] from scan_in[6]
     - -85.0
     - -38.9
   * - u_lane3/scan_in[3] from scan_in[7]
     - -8.6
     - -20.2
   * - u_lane2/scan_in[0] from scan_in[4]
     - -60.7
     - -13.1
   * - u_lane3/scan_in[0] from scan_in[5]
     - -4.5
     - +88.4
   * - u_lane0/scan_in[0] from scan_in[0]
     - -15.0
     - +67.2
   * - u_lane1/scan_in[0] from scan_in[2]
     - +51.4
     - +52.5
   * - worst setup anywhere
     - -85.0
     - -38.9

The flow's own figures at global route were +17.8 ps / +7.2 ps (release-8:
-0.6 / +8.2). Lane 2's scan_in[3] is still fed from a port east of the
merger, about 90 um east of its pin. The trial went on with make -f
flow/flow.mk tile-final: the detailed route ended with no violation, and
the routed repair read setup +5.1 ps and hold -10.0 ps before it repaired
(release-8: -23.3 ps and -6.3 ps), both in the flow's view. Its later
stages were still running when this record was written and are not
recorded here.

What this run did not do
------------------------

- No `--release` run was made on either top, since their record runs
  failed.
- make handoff-a0 and handoff-b0 were not run on release-8.
