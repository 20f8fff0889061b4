release-12: the top's hold stage judges shift as sign-off does, and repeats its long nets
========================================================================================

Run release-11 left both tops failing sign-off's hold check in mode shift
at the fast corner (-7.7 ps, 48 AXI4-Lite inputs into the register file)
and its slew check (five pins over 320 ps). This run finds the cause of
the first, mends both in the top's hold stage (5_5_hold) and lays the top
out again from that stage; later stages mend what the own checks' flat
timing found, the last (5_10_move) a setup miss of 1.7 ps on the B0
tile's output m_axis_tvalid, after which both tops pass ``signoff run
--record`` and ``--release`` and every own check passes. The lanes, the merger, the B0 lane and the top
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

The output path of m_axis_tvalid (5_10_move)
--------------------------------------------

On 5_9_clk's top, flat timing of the B0 tile missed setup by 1.7 ps at the
slow corner on u_out_buffer.out_valid_q to m_axis_tvalid, and that of the
A0 tile met it by 0.2 ps; sign-off read +8.6 ps on the same path, its
worst. The register (327.6, 66.7 um) stands 112 um from its port
(439.9, 61.3 um), but the path ran about 530 um: two BUFx12f north to
(325.4, 138.8), then west to the OR3x1 _14826_ at (259.1, 205.5), which
sits beside its other two inputs' buffers (x = 211 and 221 um), then a
BUFx6f and a CKINVDCx8 there, then east to a BUFx12f at (352.7, 204.7),
a BUFx16f at (437.7, 158.0) and the port. Of its 453 ps, the OR3's input
wire took 59.7 ps (180 ps of slew at the pin) and the OR3 63.2 ps. Every
cell on it was LVT, as was the register's leaf clock buffer
(clkbuf_1_1__f_clknet_region_34299, ten sinks), and the flow uses RVT and
LVT cells only (ASAP7_USE_VT), so no threshold swap with the wires kept
could mend it.

Placement estimates on 5_9_clk's database (estimate_parasitics
-placement, the three cells moved in the session) put the path's three
OR3 inputs at +96.1, +52.6 and +108.0 ps before the move, +69.2, +107.5
and +84.2 ps with the cells at (330, 190), and +92.1, +84.0 and +105.3 ps
at (300, 200). Commit 3c60117 adds the stage 5_10_move
(flow/scripts/eco_move.tcl), which moves the cells that ECO_MOVE_CELLS
names, legalizes them with every other cell held, frees the wires of the
cells within 2 um of each, routes those and the changed nets with every
other wire kept, and stops if a judge (sign-off's constraints or flat
timing, one mode and corner a process) reads a negative worst slack after
the route. The configuration puts the OR3, its BUFx6f and its inverter at
(325, 195), between the two trials.

``make -f flow/flow.mk tile-final`` in the clone at 3c60117, from 19:27:

- The cells were legalized at (325.4, 198.2), (327.3, 194.1) and
  (327.7, 194.4); 218 nets around them lost their wires and 6 nets had
  moved pins. The detailed route with the other wires kept went 310, 111,
  108 and 0 violations in 2,097 s, and the finish step wrote the GDS at
  20:05.
- Judges before and after the route, on each database's own extraction:
  sign-off's view, setup at the slow corner +8.6 to +14.4 ps (m_axis_tvalid
  +8.6 to +70.3 ps; the worst is now the clock gate enable _14833_/ENA,
  +14.47 ps before and +14.44 ps after), hold at the fast corner +9.0 to
  +9.3 ps; flat timing of the A0 tile, setup +0.2 to +19.1 ps
  (m_axis_tvalid +0.21 to +64.04 ps), hold +5.8 ps before and after.

Commit 5de5189 removes flat-timing-b0's row from signoff/pending.

The stage's own stops were seen to fire on bad inputs: ``make -f
flow/flow.mk tile-move-fault`` (commit de950ac, in the same clone, on
copies of 5_9_clk's database) stopped eco_move.tcl with FLW-1000 on
ECO_MOVE_CELLS naming no_such_cell, and, with nothing to move and the
300 ps constraints of tests/cases/flat_timing_short_period.sdc, with
FLW-1001 after the route (sign-off's judge read setup -1153.1 ps at the
slow corner and -741.9 ps at the fast; the flat judges read their own
943 ps constraints), and ended with PASS.

Results
-------

The final views are those of 5_10_move, built in the clone at 3c60117
(make -f flow/flow.mk tile-final, then make tile-b0 for the B0 tile); the
stages before it are those described above.

- spmm_tile and spmm_tile_b0, ``signoff run --record`` at 5de5189:
  SIGNOFF PASS, 29 checks each (20:15 to 20:53, with make own-checks
  beside them).
- Timing on the partitions' views (sign-off): setup +14.4 ps (the worst
  mode and corner, func at the slow corner), hold +9.3 ps at the fast
  corner, +8.4 ps on the B0 tile; slew within 320 ps at every corner; the
  clocks check passed (the port registers' latest arrival 32.3 ps from the
  mean, within 47.15 ps); drc (198 of 990 windows), lvs, routing, ir
  (2.09%), equiv, crossings, gatesim, bench, the mutant draw (one
  survivor, listed in the specification) and the rest passed. 17,103
  placed cells, standard-cell area of the top 2,731.5 um2, wire length
  218,244 um, power 177.81 mW (B0 tile 177.64 mW).
- Own checks (make own-checks, on the final netlists and parasitics of
  every level): every check passed. flat-timing: setup +19.1 ps at the
  slow corner (scan_in[6] into lane 2 in mode func), hold +5.8 ps at the
  fast corner in both modes; flat-timing-b0: setup +17.4 ps, hold +5.5 ps;
  check-utilization, check-slvt (0% SLVT of 152,002 cells), idle-power
  (12.91%), idle-power-b0 (12.96%), scan-shift (top chains 3,317 to
  3,894), scan-shift-b0 (3,317 to 3,898), xcheck, trace-compare (10,538
  cycles), the three clock reports and reset-paths passed.
- ``signoff run --release`` on spmm_lane, spmm_merger and spmm_lane_b0 at
  bb55399 and 430ec2e: SIGNOFF PASS (28, 28 and 30 checks), with the same
  figures as before (lane setup +45.7 ps, hold +12.6 ps; merger +8.6 ps,
  +3.4 ps).
- ``signoff run --release`` on spmm_tile and spmm_tile_b0 (own ``--out``
  each, 20:58 to 21:33, in the clone at 00c8cd3, pulled to de950ac at
  21:07 while they ran; the commits between differ only in the
  tile-move-fault target): SIGNOFF PASS, 30 checks each, with the figures
  of the record runs.
- ``make -j 2 handoff HANDOFF_RUN=release-12`` in the clone, from 20:16
  (once the B0 tile was built) to 21:18: ``handoff-a0`` and
  ``handoff-b0`` each reported every view in its folder and listed in its
  MANIFEST, 27 files each (about 210 MB). The clone was pulled from
  5de5189 to 00c8cd3 and de950ac while it ran, and both manifests name
  de950ac, the commit at their writing; the commits between differ only
  in records and the tile-move-fault target, and no hand-off script or
  input changed. The views are not committed.

Before 5_10_move, on 5_9_clk's top (bb55399, the ``--record`` run of both
tops at 430ec2e, after a first run at bb55399 that failed only slack, on
four pending rows for hold with nothing under them, which 430ec2e
removed): SIGNOFF PASS at both tops, setup +8.6 ps, hold +9.0 ps (B0 tile
+8.6 ps), and every own check passed but flat-timing-b0, which
missed setup by 1.7 ps on m_axis_tvalid. That output's budget counts from
the register nearest the mean arrival at every register of the tile: with
the B0 lane's netlist and parasitics in every lane that register is one
of lane 3's, clocked at 625.5 ps at the slow corner, where the A0 tile's
is one of lane 2's at 627.4 ps and the top's own views count from
u_job_ctrl.issued_q[23] at 635.8 ps.


What this run did not do
------------------------

- The moves of 5_10_move are named cells at given places
  (ECO_MOVE_CELLS), chosen from this layout's path and placement
  estimates; a layout built otherwise would need its own list, and the
  stage stops (FLW-1000) where a name matches no cell.
- The flow was not run from an empty build folder at one commit, as
  release-10 was: the stages ran in one clone over the commits named
  above.
- The file dates of the clone were set back after each pull, so that make
  did not build the finished stages again: the levels' earlier repair
  stages ran with eco_route.tcl from before a839e70 and 7a18368, whose
  changes touch only a route's retry after a DRT-1231 stop, which those
  stages did not reach; eco_hold.tcl has not run since its procedures
  moved to eco_judge.tcl (03a93f7); eco_judge.tcl's flat judges are off
  unless ECO_FLAT_JUDGE is 1. A clean make would build every stage with
  the committed files.
- The cause of the detours is the floorplan: the clocking block and most
  ports stand on the core's lower edge, under the merger, which blocks M1
  to M6, so every net from there to the lanes runs round it. The
  repeaters treat the slew; the detours also cost delay and routing
  resources, which the floorplan was not changed to save.
- The clock trunk net from clkbuf_trunk_0 takes the same detour (254 um of
  M4 for pins 92 um apart). Sign-off read 322.8 ps at wire4315/A at the
  fast corner on the second try's top and no pin over on the third's; the
  hold stage does not repeat clock nets, so this margin is small.
