release-6: the top with its hold stage, and the merger synthesized anew
======================================================================

A clean clone of commit 1142c23 built both partitions with make -j 2
partitions (FLOW_THREADS=6). The clone then took the commits up to be6cfc2,
which change the flow's files only (the top's hold stage 5_5_hold, the
shared repair procedures in eco_route.tcl, the hold exception from core_clk
to axil_clk back in the top's flow constraints, and the top's routed repair
at 10% slew margin), and built the top with make -f flow/flow.mk tile-final
(FLOW_THREADS=8). While the top was built, the merger's sign-off failed;
commit 64fb150 changed its routed repair, and make -f flow/flow.mk
merger-final merger-abstract built it again from its routed database
(5_3_fillcell.odb). The top's stages up to its routed repair had read the
merger's first views, its hold stage read the new ones, and its GDS merges
the new merger. The top's final views were written with the flow's
do-finish and do-gds steps: make's own finish target, seeing the merger's
new LEF, had begun the top again from synthesis, and was stopped before it
reached placement. `signoff run --record` ran on each A0 level and on the B0 lane, which make
lane-b0 built on release-6's base lane; no `--release` run was made, and
the B0 tile was not built.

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
     - SIGNOFF PASS, 27 checks (second build)
     - +8.6 / +3.4
     - nothing; the first build failed setup by 103.3 ps and slew on 2 pins
   * - spmm_lane_b0
     - SIGNOFF PASS, 29 checks
     - +39.7 / +13.4
     - nothing; 87 cells added, routed whole after DRT-1231 on the kept wires
   * - spmm_tile
     - SIGNOFF FAIL, 27 passed
     - -6.6 / +9.2
     - setup on 1 endpoint; the stale pending row of its hold; 2 slew pins
       (open under their pending row)

The merger
----------

Its synthesis differs from release-5's (19,299 cells against 19,125): the
assertion arming change of commit 0cf18a2 reads nothing that synthesis
keeps, but it moved Yosys's mapping (a second synthesis of the same commit
gave the same netlist, so the change, not chance, made the difference).
The lane's netlist is unchanged. On the new netlist the merger's routed
repair read setup +19.9 ps before it and -70.9 ps after: it had put a hold
buffer (HB4xp67) at the input port drain_tile[1], where it drove 12.5 fF of
wire (221 ps), while the repair timed the nets it makes with no wire
(EST-0027). Sign-off read -103.3 ps. With ECO_REPAIR_ON_ESTIMATES (commit
64fb150) the repair reads the extraction over a placement estimate, so its
new nets have wire: it put 20 hold buffers where it had put 39, routed them
with the other wires kept in 31 minutes to 0 violations, and sign-off
passed at +8.6 ps / +3.4 ps.

The top
-------

- Routed repair (5_4_eco): setup +5.1 ps and hold -16.3 ps on the flow's
  view before it, 112 cells added, then the whole top routed again.
- Hold stage (5_5_hold, eco_hold.tcl): 16 slew buffers at 15% margin; the
  AXI4-Lite clock gate from ICGx2 to ICGx3 (322.2 ps of slew at
  wire4119/A); setup repair at 20 ps, which could not raise the worst
  endpoint (u_lane2/scan_in[3], +7.3 ps); a buffer beside lane 3's scan
  input; 297 delay cells, 293 of them in the first round, nearly all at the
  fast corner's 12 ps margin (the output buffer's entry registers, the lend
  staging, the AXI4-Lite synchronizers). The judges then read hold +29.4 ps
  (func, slow), +12.0 ps (func, fast), +56.3 ps and +13.8 ps (shift), setup
  +7.3 ps. 314 cells added and 3 resized, and the whole top routed again.
- Sign-off: hold passes in both modes at every corner (+9.2 ps), and the
  stale hold row of signoff/pending is reported for removal. Setup misses
  by 6.6 ps on one endpoint, m_axis_tready into the clock gate _14746_/ENA:
  the path's cells are LVT already, and the gate's setup time is 79.9 ps
  under 99.7 ps of clock slew from wire4116, a BUFx24 at the end of a long
  trunk wire. Slew: u_stream_in.beat_data_q[75]/SI at 340.4 ps and
  wire4121/A (axil_clk behind the gate) at 338.3 ps. DRC, LVS, IR drop,
  routing, clocks, equivalence, gatesim (24 of 24, with the new arming),
  bench, mutants and levels pass. Power 177.73 mW.
- A threshold-swap stage (5_6_vt, eco_vt.tcl, commit 2e0e8c1) then ran on
  this database: 6 swaps, the driver of the first slew pin among them; it
  could not reach the setup miss (its cells are LVT, and the gates have no
  LVT twin), and its result was neither finished nor signed off. The
  figures above are from the database before it.

Own checks (on release-6's final netlists)
------------------------------------------

- flat-timing fails: setup -13.1 ps (TNS -20.2 ps) at the slow corner,
  scan_in[6] into lane 2's ld_data_q[118]/SI, through the lane's own input
  buffer and a 118.5 ps hold cell inside the lane; hold passes in both
  modes at both corners (func fast +2.0 ps, shift fast +6.7 ps). Lane 3's
  scan input, which failed by 24.7 ps in release-5, got its buffer from the
  hold stage and no longer fails.
- check-utilization and check-slvt (0% SLVT) pass.
- idle-power passes: 12.78% of the standard-cell power (50.93 mW under
  load, 6.51 mW idle, typical corner).
- scan-shift passes at every level (the top: 8 chains, 28,642 scan flops).
- xcheck and trace-compare did not run on release-6 (they read the RTL,
  which has not changed since release-5, where both passed).

Trial
-----

runs/top-5.rst records the hold stage's trial on release-5's routed top,
which set the stage's margins.
