release-11: the top laid out again with the reset mend, not signed off
======================================================================

Commit baa089b changes the top's own logic and constraints to mend two
reset faults (the specification's Resets section), and the top and the B0
tile were laid out and signed off again on it. The lanes and the merger do
not change. A clean clone built the lane and the merger from commit 99c772a,
whose partition sources, scripts and constraints are those of baa089b, and
was then brought to baa089b, and later to a262d32, before the top was built.
``make -j3 signoff FLOW_THREADS=6`` ran twice in it: the first run, at
baa089b, stopped in the top's global-route stage; the second, at a262d32,
built the top from its clock tree on, the B0 lane and the B0 tile, ran
``signoff run --record`` on every level of both revisions and then the own
checks. Nothing was built by hand.

The two faults
--------------

Reset meeting a write. The register file formed its handshakes from its
port outputs, which the hold synchronizer gates asynchronously, so the
load enable of CONTROL and SCRATCH, which a core reset does not reset,
changed as soon as a reset asserted. A new own check, make reset-paths,
traces the flops' clear arcs in sta and lists every endpoint of core_rst_n
and axil_rst_n. On the synthesized top of 99c772a it failed on 73
endpoints, among them all three CONTROL bits and all 32 SCRATCH bits:

::

    FAIL  u_regfile.control_q[0]$_SDFFE_PN1P_/D is reached from core_rst_n and axil_rst_n, arrival 436.2 ps
    FAIL  u_regfile.scratch_q[31]$_SDFFE_PN0P_/D is reached from core_rst_n and axil_rst_n, arrival 517.6 ps

The worst path to control_q[0] runs from axil_rst_n through hold_in_n
(28.0 ps) and the clear arc of u_hold_sync's second flop (127.3 ps) to
s_axil_wready (206.5 ps) and on to the D pin (436.2 ps). On baa089b the
check passes with 19 endpoints, all of them allowed: the six clear pins of
the synchronizers, the D pins of the synchronizers' second flops and of the
three first stages after them, and the seven held handshake outputs. The
handshakes inside now take registered terms only, and the reset exceptions
are narrowed to the synchronizers' clear pins.

Short core reset during a loan. The lend stages' reset copies released
before the lanes' own registers reset, so a response that a lane still sent
reached a stage whose request count had been cleared. The run
reset_lend_short failed on 99c772a:

::

    reset_lend_short FAIL    0.04 s  [1787000] %Error: spmm_lend_stage.sv:102: Assertion failed in spmm_tile_tb.dut.u_lend_stage0: 'assert' failed.

Each stage's copy now takes the next value of the top's receive reset
(core_rst | ~partitions_ready), and on baa089b all 13 runs of make
bench-local pass, reset_lend_short among them.

The first make signoff: the top's global-route stage stopped
---------------------------------------------------------------

The first ``make -j3 signoff``, at baa089b from 04:00, built the top
through the clock tree and its first global route (no overflow), and the
hook after global routing (flow/scripts/grt_post.tcl) added its delay
stages and routed again. Its slew repair then stopped the stage:

::

    repair_design -verbose -slew_margin 20
    Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
            0 |     +0.0% |       0 |       0 |             0 |     17629
    [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The repair ran on the routes' own parasitics (estimate_parasitics
-global_routing), with which the resizer has the router update each
changed net's route, and the router stopped in that update, although the
full route before it had no overflow. The same hook's later repairs had met
this before and read the routes' parasitics from a SPEF instead, which ends
the updates (grt_annotate). Commit a262d32 has the slew repair do the same.
The lane had already passed its record run; the run was stopped, and the
second ``make -j3 signoff`` started at a262d32 at 04:41. It took the top on
from its clock tree. In the stage the slew repair now put 12 buffers in 16
nets, the hold repair 795 delay cells (worst hold -17.3 ps to +10.0 ps),
and the flow read setup +12.9 ps and hold +6.6 ps on the routes.

Results
-------

The second make signoff ran ``signoff run --record`` on every level. The
partitions and the B0 lane signed off as in release-10, with the same
figures. Both tops failed three checks:

::

    SIGNOFF PASS spmm_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS spmm_merger: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS spmm_lane_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL spmm_tile (not signed off): 26 passed; failed: slack, electrical, exceptions; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL spmm_tile_b0 (not signed off): 26 passed; failed: slack, electrical, exceptions; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - level
     - setup / hold (ps)
     - cells (synthesis / placed)
     - static drop
     - power (typical)
   * - spmm_lane
     - +45.7 / +12.6
     - 21,479 / 27,736
     - 0.41%
     - 26.30 mW
   * - spmm_merger
     - +8.6 / +3.4
     - 19,299 / 23,955
     - 0.36%
     - 69.21 mW
   * - spmm_lane_b0
     - +39.7 / +13.4
     - 21,822 / 27,751
     - 0.41%
     - 26.25 mW
   * - spmm_tile
     - +11.1 / -7.7
     - 10,665 / 16,252
     - 2.09% on VSS, 1.56% on VDD
     - 177.79 mW
   * - spmm_tile_b0
     - +11.1 / -7.7
     - 10,665 / 16,252
     - 2.09% on VSS, 1.56% on VDD
     - 177.62 mW

Every other check of the tops passed: bench, coverage, mutants, gate-level
runs, equivalence, crossings, routing, DRC, LVS, the static drop, power and
the clocks check (every core_clk port register within 40.9 ps of their mean
at the slow corner, against 47.2 ps).

The three failures, the same at both tops:

::

    fail hold/shift/FF: -0.007703 ns (at least 0), s_axil_wdata[0] to u_regfile.wdata_q[0]$_DFF_P_/D; 48 of 10271 endpoints miss, by 0.2207 ns in all
    fail slew/func/SS: 5 pins over; worst place4143/A 0.5102 ns (at most 0.32), wire4262/A 0.3927 ns (at most 0.32)
    fail paths: 2 of 5 exceptions match no path in any mode: set_false_path at constraints/spmm_tile.sdc:90, set_false_path at constraints/spmm_tile.sdc:99

- Hold in mode shift at the fast corner: the 48 endpoints are the register
  file's holding registers behind AXI4-Lite inputs (32 wdata_q, 10
  awaddr_q, 3 wstrb_q, aw_held_q, awready_q and bvalid_q). The top's hold
  stage judged them passing, and so does flat timing (+18.0 ps in shift at
  the fast corner). The port budgets count from the register whose clock
  arrival lies nearest the mean of the top's registers (at_mean_arrival).
  Sign-off's session of mode shift at the fast corner takes
  u_lend_stage0.to_east_rsp_group[152], at 0.355 ns; the hold stage's
  judge of the same mode and corner, on the same database, takes
  u_job_ctrl.window_q[1], and it read these paths about 26 ps better than
  sign-off. Both load one corner. The parasitics are not the cause:
  sign-off's FF.spef is the final SPEF, and the judge run again by hand on
  it still read +18.0 ps, as it did with the analysis type set to on-chip
  variation after the constraints, as sign-off sets it. The lead found so
  far: in the judge's session the mean arrival counts 463 registers of
  core_clk, only those on the ungated branch (mean 386.9 ps), and finds no
  core_clk arrival at u_lend_stage0.to_east_rsp_group[152], which is behind
  a clock gate, while sign-off's timing reaches all 4,047 clock pins. Why
  the judge's session does not carry core_clk through the clock gates was
  not found. The axil_clk
  branch reaches the register file about 54 ps after sign-off's reference
  (0.408 ns). Not repaired in this run.
- Slew: five pins over 320 ps, on nets of 62 to 89 um that run north-south
  through the channel between lanes 1 and 2 (place4143/A 510 ps, wire4262/A
  393 ps, wire3138/A 353 ps on core_rst_n from its pin, _14816_/A 322 ps,
  wire4315/A 321 ps on the clock trunk). Their drivers are already LVT, so
  the threshold-swap stage could not help, and the flow's own view of the
  routed top did not see them over its margin. Not repaired in this run.
- Exceptions: the false paths from the reset pins to the first flop after
  each synchronizer and to the held handshake outputs run only through the
  synchronizers' clear arcs, which the timing analysis doesn't trace, so
  they match nothing. Commit a450a82 removes them. ``signoff run
  signoff/spmm_tile.toml --only lock,design,sdc,exceptions,constrained,clocks``
  at a450a82, on this run's databases, passed exceptions (3 of 3), sdc,
  constrained and clocks. The layout does not change with them, as they
  matched no path in the flow either.

The flow's own view of the top's stages: setup +12.9 ps and hold +6.6 ps
on the global routes; after the detailed route the repair stage read +4.8
/ +4.1 ps and put 13 buffers on 20 nets over the slew limit; the hold stage
put two buffers before partition pins and 363 delay cells, with its judges
at setup -3.5 ps (slow) and hold +12.0 ps (fast) in mode func before its
route; the threshold-swap stage swapped 5 cells and read +6.9 / +1.6 ps.
The top's placed cells fell from 16,614 to 16,252, most of the difference
in hold cells (363 here, 727 in release-10).

Own checks
----------

The own checks were run on the final views as soon as the top's final
files were written (06:40), side by side with the tops' sign-off runs and
each into a folder of its own, and make signoff then ran them again in
its own-check step:

- flat-timing passes: func setup +8.4 ps at the slow corner, hold +2.0 ps
  at the fast corner; shift +600.9 ps and +18.0 ps. flat-timing-b0 passes:
  +8.2 ps and +2.0 ps; shift the same.
- check-utilization (lane 53.70%, merger 52.65%, channels 12.000 um and
  11.976 um), check-slvt (0 SLVT cells of 151,151 in the tile) and
  reset-paths (19 endpoints, all allowed) pass.
- idle-power passes: 12.89% (50.98 mW under load, 6.57 mW idle, typical
  corner); idle-power-b0 passes: 12.93% (51.01 mW, 6.60 mW).
- scan-shift flushes every chain: lane 1,298 to 1,299 flops, merger 958 to
  959, tile 3,317 to 3,894, as in release-10.
- scan-shift-b0 flushes every chain of the B0 lane and of the B0 tile for
  the first time. The B0 lane's chain 2 holds 1,302 flops (1,298 in A0),
  with the group queue's two new flops after u_group_queue.count[1] at
  positions 435 and 436 and the fetch unit's after
  u_fetch.u_group_build.row_valid_q[0] at 445 and 446; the other chains and
  every polarity are as in A0. In the B0 tile, chains 1 and 3 hold 3,560
  flops and chains 4 and 5 3,898, four more than A0's each, and chains 0,
  2, 6 and 7 are as in A0. scan-shift-fault-b0, with the three fault cases
  on a copy of the B0 lane, caught every fault.
- tile-clock-report ran with no failure (the specification's tree tables
  come from it), as did the lane's and the merger's.
- xcheck (28 control outputs known in all 512 cycles) and trace-compare
  (all 10,538 cycles match) pass.

make signoff's own-check step ran every own check again from 07:27 and
ended at 08:00 with "own checks: every check passed", every figure the
same as above. make signoff itself exited with an error, because of the
two tops' sign-off runs.

What this run did not do
------------------------

- The tops' misses were not repaired. A repair needs the hold stage's
  judges to count the port budgets from the register that sign-off takes,
  which needs the cause of the difference first, a repair of the five long
  nets after the final route, and a new route of the top, which did not
  fit in this run.
- ``signoff run --release`` was not run, and ``make handoff`` was not run
  on this run's databases, so the hand-off views are still release 1.0's.
- Flat timing read the same +18.0 ps as the judge on these 48 paths, so
  its figures on paths from and to the ports may rest on the same
  reference register, and be better than sign-off's, until the judge's
  difference is explained.
- make reset-paths allows the D pin of each synchronizer's second flop,
  which the first flop's clear arc reaches, whatever drives it, so another
  asynchronous net wired into that pin would not be reported. With the
  partitions as black boxes (the synthesized top in make check), the linker
  drops lane ports that lane 0 leaves open, and a reset path ending on one
  of them would not be seen; on the final netlist the partitions' Liberty
  views are linked.
