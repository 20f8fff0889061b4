release-5: the top with fitted estimates and a routed repair
===========================================================

A clean clone of commit 5177a30 built both partitions with make -j 2
partitions (FLOW_THREADS=6). The clone then took commit ea28449, which
changes only files of the top (the fitted layer parasitics of run top-3,
slew repair on the global routes, and a hold exception from core_clk to
axil_clk in the flow's constraints), and built the top with make top
(FLOW_THREADS=8), its routed repair stage included. At commit 47b7a2b
(which adds the B0 patch of run b0-2 and no file that the A0 levels read)
`signoff run --record` ran on spmm_lane, spmm_merger and spmm_tile, and
make lane-b0 built the B0 lane; the project's own checks ran except
idle-power-b0. No `--release` run was made, and the B0 tile was not built.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup / hold (ps)
     - what failed
   * - spmm_lane
     - SIGNOFF PASS, 27 checks
     - +45.7 / +12.6
     - nothing
   * - spmm_merger
     - SIGNOFF PASS, 27 checks
     - +17.6 / +5.7
     - nothing
   * - spmm_tile
     - SIGNOFF FAIL, 25 passed
     - +15.7 / -25.6
     - hold, 6 slew pins, gatesim from one random start, levels (run
       before the partitions' runs ended)
   * - spmm_lane_b0
     - SIGNOFF FAIL, 28 passed
     - +39.7 / +13.4
     - the stale pending row of its setup

The partitions' figures equal release-4's, as their inputs did not change.

The top
-------

- Setup at the slow corner went from -16.4 ps to +15.7 ps and the merger's
  scan outputs from -42.5 ps to passing. The partitions were lined up on
  the fitted estimates in 5 rounds of delay stages, against 10 in
  release-4.
- Slew: 6 pins over 320 ps (22 in release-4), worst
  u_lend_stage2.to_west_rsp_group[36]/SI at 398.8 ps, all scan inputs in
  the lend staging. The routed repair (eco.log) found 9 slew violations
  and 72 hold endpoints at 10% and 3 ps of margin, added 80 cells, and
  the flow's route step then routed the whole top to 0 violations in
  21 minutes. The routes after the repair are not the ones it repaired on.
- Hold: -25.6 ps at the slow corner on 25 endpoints in func and 64 in
  shift, -10.2 ps at the fast corner on 2, on scan hops from core_clk
  registers into axil_clk registers (u_lend_stage1.to_west_rsp_group[155]
  to u_clocking.axil_stage1_q/SI, with no cell between). The flow's hold
  exception from core_clk to axil_clk kept every repair off them. The
  exception rested on a trial that had read no wire on signal nets (run
  top-3), and commit b057c52 takes it out.
- gatesim: every run failed from the random start seed1 (the other three
  starts passed), on the merger's check that partials of one cycle share a
  row, at 2 ns, inside the power-on reset. The checks arm on the first
  cycle of reset, and in that start a reset register began at 1, which
  armed them one cycle before the real reset reached the merger. The
  checks now arm after two cycles of reset (rtl/spmm_check_arm.sv, a file
  that synthesis keeps nothing of), and sign-off's gatesim on the same
  netlists with that RTL passed 24 of 24 items (its own run, --only
  gatesim).
- levels failed because the top's run judged it before the partitions'
  runs had written their reports; a run of --only levels afterwards passed
  both items.
- IR drop 0.49% on VSS and 0.55% on VDD, DRC, LVS, routing, clocks (port
  skew 11.4 ps at the slow corner), equivalence, bench and mutants pass.
  The recorded power of the top (3.31 mW) is its own cells alone, because
  its run read the partitions' reports before they were written.

Run top-4, a trial after this run
---------------------------------

In a scratch copy, the routed repair stage ran again on release-5's routed
top with the hold exception taken out of its constraints and slew repaired
at 25% margin. It added 532 cells, most of them hold buffers on the
core_clk to axil_clk paths, which the flow's view with both corners
loaded reads up to 150 ps short. After the full route, sign-off's slack
and electrical checks (--only) read setup -22.2 ps on 12 endpoints
(m_axis_tready to u_out_buffer.tile_done), an output budget -2.2 ps, hold
-12.0 ps in shift at the slow corner on 42 endpoints (s_axil_wdata[17] to
u_regfile.wdata_q[17]), and 6 slew pins (worst 412.2 ps, lend staging
scan inputs again). So neither setting closes the top. The hold on the
AXI4-Lite paths needs a repair that sees each corner alone, and the slew
on the staging's scan inputs needs buffering that survives the full
route.

B0 lane
-------

make lane-b0 at commit 47b7a2b (run b0-2's registered flags and the
scan-splice fix) added 87 cells, removed 72 and moved none. Its sign-off
run (--record) ended SIGNOFF FAIL with 28 checks passed: setup +39.7 ps
and hold +13.4 ps, the frozen table, equivalence against the resynthesized
B0 netlist, DRC, LVS, the bench and the mutants all pass, and slack failed
only on the pending row of the old setup miss, which is taken out.

Own checks
----------

check-utilization, check-slvt, idle-power (12.79%), scan-shift, xcheck and
trace-compare (10,538 cycles) pass, as do the three clock reports.
flat-timing fails: func setup -24.7 ps at the slow corner (scan_in[7] to
lane 3's ld_data_q[118], 183.7 ps of it in the lane's own input buffer),
hold -25.6 ps and -10.2 ps (the top's hold misses above), shift hold
-6.5 ps at the fast corner.
