grid-1: the top's grid above the partitions, tried on the layout of release-3
==============================================================================

Run release-3 left two misses in the top's grid: 79 DRC markers of M7.W.2
(maximum M7 width 640 nm) on the M7 straps of 1.088 um, and a static drop of
2.99% on VSS (20.9 mV) against the top's share of 2.5%. These trials took
the final database of the top of run release-3 (at commit 7832c90), removed
its VDD and VSS special wires, built the grid again with a changed copy of
flow/scripts/pdn_tile.tcl, and ran the drop analysis script that sign-off
had written for that run (its ir/VDD.tcl and ir/VSS.tcl, with the same
powers, layer resistances and M9 sources) on the result. Only the database
path changed in those scripts. No run here went through routing or DRC.

Cause
-----

The drop analysis puts each partition's whole current on one node::

    u_merger,VSS,M1,220.0800,38.6970,0.020921
    u_merger,VDD,M1,220.0800,39.0810,0.683123

that is, at the middle of the merger's supply pins, in every trial below,
whatever the grid. About 120 mA of the merger enters the top's mesh there,
so the drop depends on how close the M7 and M8 straps of each rail come to
that point, more than on the total metal. The first trial repeated the
figure of release-3 exactly, which checks the method.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - M7 straps (width, spacing, pitch, um)
     - M8 straps (width, spacing, pitch, um)
     - VDD drop
     - VSS drop
   * - v0 (release-3)
     - 1.088, 0.544, 10.8
     - 1.6, 1.6, 10.8
     - 2.41%
     - 2.99%
   * - v1
     - 0.544, 0.544, 5.4
     - 1.6, 1.6, 10.8
     - 2.45%
     - 3.44%
   * - v3
     - 0.64, 2.06, 5.4
     - 1.6, 1.6, 10.8
     - 3.80%
     - 3.17%
   * - v4 (v0 moved 1.632 um west)
     - 1.088, 0.544, 10.8
     - 1.6, 1.6, 10.8
     - 3.64%
     - 5.25%
   * - v5
     - 0.64, 0.448, 5.4
     - 1.6, 1.6, 10.8
     - 2.34%
     - 3.17%
   * - v2
     - 0.64, 0.448, 2.7
     - 1.6, 1.6, 10.8
     - 1.98%
     - 2.25%
   * - v6
     - 0.64, 0.448, 2.7
     - 1.6, 1.1, 5.4
     - 1.25%
     - 1.82%
   * - v7
     - 0.608, 0.48, 2.7
     - 1.6, 1.6, 10.8
     - 2.04%
     - 2.48%
   * - v8
     - 0.608, 0.742, 2.7
     - 1.6, 1.6, 10.8
     - 2.46%
     - 2.48%
   * - v9 (committed)
     - 0.608, 0.48, 2.7
     - 1.6, 1.1, 5.4
     - 1.19%
     - 2.03%
   * - v10 (v9, M8 moved 2.7 um)
     - 0.608, 0.48, 2.7
     - 1.6, 1.1, 5.4
     - 1.53%
     - 2.09%

The deck (asap7.lydrc) bars M7 wider than 640 nm (M7.W.2) and, through
M7.W.3, any M7 width that is an even multiple of 32 nm up to 640 nm, which
0.64 um is. The committed grid uses 0.608 um (19 times 32 nm). v10 moves M8
by half its pitch, as the lanes' resize moves the merger down by 2.7 um:
the drop stays within 0.1 point.

The pdngen log of v9 warns 23 times (PDN-0110) that no M6 to M7 via fits
where a VSS strap overlaps 24 nm of an M6 strap at x = 8.76 um, at the
edge of lane 0's halo; those straps have their other vias.

Open
----

The new grid has not yet been through routing, DRC or sign-off's own drop
analysis on a layout built with it; that comes with the next sign-off run.
