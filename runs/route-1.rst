route-1: every level routed, streamed and run through sign-off
===============================================================

The lane and the merger were built from synthesis to GDS with the floorplans
of place-2 (macros on the track grid), seven threads each, and then run
through the whole `signoff` command in modes func and shift. The clock tree
step ran the clock hooks at an earlier revision than the one committed: the
hooks of commit e66a158 with the HB delay cells freed before a single setup
and hold repair. The committed hooks (commit 5a32233 and later) repair setup,
then hold with CTS_HOLD_CELLS, then setup again, and hold back early gated
branches, so a rebuild from the checkout gives other trees and repairs.

Both partitions routed with no global-route overflow and no detailed-route
violation (lane 0 after 7,298 in the first pass, merger 0 after 7,368).

.. list-table::
   :header-rows: 1

   * - figure
     - spmm_lane
     - spmm_merger
   * - setup WNS, func, slow (ps)
     - -29.3 (2 endpoints)
     - -16.9 (39 endpoints, -216.5 in all)
   * - setup WNS, func, fast (ps)
     - +175.5
     - +188.8
   * - hold WNS, fast (ps)
     - +3.8
     - +5.8
   * - setup WNS, shift, slow (ps)
     - +3,593.5
     - +3,624.6
   * - clock insertion, slow, mean (ps)
     - 365.1 (skew 35.1)
     - 358.5 (skew 35.3)
   * - clock insertion, fast, mean (ps)
     - 212.4 (skew 34.5)
     - 203.5 (skew 30.8)
   * - memories after their branch, slow (ps)
     - 18 to 23
     - 18 to 31
   * - scan chains
     - 1,298, 1,298, 1,298, 1,299
     - 958, 959, 958, 959
   * - cells, placed and routed
     - 25,758 (21,493 at synthesis)
     - 24,220 (19,495 at synthesis)
   * - utilization (cells, taps, memories over the core)
     - 54.7% (plan 54%)
     - 53.9% (plan 53%)
   * - power on the bench workload, typical corner
     - 26.3 mW
     - 69.1 mW
   * - static IR drop (limit 0.5%)
     - VDD 1.27%, VSS 1.04%
     - VDD 1.40%, VSS 1.49%

The lane's two misses are one input path, where hold repair put a 195 ps
HB4 delay cell after the input buffer::

  Startpoint: lw_rsp_valid_i (input port clocked by core_clk)
  Endpoint: u_lend_port.west_valid_q$_SDFF_PP0_
       1    9.6654    0.2304    0.1954    1.1633 ^ hold6089/Y (HB4xp67_ASAP7_75t_R)
                                        -0.0293   slack (VIOLATED)

A smaller delay cell in an ECO on the routed database is the next step;
the fast corner's hold slack on that path decides how small.

The merger misses setup on 39 paths from the partial input registers into
the first adder stage of band 1, by at most 16.9 ps. Its scan enable
reaches enable_q's SE pin with a 363 ps slew at the slow corner, against
the limit of 320 ps::

  fail slew/func/SS: 1 pins over; worst enable_q$_DFF_P_/SE 0.3634 ns (at most 0.32)

Both partitions miss the 0.5% share of the IR-drop limit at their memories,
which the M5 straps at a 5.4 um pitch feed through the memories' M4 pins::

  fail drop/VDD: 1.271 % (at most 0.5), 8.9 mV at u_sram_ptr_first.u_ram (93.058, 50.544)
  fail drop/VSS: 1.4864 % (at most 0.5), 10.4 mV at u_band3.u_file_low.u_macro (210.73, 15.024)

The gate-level runs from an all-ones start fail at time 0 in an RTL
assertion of the top (spmm_out_buffer, line 136), which the gate-level
runs keep because the top stays RTL around the partition's netlist::

  fail synth/test=workload: fails from ones: %Error: spmm_out_buffer.sv:136:
  Assertion failed in spmm_tile_tb.dut.u_out_buffer: 'assert' failed.

With every register at 1, the reset synchronizer's outputs read as out of
reset until core_rst_n has passed through it, so the assertion sees the
starting state. The assertions need to wait for the first reset; that is
an RTL change for the next run.

Both partitions end 0.7 and 0.9 points over their planned utilization,
because the repairs from placement on and the clock tree added 4,265
cells to the lane and 4,725 to the merger (the lane's clock step alone put
in 2,339 hold buffers), against the 12% of cell area that the plan allowed.
LVS, DRC, equivalence, crossings, coverage and mutants passed at both
levels; signoff's verdicts were FAIL for both, on the items above and on
the record check, which has no row in runs/signoff.csv yet.

The top
-------

The top was placed with views of the placed partitions, then taken from
the clock tree to GDS with the views of the routed partitions, each
written in a session of its own corner (commit 44356a3 and the settings of
commit b26fa08, ten threads). The first tree, lined up at the slow corner,
left the drain into the output buffer short of hold at the fast corner::

  u_merger/clk (spmm_merger)           122.2 (pin at the fast corner)
  u_merger/dr_data[127] (spmm_merger)  380.3
  u_out_buffer.entry_data_q[1663]/CLK  422.0
                                       -45.1   slack (VIOLATED)

The top's tree is mostly wire delay, which does not scale with the corner,
while the partitions' insertion is mostly cell delay. Lined up at the fast
corner, the partitions' registers came at 316 to 330 ps against the top's
mean of 324 ps. With global-route parasitics, 3,249 endpoints then missed
hold (the drain by up to 160 ps in the flow's two-corner session), and the
repair did not move the worst miss in 410 iterations, so this pass routed
without repair at global route. Detailed routing ended with no violation
and no global-route overflow.

The written netlist held 14 names that were both a net and an instance
(the trunk and delay buffers of the clock hook), which no tool could read;
the hook now names the nets apart, and a scripted ECO on the routed
database (make -f flow/flow.mk tile-net-names) renamed the 14 nets and
wrote the netlist and parasitics again. Sign-off then read the top
whole.

.. list-table::
   :header-rows: 1

   * - figure
     - spmm_tile
   * - setup WNS, func, slow (ps)
     - -138.9 (u_clocking.divider_q to itself, one endpoint)
   * - hold WNS, fast (ps)
     - -48.8 (1,974 endpoints in func)
   * - clock insertion of the top's registers, slow (ps)
     - 400.8 to 577.3, mean 527.7
   * - partitions' registers against that mean, slow (ps)
     - -21.1 to +31.4
   * - scan chains (scan_out 0 to 7)
     - 3,554, 3,556, 3,554, 3,556, 3,894, 3,894, 3,315, 3,315 (28,638 in all)
   * - channels
     - 12.000 um between lanes, 11.976 um from lanes 1 and 2 to the merger
   * - die
     - 440.1 x 216.0 um (95,062 um2)

The divider register misses setup on its own toggle because the clock hook
moved it to the clock pin after the scan chains had been stitched, so its
QN drives a long scan wire (48 fF against 46 fF, 1.1 ns of slew); the same
register's clock pin sees 438 ps of slew at the typical corner. The
AXI4-Lite registers arrive 54 to 60 ps ahead of the core registers' mean.
Flat timing over the final netlists and parasitics of every level gives::

  mode  corner setup WNS   setup TNS  hold WNS    hold TNS  result
  func  slow      -138.9      -737.6     -39.4      -224.6  FAIL
  func  fast       111.0         0.0     -49.6    -62032.1  FAIL
  shift slow       632.9         0.0      48.9         0.0  PASS
  shift fast       717.8         0.0      -4.2        -4.2  FAIL

The top's sign-off ran in three parts side by side, each with its own
output folder: the function checks (bench, coverage and mutants pass,
gatesim fails as at the partitions), the layout, logic and timing checks
(equivalence, LVS, routing, placement, grid, power and the timing set-up
checks pass; slack, electrical, clocks, ir and levels fail; goals and
record cannot run in a split run or without a record row), and DRC. The
top's DRC splits the GDS into 198 windows; after 40 minutes at two jobs it
had finished 14, so it did not end in this session and gives no result.
It needs a run of its own with more jobs.

The scan shift simulation passed at every level. The top's structure and
crossings checks failed first on four constant AXI4-Lite response bits,
four unread address bits and the reset synchronizers; those are now listed
in signoff/spmm_tile.toml with their reasons and pass (a run of those two
checks alone). The top's gate-level runs stop at time 0 on the same RTL
assertions as the partitions'.

The top misses its 2.5% share of the IR-drop limit by far, worst at the
clock buffers in the south margin under the merger::

  fail drop/VSS: 11.658 % (at most 2.5), 81.6 mV at delaybuf_19_core_clk (206.064, 13.5)
  fail drop/VDD: 8.9056 % (at most 2.5), 62.3 mV at wire3657 (180.198, 66.15)

The top's grid in that margin and in the channels is the first thing to
read on the drop map.

The idle-power check on the final netlists of all levels, with the bench's
workload (load window inside job 1's compute) and a 600-cycle idle tail at
the typical corner, passed::

  spmm_lane    all lanes              28.504        3.904     13.7%
  spmm_merger  u_merger               19.833        0.228      1.2%
  spmm_tile    top cells               2.284        2.255     98.7%
  tile         standard cells         50.621        6.387     12.6%
  idle/load 12.62% of the standard-cell power, limit 15%

The top's own cells draw almost as much idle as under load, since only the
lanes and the merger have root gates; they are 4.5% of the load power.

Pictures: runs/spmm_tile_routed.png, runs/spmm_lane_routed.png,
runs/spmm_merger_routed.png (since replaced by those of later runs).
