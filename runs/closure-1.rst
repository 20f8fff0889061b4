closure-1: rerouting only the repaired nets
===========================================

The timing repair stage (flow/scripts/eco.tcl) was run on a copy of the
lane's routed database of run release-1 (5_3_fillcell.odb), at four
threads, to find out why the detailed router of run eco-0 never finished.

Cause
-----

The routed database keeps the global-route guides of every net after
detailed routing (26,145 of the lane's 26,177 signal nets have both a guide
and a wire). The detailed router takes every net with a guide as a net to
route, so with only the changed nets' wires removed it still assigned
tracks to the whole design. The merger's log of run eco-0 shows it: 328
nets had lost their wires, yet track assignment took 96,959 vertical and
71,369 horizontal wires, and the first pass stood at 314,397 violations at
30%.

Trial
-----

The stage noted each net's pins and their positions before the repair,
removed the wires of the nets whose pins changed, closed the incremental
global route, and cleared the guides of every net that kept its wires. It
also read the extracted parasitics into both corners, so that fast-corner
hold is timed on the routed wires too.

Extraction in the stage's session gave the sign-off figures of run
release-1 exactly, and the repair closed setup with three threshold-voltage
swaps::

    ECO slack before repair
    worst slack max -16.1
    worst slack min 0.6
    tns max -53.5
    [INFO RSZ-0051] Resized 3 instances: 0 up, 0 up match, 0 down, 3 VT
        final | 0 | 3 | 0 | 0 | 0 | +0.0% | 12.026 | 0.0 | 0.0 | 0 | ...
    ECO legalized 6 new or resized cells
    ECO routes 6 nets again
    ECO keeps the wires of 26131 nets
    [INFO DRT-0184] Done with 342 vertical wires in 4 frboxes and 241 horizontal wires in 5 frboxes.

.. list-table::
   :header-rows: 1

   * - figure
     - eco-0 (lane, all wires removed)
     - closure-1 (lane, changed nets only)
   * - nets routed again
     - 25,942
     - 6
   * - wires in track assignment
     - 103,362 vertical, 75,717 horizontal
     - 342 vertical, 241 horizontal
   * - pin access
     - 8 min 18 s
     - 7 min 50 s
   * - first pass, 20% done
     - 3 min 57 s, 0 violations
     - 8 min 4 s, 0 violations

Open
----

The run was stopped at 20% of the router's first pass to give the
partitions' runs of closure-2 the cores, before the first count of
violations at 30%. Run closure-2 took the same approach on the merger and
met about 300,000 violations at that count, so clearing the other nets'
guides is not enough. The first pass also visits every routing window of
the block (about 9.5 GB) although only six nets are open. repair_design
found no slew miss on the lane; it still reports EST-0027, so the nets that
it would create are timed without wire until the stage's second extraction.
