release-14: one make signoff of one clean checkout, with 5_8_fix's variables private
===================================================================================

A clean clone of commit 557c7fd started ``make -j3 signoff FLOW_THREADS=6
TILE_FLOW_THREADS=12`` from an empty build folder at 03:03 on 2026-12-26:
both partitions and their views at six threads each, side by side, the top
with every ECO stage up to 5_10_move at twelve, the B0 lane and the B0
tile, ``signoff run --record`` on every level of both revisions, then the
own checks. The clone and its build folder lie outside the working
checkout, and nothing is built in them by hand or from another commit.

Commit 557c7fd differs from 2235946, the commit of run release-13, in
flow/flow.mk only: 5_8_fix.odb's stage variables are private, so 5_7_fix's
run no longer reads them (release-13 stopped on that), and the top's flow
takes its thread count from TILE_FLOW_THREADS. Run release-13 found every
database up to the top's 5_6_vt the same, byte for byte, as release-12's,
whose 5_5_hold and 5_6_vt ran at four threads and release-13's at six.

State
-----

The run has not ended. The lane and the merger were built to GDS and their
views written by 04:07 (about an hour, as in release-13). make was then
stopped with an interrupt at 04:08, in the top's synthesis and the lane's
record run, since a whole run takes about seven hours. make removed the
file that it was making; the finished stages stay in the clone's build
folder. The run goes on with the same command in the same clone, at the
same commit, from the top's synthesis; the partitions' record runs, which
write no file that make checks, run again then.

What this run did not do
------------------------

Nothing of this run is a sign-off until make signoff ends with no failed
target and both tops' record runs print SIGNOFF PASS.
