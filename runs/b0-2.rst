b0-2: the B0 lane's setup miss at the lend response
====================================================

The B0 lane of run release-4 missed setup by 18.7 ps on the A0 path from
u_group_queue.count[0] through the tail slot's decode to
u_lend_port.le_rsp_group_o[24]/D. That path holds no cell of the patch. The
patch's gates on the count had been clamped into the fetch region, 33 um
south of the count flops, so six new loads and their wire hung on
count[0]/QN (8 loads, 11.8 fF, 149 ps of slew). The A0 lane has two loads
there::

    u_group_queue.count[0]$_SDFF_PP0_/QN  fanout 8  11.81 fF  0.1538 ns   (release-4)
    u_group_queue.count[0]$_SDFF_PP0_/QN  fanout 9   7.03 fF  0.1316 ns   (b0-2, placement estimate)

Three changes were made. The B0 RTL patch registers two flags in the group
queue (two_queued, three_queued) from the count's next value, and the grant
selects between them with staging_take. The port trace of the sustained
workload equals the previous B0 RTL's in all 10,631 cycles, and the lane
asserts that the flags equal the count's compares. The patch script places
each new cell at the mean place of its connections anywhere in the core, so
the new flops follow their cones. Each unit's new flops share one clock leaf
and are spliced after a scan flop on that leaf, where the fetch unit's
second flop had -11.5 ps of hold on the placement estimate when each flop
took its own leaf.

The lane built with these changes (commit 25b4139) passed timing, but its
netlist is wrong. The fetch unit's splice moved the repair buffer place4176,
which serves u_fetch.u_group_build.row_valid_q[0]'s logic as well as its
chain, onto the new flop's output. equiv and rtl found 160 group queue
registers whose next states differ, and every gate run of the final netlist
failed. Commit 094f631 cuts the chain behind such a buffer instead. A trial
of the script up to sizing confirms the connection, but no lane has been
built with that commit.

.. list-table::
   :header-rows: 1

   * - figure
     - release-4
     - b0-2 (commit 25b4139)
   * - setup, func, slow corner
     - -18.7 ps, 20 endpoints
     - +42.6 ps (u_array product path)
   * - hold, func, slow / fast corner
     - +45.7 / +12.6 ps
     - +45.7 / +13.5 ps
   * - cells added / removed / resized / moved
     - 110 / 60 / 0 / 0
     - 87 / 72 / 0 / 0
   * - frozen
     - pass
     - pass (4 flops and 72 swept gates listed)
   * - routing
     - kept wires stopped on DRT-1231, full route to 0
     - the same (DRT-1231 in pass 3, full route to 0 in 49 min)
   * - verdict
     - SIGNOFF FAIL on slack
     - SIGNOFF FAIL on gatesim, equiv, rtl, power, ir, slack and record

make b0-bench (13 runs, utilization 0.9796), b0-bench-base and
b0-bench-fault passed, as did design, bench, coverage and mutants on the
new RTL. The slack check failed only because nothing fails under its
pending row. power and ir failed because the workload fails on the final
netlist, and record because the figures moved. The --release run ended the
same way. Neither the timing of commit 094f631 nor the hold at the new scan
input (u_group_queue.body_q[0][103]/SI) has been checked. The lane's scan
chains were not flushed with make scan-shift.
