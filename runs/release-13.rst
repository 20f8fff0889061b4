release-13: one make signoff of one clean checkout, stopped in the top's 5_7_fix
==============================================================================

A clean clone of commit 2235946 started ``make -j3 signoff
FLOW_THREADS=6`` from an empty build folder at 23:46 on 2026-12-25:
both partitions and their views, the top with every ECO stage up to
5_10_move, the B0 lane and the B0 tile, ``signoff run --record`` on every
level of both revisions, then the own checks. The clone and its build
folder lie outside the working checkout, and nothing is built in them by
hand or from another commit.

No RTL, constraint, flow script or flow setting changed between commit
3c60117, at which run release-12 built its last stage, and commit 2235946:
the commits between change signoff/pending, the records and documents, and
add to flow/flow.mk the fault target of 5_10_move (make -f flow/flow.mk
tile-move-fault), which make signoff does not run.

A first start at 22:29 was stopped at 23:46 and its clone set aside. It
had built both partitions, their views and the top up to its detailed
route, and the lane's record run had passed, but that run gave the lock
check as not applicable: from where that clone lay, sign-off found no
locked limits to compare the project's copies with. The clone of the run
above lies where sign-off finds them. Up to the top's global route, that
first start's results equal those in release-12's build folder: the
netlists, DEF files and databases of the lane and the merger byte for byte,
but for the global-route databases, whose DEF written from them is the
same, and SPEF files that differ in the date line; the top's netlist and
databases byte for byte up to its global route.

Result
------

make signoff ended at 02:50 with exit status 2: the top's stage 5_7_fix
stopped, so the top, the B0 tile and their sign-off were not made, and the
own checks that read the top's final files failed for want of them. The
design is not signed off by this run.

- The lane and the merger were built to GDS, with their views, by 00:49.
  Their record runs passed: ``SIGNOFF PASS spmm_lane: 27 passed`` and
  ``SIGNOFF PASS spmm_merger: 27 passed`` (not applicable: frozen,
  antenna, rebuilt, levels, goals, faults, record), the lock check
  included. The B0 lane was built on them and its record run passed:
  ``SIGNOFF PASS spmm_lane_b0: 29 passed`` (not applicable: antenna,
  rebuilt, levels, faults, record).
- The top ran from 00:49 through 5_6_vt, which ended at 02:49. Every
  database of the lane, the merger and the top up to 5_6_vt equals,
  byte for byte, the one in release-12's build folder (the top's 5_5_hold
  and 5_6_vt included, which release-12 ran at four threads and this run
  at six), but for the partitions' global-route databases, whose DEF is the
  same.
- 5_7_fix stopped at once:

  ::

      read_db build/spmm_tile/results/asap7/spmm_tile/base/5_7_fix.odb
      [ERROR ORD-0007] build/spmm_tile/results/asap7/spmm_tile/base/5_7_fix.odb does not exist.

  Cause: flow/flow.mk gave 5_8_fix.odb the target-specific variables
  ECO_FIX_FROM = 5_7_fix and ECO_FIX_STAGE = 5_8_fix, and make passes a
  target's variables to the targets that it needs, so the run that makes
  5_7_fix.odb read them too and took its own result as its input. Run
  release-12 had made each of these stages with its own make command, so
  it never showed. Commit 557c7fd makes both variables private to
  5_8_fix.odb.
- make -k then ran the own checks: xcheck (28 control outputs known in all
  512 cycles), trace-compare (all 10,538 cycles match) and the three clock
  reports passed; flat-timing, flat-timing-b0, check-utilization,
  check-slvt, idle-power, idle-power-b0, scan-shift, scan-shift-b0 and
  reset-paths failed, each on the top's missing final files (scan-shift
  and scan-shift-b0 flushed the partitions' chains before they stopped).

Run release-14 (runs/release-14.rst) is make signoff from a clean clone of
commit 557c7fd.
