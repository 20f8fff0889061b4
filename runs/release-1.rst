release-1: make signoff from a clean checkout
=============================================

A fresh clone of commit ccf7fc1 ran ``make -j 3 signoff FLOW_THREADS=7
SIGNOFF_JOBS=4 SIGNOFF_TOP_JOBS=12`` with an empty build folder: both
partitions from synthesis to GDS side by side, their views, their sign-off
runs while the top was built, then the top and its sign-off run, then the
project's own checks. It is the first run of every level from the committed
scripts, and it carries the changes that route-1 called for:

- the RTL assertions wait for their module's first reset (spmm_check_arm);
- the root gate and its enable register are fixed at the clock pin before
  placement and scan stitching, and the top clocks its divider from the
  ungated root buffer;
- the memories have M5 straps of their own at a 1.08 um pitch, and the
  top's straps stop 0.5 um inside the rows' halo around the partitions.

It has no timing repair on extracted parasitics (run eco-0).

Partitions
----------

Both partitions routed with no global-route overflow and no detailed-route
violation; the detailed router took 111 minutes on the lane and 90 on the
merger at seven threads, beside each other and beside other work. Both
sign-off runs end in SIGNOFF OPEN: every check that fails has its row in
signoff/pending.

.. list-table::
   :header-rows: 1

   * - figure
     - spmm_lane
     - spmm_merger
     - route-1 (lane / merger)
   * - setup WNS, func, slow (ps)
     - -16.1 (7 endpoints, -53.5 in all)
     - -20.6 (25 endpoints, -183.2 in all)
     - -29.3 / -16.9
   * - setup WNS, func, fast (ps)
     - +193.0
     - +182.2
     - +175.5 / +188.8
   * - hold WNS, fast (ps)
     - +0.6
     - +4.0
     - +3.8 / +5.8
   * - setup WNS, shift, slow (ps)
     - +3,646.0
     - +3,602.2
     - +3,593.5 / +3,624.6
   * - clock insertion, slow / fast (ps)
     - 355.4 / 206.8
     - 372.7 / 211.1
     - 365.1 / 212.4, 358.5 / 203.5
   * - scan chains
     - 1,298, 1,298, 1,298, 1,299
     - 958, 959, 958, 959
     - the same
   * - cells, placed and routed
     - 25,813
     - 23,675
     - 25,758 / 24,220
   * - utilization
     - 54.82% (plan 54%)
     - 53.47% (plan 53%)
     - 54.7% / 53.9%
   * - power on the bench workload, typical corner (mW)
     - 26.4
     - 69.1
     - 26.3 / 69.1
   * - static IR drop (limit 0.5%)
     - VDD 0.78%, VSS 0.45%
     - VDD 0.97%, VSS 0.79%
     - 1.27% / 1.49%
   * - gate-level runs
     - 22 of 22 pass
     - 22 of 22 pass
     - fail at time 0

The tool's lines for the checks that fail::

    spmm_lane   fail setup/func/SS: -0.016097 ns (at least 0), u_group_queue.head_slot_q[0]$_SDFF_PP0_/QN
                     to u_lend_port.lw_rsp_group_o[87]$_DFF_P_/D; 7 of 10750 endpoints miss, by 0.05351 ns in all
    spmm_lane   fail drop/VDD: 0.78314 % (at most 0.5), 5.48 mV at clkbuf_u_sram_ptr_second.u_ram (90.45, 71.55)
    spmm_merger fail setup/func/SS: -0.020638 ns (at least 0), p0_band[0] to part_band_q[0]$_DFF_P_/D;
                     25 of 8326 endpoints miss, by 0.1832 ns in all
    spmm_merger fail slew/func/SS: 1 pins over; worst dr_data[56]$_DFF_P_/D 0.3296 ns (at most 0.32)
    spmm_merger fail drop/VDD: 0.97286 % (at most 0.5), 6.81 mV at hold7679 (43.605, 26.73)
    spmm_merger fail drop/VSS: 0.789 % (at most 0.5), 5.52 mV at clkbuf_u_band1.u_file_low.u_macro (97.038, 26.46)

The memories' own straps brought the drop at the memory pins under the
share: 2.6 mV on VDD and 2.9 mV on VSS (0.37% and 0.41%) at the lane's
pointer memories, and 2.7 mV (0.39%) at most at the merger's register
files, where route-1 read 1.27% and 1.49% at those pins. What is left sits
on the rows beside the memories: the core straps stop at the edge of the
memories' 2 um row halo, so the rail on that edge gets no via (the lane's
row above the second pointer memory), and the row ends beside a register
file lie up to 4.4 um from the last strap (the merger). The partition grid
now runs the core straps to 0.5 um from each memory (checked on the
merger's grid: the strap 1.1 um left of a file now runs its full height);
that change came after this run.

The setup misses are a few paths each, 16 to 21 ps short, where route-1's
were on other paths; on route-1's databases the timing repair stage closed
such misses with threshold-voltage swaps (run eco-0).
