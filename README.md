# Glenelg-SPMM

Glenelg-SPMM is a sparse-dense INT8 matrix-multiply tile for ASAP7 at
1.06 GHz (943 ps) at the slow corner (SS, 0.63 V, 100 C). It multiplies a
dense 16 x 256 left operand by a 256 x 16 right operand held in CSR form and
returns a 16 x 16 INT32 result. Four lanes each own a four-column band of
the right operand, skip its empty rows, and lend work to their neighbours;
a merger adds and accumulates their partial sums. The lanes (placed four
times) and the merger are hardened as partitions with 24 SRAMs between them,
and the top adds the stream interfaces, the AXI4-Lite register file, the
lend staging and the clocking.

![The top after routing: four lanes in a row over the merger](runs/spmm_tile_routed.png)

The top after routing (run release-12, after 5_10_move): the four lanes in a row, the merger
under them, and the top's own cells in the north strip, the channels and
beside the merger. The supply grid is not drawn.

## Status

The design is not signed off. Sign-off is one `make signoff` from a clean
checkout of one commit that builds every level of both revisions to GDS,
the ECO stages included, gives SIGNOFF PASS at every level and passes every
own check. No such run has yet passed on the current design, whose top
holds the reset mend of commit baa089b (see the RTL freeze below).

Run release-13 (runs/release-13.rst), `make -j3 signoff FLOW_THREADS=6`
from a clean clone of commit 2235946, stopped in the top's stage 5_7_fix,
whose run read the variables that flow/flow.mk meant for 5_8_fix only; the
partitions and the B0 lane passed their record runs, and every database up
to the top's 5_6_vt came out the same as release-12's. Commit 557c7fd mends
the flow, and run release-14 (runs/release-14.rst), `make -j3 signoff
FLOW_THREADS=6 TILE_FLOW_THREADS=12` from a clean clone of it, has not
ended.

The figures in the table below are those of runs release-11 and
release-12, on whose final views every level of both revisions passed
`signoff run --record` and `signoff run --release` and every own check
passed. Those views are not a sign-off: run release-12 built them in one
clone over several commits, with the file dates set back after each pull
so that make kept the finished stages, and its earlier stages ran older
versions of the flow's scripts (runs/release-12.rst, What this run did not
do). The top's last stages name cells and places of that layout
(ECO_FIX_FREE_CELLS and ECO_MOVE_CELLS in flow/spmm_tile/config.mk), so
only a clean run shows that the checkout rebuilds it. signoff/pending has
no row.

Release 1.0 is the design of run release-10, a clean `make signoff` of
commit 436009f, whose top predates the reset mend. Its table below gives
what stands against it.

## Release 1.0

Release 1.0 is the design of run release-10 (runs/release-10.rst), built
from commit 436009f. `signoff run --release` ran on each level's databases
after the run's record runs:

| level | revision | `signoff run --release` | what stands |
| --- | --- | --- | --- |
| spmm_lane | A0 | SIGNOFF PASS, 28 checks | nothing |
| spmm_merger | A0 and B0 | SIGNOFF PASS, 28 checks | nothing |
| spmm_tile | A0 | SIGNOFF PASS, 30 checks | the two reset faults that baa089b mends |
| spmm_lane_b0 | B0 | SIGNOFF PASS, 30 checks | its scan chains were never shifted |
| spmm_tile_b0 | B0 | SIGNOFF PASS, 30 checks | the two reset faults that baa089b mends; its scan chains were never shifted |

Every own check that make signoff ran passed on release-10's final
netlists, but none of them shifted a chain of the B0 lane or the B0 tile.
`make -j 2 handoff` built the hand-off views of both
revisions from release-10's databases (build/handoff/a0 and b0, each with
its MANIFEST naming commit 436009f; doc/integration.rst).

The B0 stepping's RTL and test patches are in eco/: make b0-bench passes
all 13 runs on the B0 RTL with a utilization of 0.9796, as on the base.

CI passed at commit 557c7fd (.ci/run from a clean clone with an empty
HOME, 410 s), as before at a67e39b (396 s) and e12327a (472 s).

| target | specification | measured | run |
| --- | --- | --- | --- |
| setup at SS, lane | WNS >= 0 | +45.7 ps (sign-off, both modes and corners) | release-11 |
| setup at SS, merger | WNS >= 0 | +8.6 ps (sign-off, both modes and corners) | release-11 |
| hold, lane / merger | WNS >= 0 | lane +12.6 ps, merger +3.4 ps (sign-off, every corner) | release-11 |
| setup at SS, top | WNS >= 0 | +14.4 ps (sign-off on derated views, worst mode and corner), the same on the B0 tile | release-12, 5_10_move |
| hold, top | WNS >= 0 | +9.3 ps, B0 tile +8.4 ps (sign-off on derated views, every mode and corner) | release-12, 5_10_move |
| slew, top | at most 320 ps | met: no pin over at any corner (sign-off's electrical check) | release-12, 5_10_move |
| top's port registers from the clock mean | at most 47 ps | 32.3 ps at the slow corner, none of 548 port registers over (sign-off's clocks check) | release-12, 5_10_move |
| flat timing across the levels | WNS >= 0 | A0: setup +19.1 ps (SS), hold +5.8 ps (FF), both modes; B0 tile: setup +17.4 ps, hold +5.5 ps (make flat-timing, flat-timing-b0) | release-12, 5_10_move |
| selection loop in one cycle | meets 943 ps | +176.0 ps at SS: the worst setup path into the loop's registers (consumed mask, window, fill count) in the lane's sign-off timing, mode func | release-10 (the lane is unchanged since) |
| sustained MAC utilization | at least 0.85 | 0.98 (491,520 MACs in 7,840 cycles, sign-off's bench) | release-11 |
| lane cells | 20,000 planned at P = 4 | 21,479 at synthesis and 27,736 placed (sign-off's counts) | release-11 |
| merger cells | 20,000 planned | 19,299 at synthesis and 23,955 placed (sign-off's counts) | release-11 |
| top's own cells | 10,000 planned | 10,665 at synthesis and 17,103 placed (sign-off's counts) | release-12, 5_10_move |
| lane utilization | 54% | 53.70% routed (check-utilization), in a core 95.04 x 126.9 um (die 97.2 x 129.06 um) | release-11 |
| merger utilization | 53% | 52.65% routed (check-utilization), in a core 218.16 x 46.44 um (die 220.32 x 48.6 um) | release-11 |
| top channels | at most 12 um | 12.000 um between lanes, 11.976 um to the merger (check-utilization) | release-11 |
| outline | at most 97,000 um2, 1.9:1 to 2.1:1 | 440.1 x 219.51 um, 96,606 um2 (2.00:1) | release-11 |
| SLVT share of cells | at most 32% | 0% of 152,002 cells (RVT and LVT only) | release-12, 5_10_move |
| static IR drop | 0.5% a partition, 2.5% at the top | lane 0.41%, merger 0.36% (release-11); top 2.09% (sign-off) | release-12, 5_10_move |
| routing, DRC, LVS | clean | no router violation, no DRC marker and LVS passes at every level of both revisions | release-12, 5_10_move |
| scan chains | four per partition, eight at the top of about equal length | lane 1,298 to 1,299, merger 958 to 959, top 3,317 to 3,894, all flushed cleanly (make scan-shift); B0 lane 1,298 to 1,302, B0 tile 3,317 to 3,898 (make scan-shift-b0) | release-12, 5_10_move |
| idle standard-cell power | at most 15% of full load | 12.91% on the final netlists (51.00 mW load, 6.59 mW idle, typical corner); 12.96% with the B0 lane (make idle-power-b0) | release-12, 5_10_move |
| loop trace against the trial RTL | cycle-identical | identical over all 10,538 cycles | release-12, 5_10_move |
| B0 lane ECO | at most 400 cells added or moved | 87 added, 72 removed, 0 moved; the B0 lane passes `signoff` | release-11 |

RTL freeze: the RTL is frozen at commit e66a158. After it, an RTL change
needs a reason from a report, a review or a failing test. Four changes have
been made since, all in the top's own logic or in assertions, so the
partitions' netlists stay as they were:

| commit | change | reason |
| --- | --- | --- |
| dc004e8 | the divider and each lend stage get a copy of the core reset's last flop; changes the top's netlist | the reset missed setup at those far loads (run top-1) |
| ccf7fc1 | the arming of the RTL assertions; no netlist changes | the gate-level runs from random and all-ones starts stopped on the assertions at time 0 (run route-1) |
| 0cf18a2 | the assertions wait for two cycles of reset; moves Yosys's mapping of the merger (19,299 cells, from 19,125, run release-6), whose equivalence to the RTL sign-off proves again | one random start armed them on a single cycle of reset (run release-5) |
| baa089b | the stream and AXI4-Lite handshakes inside take registered terms only, and the lend stages' reset copies release with the receivers of partition outputs; changes the top's netlist | a reset meeting a write could tear CONTROL and SCRATCH (make reset-paths), and a short core reset during a loan failed the lend stages' check (run reset_lend_short) |

The assertion flags have initial values and read nothing that synthesis
keeps.

## Layout of the repository

| folder | content |
| --- | --- |
| rtl/ | SystemVerilog, one module per file; spmm_pkg.sv holds the parameters |
| sim/macros/ | the project's behavioural models of the memories |
| tb/, tests/ | the testbench, the trace and four-state harnesses, and the case generator with its cases |
| model/ | the reference model |
| constraints/ | SDC by level and mode |
| flow/ | OpenROAD-flow-scripts configurations and Tcl hooks |
| signoff/ | sign-off configurations; the limits files are the specification's |
| scripts/ | the project's own checks |
| doc/ | specification, interface, design review, integration guide |
| eco/ | the B0 stepping: RTL and test patches, and the ECO scripts on the routed lane |
| runs/ | run table, run records and layout pictures |

## Tools

The project needs the installed `signoff` command, which is its sign-off,
OpenROAD-flow-scripts with the ASAP7 platform (in `$FLOW_HOME`), Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, Python 3, GNU make and, for
the layout pictures, ImageMagick.

## Use

The test command, which CI runs, is

    make check

It runs the function checks of `signoff` (lock, design, bench, coverage,
mutants) at every level, the lane through global placement with the
floorplan check, `signoff run --early` at every level, and the failing-input
cases of the project's own checks. Other targets:

| target | what it does |
| --- | --- |
| make bench-local | builds the testbench in Verilator and runs every run |
| make cases | regenerates tests/cases |
| make -f flow/flow.mk LEVEL-place | synthesizes and places lane, merger or tile, with the floorplan check |
| make -f flow/flow.mk LEVEL-final | builds a level to GDS, netlist and SPEF (LEVEL-cts, -grt and -route stop earlier) |
| make -f flow/flow.mk LEVEL-eco | repairs slew, setup and hold on a partition's routed database's extracted parasitics and routes the changed nets again, or, if the router leaves violations, the whole partition in the flow's own route step (runs/reroute-1.rst); every level's LEVEL-final runs it first; the top's then runs its hold stage (5_5_hold, eco_hold.tcl, hold judged one corner and one mode at a time) and its threshold-swap stage (5_6_vt, eco_vt.tcl) and its last hold stages (5_7_fix and 5_8_fix, eco_fix.tcl, the same judges and flat timing's on the routed extraction, delay cells and a route of only the changed nets) and its port-register clock stage (5_9_clk, eco_clk.tcl, an LVT clock gate for late port registers) and its move stage (5_10_move, eco_move.tcl, the cells that ECO_MOVE_CELLS names moved and their nets routed with every other wire kept) |
| make -f flow/flow.mk tile-move-fault | runs 5_10_move's script on copies of 5_9_clk's database with a cell name that matches none and with a period of 300 ps, and passes only when it stops with FLW-1000 and FLW-1001 |
| make -f flow/flow.mk LEVEL-picture | writes the small picture of a routed level to runs/ (needs ImageMagick) |
| make -f flow/flow.mk LEVEL-abstract | writes a partition's LEF and its Liberty views, one corner a session |
| make LEVEL-clock-report | insertion delay and skew by clock branch and memory, at the slow and fast corners |
| make handoff-a0, handoff-b0 | the hand-off views of each revision in build/handoff (doc/integration.rst) |
| make -j 3 signoff | builds every level to GDS, runs `signoff` at every level, then the project's own checks; with -j 3 the partitions are built side by side and signed off while the top is built (FLOW_THREADS sets the partitions' thread count, TILE_FLOW_THREADS the top's) |
| make own-checks | the project's own checks on the final views (listed below) |

The project's own checks, each with a `-fault` target that feeds it a bad
input and passes only when the check fails:

| target | what it checks |
| --- | --- |
| make flat-timing | setup and hold across the hierarchy in sta, from every level's final netlist and parasitics, both corners and both modes |
| make check-utilization | each partition's utilization against 54% and 53%, and every top channel against 12 um |
| make check-slvt | SLVT share of cells against 32%, per level and for the tile |
| make idle-power | idle standard-cell power over full-load power on the final netlists with the bench's activity, against 15% |
| make idle-power-b0 | the same ratio on the tile with the B0 lane's final netlist and parasitics, on the B0 testbench (idle-power-fault serves both) |
| make scan-shift | flushes every scan chain of the final netlists and reports its length |
| make scan-shift-b0 | the same on the B0 lane and on the tile with it (its failing case is make scan-shift-fault-b0, which CI can't run, as it builds no B0 lane) |
| make reset-paths | traces the flops' clear arcs in sta from core_rst_n and axil_rst_n on the top's final netlist, and fails on any endpoint but the synchronizers, the first flop after each and the held handshake outputs (reset-paths-synth runs it on the synthesized top in make check) |
| make xcheck | four-state simulation after reset in Icarus |
| make trace-compare | compares the top's port trace over the sustained workload with the trial RTL's |
