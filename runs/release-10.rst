release-10: one make signoff of one commit, signed off at every level
=====================================================================

A clean clone of commit 436009f ran ``make -j3 signoff FLOW_THREADS=6``
from an empty build folder, from 15:51 to 20:43: both partitions, their
views, the top, the B0 lane and the B0 tile, ``signoff run --record`` on
every level of both revisions, then the own checks. Nothing was built by
hand or from another commit. ``signoff run --release`` ran on every level
after its record run, each with its own ``--out``, and ``make -j 2 handoff
HANDOFF_RUN=release-10`` ran in the same clone on its final databases.

Commit 436009f differs from release-9's commit e7468be only in records,
documents and signoff/pending, from which it removes the rows that release-9
left with nothing under them. No input of the build changed, and the run
came out the same as release-9. Every figure that signoff wrote is the same
at every level of both revisions (only the bench's simulation time
differs), the final netlists and DEF files of the lane, the merger, the B0
lane and the top are byte for byte those of release-9, and their SPEF files
differ only in the date line. The GDS files carry their write time and were
not compared beyond sign-off's own checks.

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
     - SIGNOFF PASS, 29 checks
     - +33.0 / +7.6 (177.71 mW)
     - SIGNOFF PASS, 30 checks
   * - spmm_tile_b0
     - SIGNOFF PASS, 29 checks
     - +31.7 / +7.6 (177.54 mW)
     - SIGNOFF PASS, 30 checks

The verdict lines of the record runs in make signoff:

::

    SIGNOFF PASS spmm_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS spmm_merger: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS spmm_lane_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS spmm_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS spmm_tile_b0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Each level's figures, as signoff wrote them:

.. list-table::
   :header-rows: 1

   * - level
     - cells (synthesis / placed)
     - utilization
     - static drop
     - power (typical)
     - DRC, router violations
   * - spmm_lane
     - 21,479 / 27,736
     - 53.70%
     - 0.41%
     - 26.30 mW
     - 0, 0
   * - spmm_merger
     - 19,299 / 23,955
     - 52.65%
     - 0.36%
     - 69.21 mW
     - 0, 0
   * - spmm_lane_b0
     - 21,822 / 27,751
     - 53.72%
     - 0.41%
     - 26.25 mW
     - 0, 0
   * - spmm_tile
     - 10,621 / 16,614
     - not applicable (top)
     - 2.09% on VSS, 1.56% on VDD
     - 177.71 mW
     - 0, 0
   * - spmm_tile_b0
     - 10,621 / 16,614
     - not applicable (top)
     - 2.09% on VSS, 1.56% on VDD
     - 177.54 mW
     - 0, 0

The B0 lane's ECO added 87 cells and removed 72 (b0_cells.rpt), and its
frozen check found no change to ports, pins, outline, clock tree or
placement. The top's stages gave the same figures as in release-9 (the
flow's view: +14.7 ps at placement, +8.5 / +9.9 ps after the tree, +17.8 /
+7.2 ps at global route; the hold stage put one buffer at m_axis_tready and
727 delay cells, and its judges read setup +31.0 ps and hold +12.0 ps in
round 2).
``make -f flow/flow.mk tile-picture`` on the routed top drew
runs/spmm_tile_routed.png again; its pixels are those of release-9's picture
(ImageMagick's compare, 0 pixels differ), and only its date stamps changed.

Own checks (on release-10's final netlists)
-------------------------------------------

- flat-timing passes in every session: func setup +6.2 ps at the slow
  corner, hold +3.2 ps at the fast corner; shift +643.9 ps and +12.6 ps.
- flat-timing-b0 passes in every session: func setup +4.6 ps, hold +4.0 ps;
  shift +643.9 ps and +12.1 ps.
- check-utilization (lane 53.70%, merger 52.65%, channels 12.000 um and
  11.976 um) and check-slvt (0 SLVT cells of 151,513 in the tile) pass.
- idle-power passes: 12.75% (50.91 mW under load, 6.49 mW idle, typical
  corner); idle-power-b0 passes: 12.80% (50.94 mW, 6.52 mW).
- scan-shift flushes every chain (lane 1,298 to 1,299 flops, merger 958 to
  959, tile 3,317 to 3,894), xcheck (28 control outputs known in all 512
  cycles) and trace-compare (all 10,538 cycles match) pass, and the clock
  reports ran with no failure.
- make signoff ended at 20:43 with no failed target (its log holds no
  make error, and its last step reports that every own check passed).

The selection loop: the worst setup path into its registers (consumed mask,
window and fill count) in the lane's sign-off timing, mode func at the slow
corner, has +176.0 ps (u_fetch.head_mask_q[0] to u_fetch.consumed_q[4], from
sign-off's endpoint table, timing/func/SS/sta.tsv).

Release runs
------------

``signoff run signoff/LEVEL.toml --release`` ran on each level once its
record run had ended, each with its own ``--out``
(build/signoff/LEVEL.release): the lane from 17:22 to 17:51, the merger
from 17:39 to 18:02, the B0 lane from 18:37 to 19:04 (``-j 2`` each), and
both tops from 20:03 to 20:45 (``-j 7`` each), after both tops' record
runs had ended. Every one passed:

::

    SIGNOFF PASS spmm_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS spmm_merger: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS spmm_lane_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS spmm_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS spmm_tile_b0: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with the same figures as the record runs.

Hand-off
--------

``make -j 2 handoff HANDOFF_RUN=release-10`` ran in the clone from 19:27,
once the top's final files were written, to 21:08, and ended with
``handoff-a0`` and ``handoff-b0`` each reporting every view in its folder and
listed in its MANIFEST. build/handoff/a0 and build/handoff/b0 hold 27 files
each (about 210 MB; release-9's record gave 57 and 58, which were not file
counts, since its folders also hold 27 files each). Both manifests name
commit 436009f without local changes, for the databases and for the
scripts. Every Liberty view, SDC file and pin table equals release-9's
except for the header line that names its source paths. The views are not
committed.

What this run did not do
------------------------

- The B0 lane's chains were not flushed with make scan-shift (as in every
  earlier run).
- The known miss reset_lend_short (make bench-misses) was not run again; it
  stands in signoff/pending.
