release-13: one make signoff of one clean checkout, with the reset mend
======================================================================

A clean clone of commit 2235946 started ``make -j3 signoff
FLOW_THREADS=6`` from an empty build folder at 22:29 on 2026-12-25:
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

State
-----

The run has not ended. The stage that it has reached is given below as
read from its build folder and its log.

What this run did not do
------------------------

Nothing of this run is a sign-off until make signoff ends with no failed
target and both tops' record runs print SIGNOFF PASS.
