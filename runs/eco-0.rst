eco-0: first trial of the timing repair on the routed partitions
================================================================

The timing repair stage (flow/scripts/eco.tcl) was run on copies of the
route-1 databases of the lane and the merger (5_3_fillcell.odb), four
threads each, from the working tree that became commit ccf7fc1 plus the
script. Neither run finished, so no repaired database was measured.

Extraction in the stage's own session gave the figures of the sign-off
run: setup -29.1 ps on the lane (-29.3 ps in route-1) and -16.9 ps on the
merger (-16.9 ps). Repair on those parasitics then closed setup with
threshold-voltage swaps alone and hold with few buffers::

    lane:   [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
            final | 0 | 2 | 0 | 0 | 0 | +0.0% | 5.642 | 0.0 | 0.0 | 0 | ...
            [INFO RSZ-0032] Inserted 5 hold buffers.
    merger: [INFO RSZ-0038] Inserted 2 buffers in 1 nets.      (the scan enable's slew)
            [INFO RSZ-0051] Resized 11 instances: 1 up, 0 up match, 0 down, 10 VT
            final | 0 | 11 | 0 | 0 | 0 | +0.0% | 3.022 | 0.0 | 0.0 | 0 | ...
            [INFO RSZ-0032] Inserted 142 hold buffers.
            [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The merger's repair also printed EST-0027 (no estimated parasitics, wire
load models used) once repair_design had added its buffers, so the nets
that the repair changes are timed without their wires until the next
extraction.

Routing again failed in two ways:

- With only the changed cells' nets unrouted, the detailed router took
  every net with a guide as new and routed it over the wires already there:
  274,308 violations at 30% of its first pass on the lane. The run was
  stopped.
- With every signal net's wires removed and the guides of the incremental
  global route kept, the lane routed like a new block (3,478 violations at
  80% of the first pass, where the route stage's own first pass ends at
  7,298), but beside the partitions of the next full run on the same
  machine it had not finished that pass after 45 minutes, and it was
  stopped to give that run the cores.

So the stage stays out of make -f flow/flow.mk LEVEL-final and make
signoff. Next: measure the full reroute on an idle machine (the route
stage itself takes 81 minutes for the lane at seven threads), and try a
reroute that keeps the untouched nets' wires by clearing the guides of
every other net.
