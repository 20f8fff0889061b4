reroute-1: the finished lane routed again by the flow's own route step
=====================================================================

Run release-3 found that the detailed router could not route the finished
lane again in the session that had read it: with the routed wires kept it
stopped on DRT-1231, and with every wire removed it kept 427 to 1,333
spacing markers between clock wires and the rails through 64 passes (the
routed repair and the B0 patch). This run asked whether the lane routes
clean when the flow's own detailed route step takes it in a process of its
own.

What was run
------------

A scratch session read the final database of the lane of run release-3
(commit 7832c90), removed the fillers and every wire of every net that is
not special, clock nets included, sourced the lane's hook before global
routing (flow/scripts/grt_layers.tcl), ran pin_access and global_route, and
wrote the result as 5_1_grt.odb of a work folder of its own. The flow's
make target do-5_2_route then routed it with four threads, on a machine
shared with two other runs.

Result
------

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - violations, this run
     - 6,672
     - 688
     - 425
     - 10
     - 2
     - 0
     -
   * - violations, the lane's route stage of release-3
     - 7,237
     - 733
     - 365
     - 3
     - 0
     -
     -

The route ended with 0 violations and no antenna violation, in 59 minutes
(3,537 s of detailed routing at four threads under a load of about 18 on
15 cores). Global routing took 5 s.

What followed
-------------

flow/scripts/route_again.tcl writes such a global route of a whole edited
block. The routed repair (flow/scripts/eco.tcl) and the B0 patch
(eco/scripts/lane_b0.tcl) use it when the router leaves violations with the
other wires kept, and their make rules run the flow's detailed route and
fill steps on it. Placement, the clock tree's cells and the pins stay; only
the wires are new. Timing was not read on this run's result.
