place-0: first placement of every level
=======================================

The first placement of the top, with the partitions as estimated abstracts
from their placed databases, missed setup by 277 ps. Every one of the 23
failing endpoints was a bit of the JOBS_STARTED counter::

  Startpoint: s_axis_tvalid (input port clocked by core_clk)
  Endpoint: u_job_ctrl.jobs_started[30]$_SDFFE_PP0P_
  ...
                      400.0  400.0 ^ input external delay
  ...
                             -240.2   slack (VIOLATED)

The header accept is a function of s_axis_tvalid, which arrives 400 ps into
the cycle, and synthesis folded the accept into the carry chain of the
32-bit increment. The count now takes a registered accept (commit f4a393a),
one cycle late, which the interface allows for counter reads. The port
trace of the sustained workload did not change.

The merger's first floorplan, a strip of 335 x 31.6 um, gave 21,767
overflow in a trial global route, because the register files block M1 to
M4 over almost the whole height of the strip and every horizontal net had
to pass over them::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Total          1157109        480699           41.54%            18 /  5 / 21767

The strip was made 271 x 38.6 um at the same 53% target, leaving 6.5 um of
rows above the files. That brought the overflow to 948 (place-1).

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - top WNS at placement
     - -277.2 ps (-240.2 ps on the second try)
     - +8.6 ps
   * - merger trial global route overflow
     - 21,767
     - 948

Not checked in this run: hold repair, clock trees, routing, IR drop, DRC.
