place-1: every level placed at 943 ps
=====================================

All three levels were synthesized with the project's flow and placed
through detailed placement, with scan flops swapped in after the floorplan,
chains stitched by location after global placement, clock gates from
synthesis, 5% derates, 10% on the memories and the specification's
uncertainty. Clocks are ideal.

.. list-table::
   :header-rows: 1

   * - level
     - WNS (ps)
     - TNS (ps)
     - worst path
     - trial global route overflow
   * - spmm_lane
     - +0.9
     - 0
     - u_columns.g_skew[1].skew_q[0][10] to u_array.g_row[1].g_column[2].u_pe.product_q[14]
     - 0
   * - spmm_merger
     - +2.3
     - 0
     - part_band_q[5] to u_band3.stage1_sum[125]
     - 948
   * - spmm_tile
     - +8.6
     - 0
     - s_axis_tvalid to u_job_ctrl.job_tile[0]
     - 0

The lane's selection loop closes with 139.6 ps to spare::

  Startpoint: u_fetch.fill_q[0]$_SDFFE_PP0P_
  Endpoint: u_fetch.consumed_q[0]$_SDFFE_PP0P_
                             139.6   slack (MET)

The lane's 8 x 8 products fill the whole cycle. Clock skew after the tree
may push them negative; a slower product register stage is not planned,
because the PE registers its product before the add already.

The merger's remaining overflow is on the horizontal layers over the
register files::

  M2              219296        106458           48.55%             2 /  0 / 110
  M4              229019        101731           44.42%             3 /  0 / 333
  M6              172150         83035           48.23%             2 /  0 / 499
  Total          1141335        417821           36.61%             8 /  2 / 948

It sits around x = 140 to 160 um and near band 3, where the drain bus and
the neighbour steering cross the strip. Detailed routing waits until it is
gone; a taller strip at the same utilization, or a different order of the
files, are the next steps.

The top's west and east columns are mostly empty: the lanes are 166 um
tall, so a 2:1 outline around them is 502 um wide. A wider, shorter lane
would give the same outline with less area.

Placed cell counts, without taps: lane 22,061, merger 22,095, top 11,748.
Not checked in this run: hold, clock trees, routing, IR drop, power, DRC,
LVS.
