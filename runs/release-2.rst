release-2: make signoff from a clean checkout (partitions)
==========================================================

A fresh clone of commit c284470 ran ``make -j 3 signoff FLOW_THREADS=6
SIGNOFF_JOBS=3 SIGNOFF_TOP_JOBS=10`` with an empty build folder and an empty
HOME. It carries the changes since run release-1: the resized partition
cores and moved merger pins of run closure-2, the global router's smaller
share of M2 and M3 at the partitions, the repair stage on the routed
partitions (LEVEL-eco, now inside LEVEL-final) with extraction in a second
process, the reset copies at the top and the hold repair at the top's
global route. This record holds what the run had reached when the session
that started it ended its work; the run had not reached the top's flow.

Partitions to the routed database
---------------------------------

Both partitions routed with no global-route overflow and no violation left
by the detailed router. With less of M2 and M3 for the global router the
detailed router took half the time of run release-1, on one thread fewer:

.. list-table::
   :header-rows: 1

   * - figure
     - spmm_lane
     - spmm_merger
   * - global route, M2 / M3 / M5 usage
     - 36.1% / 37.8% / 13.3%
     - 46.7% / 37.2% / 9.2%
   * - global route overflow
     - 0
     - 0
   * - repair at global route (setup endpoints, buffers, hold buffers)
     - 52, 87, 141
     - 158, not read, not read
   * - detailed route, six threads (release-1, seven threads)
     - 55 min 50 s (111 min)
     - 44 min 12 s (90 min)
   * - violations after detailed route
     - 0
     - 0

Repair on the routed database
-----------------------------

The repair stage extracted each routed partition in a second process and
read the parasitics at both corners. Before the repair (worst of the two
corners, margins 5 ps setup and 6 ps hold)::

    spmm_lane    worst slack max 39.9    worst slack min -3.1    tns max 0.0
    spmm_merger  worst slack max 17.9    worst slack min  2.3    tns max 0.0

.. list-table::
   :header-rows: 1

   * - figure
     - spmm_lane
     - spmm_merger
   * - slew misses before the repair
     - 0
     - 4
   * - cells added, resized
     - 141 hold buffers, 0
     - 42 hold buffers and 3 slew buffers, 3
   * - nets whose pins changed, nets routed again
     - 282, 506
     - 93, 178
   * - first pass of the repair's detailed route
     - 1,233 violations
     - 653 violations after 11 min 29 s
   * - the repair's detailed route
     - 1,233, 496, 7,330, 1,138, 831, 489, 485, then 484 in every pass to the last; every signal net was then being routed again from its guide
     - 0 violations after five passes (653, 297, 280, 3, 0), 35 min
   * - after the repair, worst of both corners
     - not reached
     - setup +17.9 ps, hold +5.7 ps, one slew miss

The first pass over the kept wires left 653 violations on the merger,
against about 300,000 when the wires had been extracted in the same
session (runs eco-0 and closure-2), mostly metal spacing on M1 and M2 at the
new cells, and the router cleared them, so the repair stage finished on a
partition for the first time. On the lane, with 506 nets routed again
beside kept wires, the router stalled at 484 violations, and the stage
fell back to routing every signal net from its guide; that route had not
finished when this record was written. One slew miss is left on the merger, at a
clock gate's enable::

    Pin                                    Limit    Slew   Slack
    _31094_/ENA                           320.00  320.56   -0.56 (VIOLATED)

The merger's sign-off run
-------------------------

A run of the command on the merger's final database, without drc, lvs and
the function checks (``--only parasitics,corners,slack,electrical,clocks,
power,ir,routing,antenna,placement``, four jobs), ended::

    FAIL  electrical   11 of 13 items passed, 158 s
            fail slew/func/SS: 1 pins over; worst _31094_/ENA 0.3206 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 158 s
    FAIL  ir           2 of 3 items passed, 355 s
            fail pending/drop/*: nothing fails under the pending row spmm_merger:ir:drop/*: remove the row
    figures: ... power_mw=69.076 period_ns=0.943 setup_slack_ns=0.017886 hold_slack_ns=0.005705

The drop is 0.36% (2.54 mV) against the partition's 0.5% share, so the
pending row was removed. The slew miss is on a net that the stage routed
again after its slew repair; the stage now repairs slew with a 5% margin
and again after the hold buffers (not yet run).

Not reached
-----------

The lane's repair route and final views, the partitions' full sign-off runs, the top
and its sign-off run, the B0 stepping and the project's own checks had not
run when this record was written. The top's figures in the README stay
those of run release-1.
