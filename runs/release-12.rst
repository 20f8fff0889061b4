release-12: the top's hold stage judges shift as sign-off does, and repeats its long nets
========================================================================================

Run release-11 left both tops failing sign-off's hold check in mode shift
at the fast corner (-7.7 ps, 48 AXI4-Lite inputs into the register file)
and its slew check (five pins over 320 ps). This run finds the cause of
the first, mends both in the top's hold stage (5_5_hold) and lays the top
out again from that stage. The lanes, the merger, the B0 lane and the top
up to its first repair stage (5_4_eco) are release-11's databases, in the
same clean clone (build folder kept), brought from a262d32 to the commits
below; the only input of those stages that changed since a262d32 is
constraints/spmm_tile.sdc, whose two reset exceptions that a450a82 removed
matched no path.

Cause of the hold miss
----------------------

An ICG cell whose SE pin is held at 1 passes no rising clock edge in the
timing analysis that the flow runs: the constant selects the cell's
conditional CLK-to-GCLK arc, which only falls. Mode shift holds scan_en
at 1, so in the hold stage's judges of shift, and in flat timing's shift
sessions, every register behind a clock gate had no clock. That includes
the whole AXI4-Lite side, which the divider's gate clocks, and so the 48
endpoints that failed were never judged. It also moved the port budgets.
They count from the register whose arrival lies nearest the mean of the
clock's registers, and that mean then covered 463 of the top's 4,042
registers. Sign-off times those registers with the gates passing the clock.

flow/scripts/open_test_enables.tcl gives every clock gate's SE pin an
unknown value before the mode's constraints are read. The hold stage's
judge does this in mode shift, and so do flat timing's shift sessions.
Checked on release-11's final top (aaaadd0):

- the judge of shift at the fast corner takes sign-off's reference
  register (u_lend_stage0.to_east_rsp_group[152]), sees core_clk at 4,042
  registers, and reads -7.70 ps at u_regfile.wdata_q[0], sign-off's figure
  (it read +18.0 ps before);
- flat timing's shift session at the fast corner fails, with hold -3.3 ps
  on the same path (TNS -43.9 ps), where it passed at +18.0 ps. Its shift
  sessions now report 332 register clock pins without a clock edge, as its
  func sessions do (lanes 0 and 3's unused lend port registers), against
  27,538 before.

Flat timing counts its port budgets from the mean of every level's
registers, so its port paths read 4.4 ps better here than the top's
sign-off, which counts from the top's own registers.

Cause of the slew miss
----------------------

The five nets run from the core's lower edge, where the clocking block
and most ports stand, to the lanes and the north strip. The merger blocks
M1 to M6 between them, so the router takes these nets round it on M2 and
M3: place4143/A's net joins pins 89 um apart over a route of 316 um.
repair_design plans its buffers on straight estimated routes and saw
nothing to do.

The first try (aaaadd0) put a BUFx6f halfway between the pins. That point
lies over the merger, so the legalizer moved each repeater to the
merger's upper edge, and the first half of each net kept its detour:
468.2 ps at eco_slew_17278/A. ``signoff run --only
slack,electrical,clocks`` on that database read slew failing on six pins,
hold passing in every mode and corner (+3.9 ps at worst), setup +6.6 ps,
and clocks passing. The row spmm_tile:slack:hold/shift/FF then had
nothing under it.

The second try (5a96e6e) finds the driver-to-pin path in the routed wire
and puts the repeater halfway along it, at the merger's sides. Since the
whole route after the stage moves these nets (u_merger/scan_in[2], under
the margin before the first try's route, read 367.0 ps after it), every
signal net with a pin over 192 ps (40% under the limit) whose route from
its driver is longer than 30 um got one repeater, driving all of that
net's pins over the margin: 179 repeaters. The slew report lists a
driver's output pin as well, and insert_buffer took such a pin as a load
and joined the driver to the repeater's output, so 63 nets had two
drivers. ``signoff run --only slack,electrical,clocks`` on that database
read two slew pins over (u_stream_in.beat_data_q[75]$_DFF_P_/SI, 347.8 ps
at the slow corner, one of the shorted nets, and wire4315/A, 322.8 ps at
the fast corner) and 22 hold endpoints at the fast corner, worst -8.4 ps
(u_lane3/lw_rsp_group_o[140] into u_lend_stage2); it was stopped there,
since the netlist was wrong.

The third try (56c9859) hands insert_buffer only load pins and stops the
stage on any net with more than one driver (FLW-0978 after the repeaters,
FLW-0979 before the route). That check, run on the second try's database
after its repeaters, finds 63 such nets (eco_slew_9_net7283 first), and
none on 5_4_eco. Repeaters now go only on nets routed over 100 um, and the
hold margin at the fast corner is 16 ps instead of 12, since release-11's
route left 2.0 ps of the 12. It started at 11:05 from 5_4_eco.

The third try's hold stage put 89 repeaters, two buffers before partition
pins and 890 delay cells (its judges: 890 endpoints under the 16 ps margin
in round 1, none in round 2), and found no net with two drivers. After the
stage's full route the threshold-swap stage swapped one cell. ``signoff
run --record`` on that top (stopped before drc, since the next stage
changed the database) passed slew at every corner, so the slew row had
nothing under it, and passed lvs, routing, crossings, equiv, clocks and
the mutant draw; it failed hold at the fast corner by less than 1 ps:

::

    fail hold/func/FF: -0.000867 ns (at least 0), u_stream_in.ld_data[8]$_DFF_P_/QN to u_stream_in.beat_data_q[173]$_DFF_P_/SI; 4 of 10271 endpoints miss
    fail hold/shift/FF: -0.000938 ns (at least 0), s_axis_tdata[3] to u_stream_in.beat_data_q[3]$_DFF_P_/D; 9 of 10271 endpoints miss

The stage had left these paths at least 16 ps over, on the routes from
before it; its full route took up to 17 ps of that.

The last hold stage
-------------------

Commit 03a93f7 adds 5_7_fix (flow/scripts/eco_fix.tcl) after the
threshold swaps: the same judges on the routed database's own extraction,
a delay cell before each endpoint under 4 ps, and a route of only the
changed nets and their neighbours' with every other wire kept. The judges,
the delay cells, the hold-cell placement and the two-driver check moved
from eco_hold.tcl into flow/scripts/eco_judge.tcl, which both stages
source. The hold stage of this run ran at 56c9859, before that move; the
stage's file dates were set back in the clone so that make did not run it
again, and the moved code ran in this run only in 5_7_fix. On the third
try's database its judges read hold -0.9 ps at the fast corner in both
modes, as sign-off did, and 85 endpoints under 4 ps.

The first attempts of the last hold stage
-----------------------------------------

- spmm_lane, spmm_merger and spmm_lane_b0: ``signoff run --record`` in
  the first ``make -j3 signoff`` of this run (at aaaadd0, on release-11's
  databases) ended SIGNOFF PASS with 27, 27 and 29 checks, with
  release-11's figures. That make was stopped when the first try's top was
  found to fail slew.
- spmm_tile, third try (56c9859): sign-off's timing read setup +11.3 ps in
  mode func at the slow corner and hold +22.2 ps at the slow corner, and at
  the fast corner -0.87 ps (func) and -0.94 ps (shift); slew passed at
  every corner; lvs, routing, crossings, equiv, clocks (43.5 ps of the
  47.2 ps port-register window in the first try) and the mutant draw
  passed. The run was stopped in drc, and the B0 tile's and the own
  checks' runs with it, when the last hold stage began.
- 5_7_fix on the third try's top, first attempt (03a93f7): its judges read
  hold -0.9 ps at the fast corner in both modes and 85 endpoints under its
  4 ps margin, and it put an HB1xp67 before each. Its route of the changed
  nets (381 nets, with every other wire kept) went from 915 violations to
  282 in two passes, and then stopped on a kept wire at
  u_regfile.scratch_q[13]'s SE pin (DRT-1231). The retry that frees the
  nets around such a pin did not start, because the message was not in the
  captured log, and the stage began to route every net again; that was
  stopped, since a whole route moves hold by more than the stage repairs.
- Second attempt (a839e70): eco_route reads the error text as well, the
  stage never routes the whole block (ECO_ROUTE_FALLBACK = 0), it frees the
  signal nets of every cell within a row and 2 um of a new cell (1,016
  nets around 38 cells), and its margin is 2 ps. Its judges put 38 delay
  cells and then read hold +2.0 ps at the fast corner in both modes on
  placement estimates of the new nets. Its route went from 1,088
  violations to 276 in two passes and then stopped again at the start of
  the third, on the same pin (u_regfile.scratch_q[13]$_SDFFE_PN0P_/SE,
  DRT-1231). The error text that reached the script held only the code,
  so the retry did not start this time either, and the stage stopped with
  FLW-0981 instead of routing the whole top. The top's final views are
  still the third try's.

The last hold stage, with flat judges
-------------------------------------

The own checks on the third try's top, run while 5_7_fix's second
attempt was routing and stopped in idle-power, showed that 5_7_fix would
not have been enough:

- flat timing failed hold at the fast corner on both revisions: A0
  -9.7 ps in mode func (TNS -767.2 ps, 170 endpoints) and -10.9 ps in
  mode shift (TNS -973.9 ps, 188 endpoints); the B0 tile -10.1 ps (TNS
  -835.3 ps) and -9.7 ps (TNS -766.6 ps). Every failing endpoint is a
  stream input into u_stream_in's beat registers; the worst is
  s_axis_tdata[3] into beat_data_q[3], which sign-off read at -0.94 ps.
  The input budget counts from the register nearest the mean clock
  arrival. Flat timing takes that mean over every register of the tile,
  and its reference register's clock arrived at 355.2 ps (func) and
  354.0 ps (shift); sign-off's, from the top's registers alone, arrived at
  364.4 ps and 364.0 ps. On release-11's top the difference had the other
  sign (4.4 ps). Setup passed (+0.9 ps at the slow corner, B0 tile
  +3.2 ps), and so did check-utilization and check-slvt.

Commit 7a18368 makes the route's retry read the stop's pin from the run's
log when the error text names none, finds the cell by its escaped name
(the old lookup stripped the escapes and would not have found it), and
frees the nets around the cells that ECO_FIX_FREE_CELLS names before the
route (u_regfile.scratch_q[13], 59 nets). Commit 26825b5 adds flat
timing's own sessions (scripts/flat_timing.tcl, which writes the top's
endpoints under the limits when JUDGE_OUT is set) to the stage's judges,
one for each mode and corner beside sign-off's judges, on a netlist
written from the session and the partitions' final netlists and
parasitics. Tried on the third top's final views, its fast sessions
wrote the endpoints that make flat-timing had failed, with its figures.

In the run's new clone (/work at 26825b5, the build folder kept), every
tracked file's date was set to a day before the build's, so that make
did not build the finished stages again. The inputs of those stages that
changed since they ran are eco_route.tcl (the retry after a DRT-1231
stop, which none of them reached), eco_judge.tcl (the flat judges, off
unless ECO_FLAT_JUDGE is 1) and eco_fix.tcl.

5_7_fix (26825b5):

- Round 1: sign-off's judges read hold -0.9 ps at the fast corner in both
  modes, the flat judges -9.7 ps (func) and -10.9 ps (shift); 222
  endpoints under 2 ps got a delay cell each. Round 2: sign-off's judges
  +4.8 ps, the flat judges +1.9 ps and +0.8 ps; 7 more cells. In all 224
  HB1xp67 and 5 HB2xp67, all before u_stream_in's beat registers.
- The stage freed the wires of 1,831 nets around the 229 cells and of 59
  around u_regfile.scratch_q[13], and the route with every other wire kept
  went from 1,385 violations to 336, 293 and 0 in four passes
  (2,821 s), without a stop.
- On the routed extraction sign-off's judges read hold +4.4 ps at the fast
  corner and setup +10.0 ps at the slow corner; the flat judges read hold
  -0.12 ps (func) and -0.17 ps (shift) at one endpoint,
  u_stream_in.beat_data_q[26]/D, which round 2 had seen at 2 ps or more
  on placement estimates of the new nets.

Commit edece73 runs the same script again as 5_8_fix on 5_7_fix's routed
result (ECO_FIX_FROM, ECO_FIX_STAGE):

- Round 1 put an HB1xp67 before each of 6 endpoints under 2 ps (flat
  judges); round 2 found none under.
- It freed 366 nets around the 6 cells and 59 around the flop; the route
  went from 686 violations to 165, 160 and 0 in four passes (2,546 s).
- On the routed extraction sign-off's judges read hold +3.8 ps at the fast
  corner and setup +11.0 ps; the flat judges hold +0.6 ps (func) and
  +2.3 ps (shift) at the fast corner and setup +0.2 ps at the slow corner
  (m_axis_tvalid).

``signoff run --record`` on the final views after 5_8_fix (stopped in drc)
passed slack, apart from the two pending rows for hold at the fast
corner, which it asked to remove, and failed the clocks check:

::

    fail port_skew/func/SS/core_clk: 0.048123 ns (at most 0.04715), u_stream_in.beat_band_q[1]$_DFF_P_/CLK at 0.6463, mean 0.5982; 12 of 548 port registers over

Measured the same way on the third try's top, those registers stood at
+46.1 ps. The clock wires were kept by both stages, and the mean did not
move (598.2 ps); the stream input's gated branch became 2 ps slower at
the slow corner, under the routes of the 235 delay cells and of the nets
freed around them. Commits 30fd563 and bb55399 add the stage 5_9_clk
(flow/scripts/eco_clk.tcl), which measures every register's arrival as
sign-off's constraints do, finds the 548 port registers from the timed
paths (sign-off's count), and gives the clock gate behind each one more
than 3 ps inside the 47.15 ps window its LVT twin, with the same footprint
and pins. On 5_8_fix's top it swapped u_stream_in's gate _14837_
(ICGx1_ASAP7_75t_R to _L) for 110 port registers: the latest went to
+32.4 ps and the earliest stayed at -7.7 ps. Tried by hand before, the
same swap moved hold at the fast corner from +3.8 to +9.0 ps on the
views and flat timing's from +0.5 to +5.8 ps, with setup unchanged.

Results
-------

The final views are those of 5_9_clk, built in the clone at bb55399
(make -f flow/flow.mk tile-final, then make tile-b0 for the B0 tile).

- spmm_tile and spmm_tile_b0, ``signoff run --record``, first run (at
  bb55399, pending rows for hold still listed): every check passed but
  slack, which failed only because nothing failed under the four pending
  rows for hold at the fast corner. Commit 430ec2e removes them, and the
  second ``--record`` run of both tops at 430ec2e ended SIGNOFF PASS (29
  checks each), with the figures below.
- Timing on the partitions' views (sign-off): setup +8.6 ps (the worst
  mode and corner), hold +9.0 ps, +8.6 ps on the B0 tile; slew within
  320 ps at every corner; the clocks check passed (port registers within
  the 47.15 ps window at every corner); drc (198 of 990 windows), lvs,
  routing, ir (2.09%), equiv, crossings, gatesim, bench, the mutant draw
  (one survivor, listed in the specification) and the rest passed; the
  port registers' latest arrival stood 32.4 ps from the mean. Standard-cell
  area of the top 2,731.5 um2, power 177.81 mW (B0 tile 177.64 mW).
- Own checks (make own-checks, on the final netlists and parasitics of
  every level): flat-timing passed (A0: setup +0.2 ps at the slow corner,
  on m_axis_tvalid; hold +5.8 ps at the fast corner in both modes);
  flat-timing-b0 failed setup at the slow corner by 1.7 ps (TNS -1.7 ps)
  on the same output path, and passed hold (+5.7 ps) and shift;
  check-utilization, check-slvt (0% SLVT), idle-power (12.91%),
  idle-power-b0 (12.96%), scan-shift, scan-shift-b0, xcheck,
  trace-compare, the three clock reports and reset-paths passed.
- ``signoff run --release`` on spmm_lane, spmm_merger and spmm_lane_b0 at
  bb55399 and 430ec2e: SIGNOFF PASS (28, 28 and 30 checks), with the same
  figures as before (lane setup +45.7 ps, hold +12.6 ps; merger +8.6 ps,
  +3.4 ps).

flat-timing-b0's miss: the output budget of m_axis_tvalid counts from the
register nearest the mean arrival at every register of the tile. With the
B0 lane's netlist and parasitics in every lane that register is one of
lane 3's, clocked at 625.5 ps at the slow corner, where the A0 tile's is
one of lane 2's at 627.4 ps and the top's own views count from
u_job_ctrl.issued_q[23] at 635.8 ps. The path is 453 ps long: from
u_out_buffer.out_valid_q (x = 326 um, clocked 41 ps after the top's mean)
north to an OR3x1 at x = 259 um, and east again to the port. Every cell on
it is LVT already, so no threshold swap mends it without a new route.


What this run did not do
------------------------

- The design is not signed off: flat-timing-b0 misses setup by 1.7 ps.
  A next attempt would shorten the m_axis_tvalid path (place the OR3 on
  the way from out_valid_q to the port, or give out_valid_q an earlier
  clock), which needs a route; the stages of this run keep every wire.
- A0's flat setup passes with 0.2 ps on the same path, so any change to
  the partitions' clock trees can move it under.
- The file dates of the clone were set back after each pull, so that make
  did not build the finished stages again: the levels' earlier repair
  stages ran with eco_route.tcl from before a839e70 and 7a18368, whose
  changes touch only a route's retry after a DRT-1231 stop, which those
  stages did not reach; eco_hold.tcl has not run since its procedures
  moved to eco_judge.tcl (03a93f7); eco_judge.tcl's flat judges are off
  unless ECO_FLAT_JUDGE is 1. A clean make would build every stage with
  the committed files.
- ``signoff run --release`` was not run on the tops, whose design is not
  signed off, and ``make handoff`` was not run; the hand-off views are
  still release 1.0's.
- The cause of the detours is the floorplan: the clocking block and most
  ports stand on the core's lower edge, under the merger, which blocks M1
  to M6, so every net from there to the lanes runs round it. The
  repeaters treat the slew; the detours also cost delay and routing
  resources, which the floorplan was not changed to save.
- The clock trunk net from clkbuf_trunk_0 takes the same detour (254 um of
  M4 for pins 92 um apart). Sign-off read 322.8 ps at wire4315/A at the
  fast corner on the second try's top and no pin over on the third's; the
  hold stage does not repeat clock nets, so this margin is small.
