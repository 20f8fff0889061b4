release-9: one make signoff of one commit, with the scan ports by the merger
============================================================================

A clean clone of commit e7468be ran ``make -j3 signoff FLOW_THREADS=6``
from an empty build folder, from 08:53 to about 14:00: both partitions,
their views, the top, the B0 lane and the B0 tile, ``signoff run --record``
on every level of both revisions, then the own checks. Nothing was built by
hand or from another commit. ``signoff run --release`` ran on each
partition and on the B0 lane after its record run, each with its own
``--out``. ``make -j 2 handoff HANDOFF_RUN=release-9`` ran in the same
clone on its final databases.

What changed from release-8
---------------------------

- Commit 4cd675f places each lane's scan ports beside the merger's end on
  the lane's side (west for lanes 0 and 1, east for lanes 2 and 3).
- Commit 5b95337 makes the top's hold stage insert a new buffer at a far
  input port, instead of moving the port's input buffer there.

The partitions and the B0 lane came out exactly as in release-8 (every
figure of their sign-off runs is the same).

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - ``--record`` in make signoff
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
     - SIGNOFF FAIL: 28 passed, electrical failed on a stale pending row;
       at 6e6e350 SIGNOFF PASS, 29 checks
     - +33.0 / +7.6 (177.71 mW)
     - SIGNOFF PASS, 30 checks (at 6e6e350)
   * - spmm_tile_b0
     - SIGNOFF FAIL: 28 passed, electrical failed on a stale pending row;
       at 6e6e350 SIGNOFF PASS, 29 checks
     - +31.7 / +7.6 (177.54 mW)
     - SIGNOFF PASS, 30 checks (at 6e6e350)

Both tops failed only on the pending list:

::

    fail pending/*: nothing fails under the pending row spmm_tile:electrical:*: remove the row
    fail pending/*: nothing fails under the pending row spmm_tile_b0:electrical:*: remove the row

Every pin is within the 320 ps slew limit now. Commit 6e6e350 removes the
two rows (and the row of flat-timing-b0, which passed). The record runs of
both tops were then made again in the same clone at commit 6e6e350, on the
same databases (the commit changes no input of the build):

::

    SIGNOFF PASS spmm_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS spmm_tile_b0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with the same figures as the first runs: spmm_tile setup +33.0 ps, hold
+7.6 ps, 177.71 mW; spmm_tile_b0 +31.7 ps, +7.6 ps, 177.54 mW.

The top's stages
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup / hold (ps), the flow's view
     - what changed
   * - placement (3_5)
     - +14.7 / not repaired
     -
   * - tree (4_1_cts)
     - +8.5 / +9.9
     - 1,463 hold buffers (release-8: -12.4 / +9.8)
   * - global route
     - +17.8 / +7.2
     - 776 hold buffers (release-8: -0.6 / +8.2)
   * - routed repair (5_4_eco)
     - +5.1 / -10.0 before
     - 8 slew buffers, 144 hold buffers, 8 resized; whole top routed again
       (release-8: -23.3 / -6.3 before)
   * - hold stage (5_5_hold)
     - +1.2 / -0.6 before
     - 14 slew buffers, the AXI4-Lite gate from ICGx2 to ICGx3 (332.9 ps),
       7 cells resized and 1 removed by setup repair, 1 new buffer at a port
       (eco_port_17258, BUFx4f at m_axis_tready, 104.5 um before input381),
       727 delay cells (727 endpoints under the 12 ps margin in round 1);
       whole top routed again
   * - threshold swaps (5_6_vt)
     - +30.0 / -0.6
     - 1 cell to LVT (place3655, 307.9 ps of slew at a lend stage's scan
       input)

The hold stage's judges (sign-off's constraints, one corner each) read
setup +31.0 ps in both rounds, hold -6.2 ps in round 1 and +12.0 ps in round
2, with no endpoint under the margin. No scan input fell inside the stage's
setup window, so no scan port got a buffer. The flow's view mixes the
corners and is given for the trend only.

The top came out the same as trial pins-1's copy (FLOW_THREADS=4), whose
hold stage ran in this session: the same judges' figures, the same cells
changed, and the same sign-off figures (timing and electrical only, +33.0
ps / +7.6 ps).

Own checks (on release-9's final netlists)
------------------------------------------

- flat-timing passes in every session: func setup +6.2 ps at the slow
  corner, hold +3.2 ps at the fast corner; shift +643.9 ps and +12.6 ps
  (release-8: +2.6 ps and +5.8 ps in func).
- flat-timing-b0 passes in every session: func setup +4.6 ps, hold +4.0
  ps; shift +643.9 ps and +12.1 ps (release-8: setup -0.6 ps).
- check-utilization (lane 53.70%, merger 52.65%) and check-slvt (0% SLVT)
  pass.
- idle-power passes: 12.75% (50.91 mW under load, 6.49 mW idle, typical
  corner); idle-power-b0 passes: 12.80% (50.94 mW, 6.52 mW).
- scan-shift (lane, merger and top), xcheck (28 control outputs known in
  all 512 cycles) and trace-compare (all 10,538 cycles match) pass, and the
  clock reports ran with no failure.
- make signoff ended with exit code 2: the two tops' sign-off runs failed
  on the stale pending rows; every own check passed.

Trial pins-1, continued: the hold stage with a buffer at the port
------------------------------------------------------------------

Run release-8's record left trial pins-1 (commit 4cd675f's floorplan on
release-8's partitions, FLOW_THREADS=4) after its routed repair. In this
session the same copy, with flow/scripts/eco_hold.tcl and
flow/spmm_tile/config.mk as at commit 5b95337, ran the hold stage and the
threshold swaps (make -f flow/flow.mk .../5_6_vt.odb), then make -f
flow/flow.mk tile-final and ``signoff run signoff/spmm_tile.toml --only
timing,electrical`` (so no sign-off):

- the stage put one new buffer at a port, eco_port_17258 (BUFx4f) at
  m_axis_tready, 104.5 um before input381; no scan input was within the
  stage's setup window, so no scan port got one;
- its judges read setup +31.0 ps and hold -6.2 ps in round 1 (727
  endpoints under the 12 ps margin, 727 delay cells), and setup +31.0 ps,
  hold +12.0 ps with no endpoint under the margin in round 2;
- the threshold swaps changed one cell (place3655 to LVT for 307.9 ps of
  slew at a lend stage's scan input);
- sign-off's timing and electrical groups passed: 8 checks, setup +33.0 ps,
  hold +7.6 ps, no pin over the slew limit.

Hand-off
--------

``make -j 2 handoff HANDOFF_RUN=release-9`` ran in the clone from about
12:35 to 15:10 and ended with exit code 0: build/handoff/a0 holds 57 files and
build/handoff/b0 58, each listed in its MANIFEST (about 210 MB a
revision). It started at commit e7468be; the clone was moved to commit
6e6e350 (which changes only signoff/pending) while it ran, so the
manifests name 6e6e350, "with local changes": runs/signoff.csv and the
top's picture, written by the record runs and make tile-picture. The
views are not committed.

What this run did not do
------------------------

- The tops' record and ``--release`` runs were made at commit 6e6e350 on
  this run's databases, after make signoff had ended; a clean make signoff
  of a commit without the stale rows has not been run.
- The own checks were not run again at 6e6e350, which changes none of
  their inputs.
