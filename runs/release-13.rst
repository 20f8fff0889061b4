release-13: one make signoff of one clean checkout, with the reset mend
======================================================================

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

State
-----

The run has not ended. The stage that it has reached is given below as
read from its build folder and its log.

What this run did not do
------------------------

Nothing of this run is a sign-off until make signoff ends with no failed
target and both tops' record runs print SIGNOFF PASS.
