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

Top
---

The top's clock tree step fixed the divider register beside its gate at
core_clk from placement on, and clocked it from the ungated root buffer::

    Fixed u_clocking.u_axil_gate.u_icg at 219.996 1.080
    Fixed u_clocking.divider_q$_SDFF_PN0_ at 221.184 1.080
    Moved u_clocking.divider_q$_SDFF_PN0_ from clknet_2_2_0_core_clk_ungated3638_regs to core_clk_ungated3638

After the tree, hold repair started from 2,100 endpoints and -297 ps and
stopped at -78.9 ps (RSZ-0064), setup at +0.3 ps. The worst hold path shows
the cause, read at the fast corner on the tree step's database: the output
buffer's port registers (m_axis_tlast and the read slots, east of the
merger) hang on a leaf whose buffer takes 117 ps, behind two long-wire
buffers of 75 and 20 ps that the tree builder's net repair added after
balancing, so they are clocked at 506 ps where the registers feeding them
see 330 ps::

    75.249  388.388 ^ wire3645/Y (BUFx24_ASAP7_75t_L)
   117.323  505.711 ^ clkbuf_leaf_43_core_clk_ungated3638_regs/Y (BUFx12_ASAP7_75t_L)
     0.414  506.125 ^ u_out_buffer.m_axis_tlast$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
   -70.775   slack (VIOLATED)

On that database the ungated branch of the top spreads from 510 to 703 ps
at the slow corner (placement parasitics, the divider aside): the output
buffer's registers average 685 ps and the input stream's 608 ps, where the
job control's 351 average 526 ps. So the port registers' skew and the hold
misses at the top follow from this tree, not from the repair. A trial tree
on an earlier placement gave 490 to 622 ps, and the same with
CTS_BUF_DISTANCE = 60 um (490 to 616 ps), so the buffer spacing is not the
cause.
The next step is a leaf of its own for the output buffer's registers,
driven from the trunk, and the timing repair stage on the routed top.

The top routed with no global-route overflow and no detailed-route
violation. Its sign-off run, at twelve jobs, gave these lines for the
checks that fail::

    fail setup/func/SS: -0.26142 ns (at least 0), u_clocking.core_stage2_q$_DFF_P_/QN to
         u_clocking.divider_q$_SDFF_PN0_/D; 12 of 10263 endpoints miss, by 0.3965 ns in all
    fail setup/func/TT: -0.043194 ns (at least 0), u_clocking.core_stage2_q$_DFF_P_/QN to
         u_clocking.divider_q$_SDFF_PN0_/D; 1 of 10263 endpoints miss, by 0.04319 ns in all
    fail hold/func/FF: -0.06143 ns (at least 0), u_merger/dr_data[85] to
         u_out_buffer.entry_data_q[85]$_DFF_P_/D; 2595 of 10263 endpoints miss, by 80.18 ns in all
    fail output_hold/func/FF: -0.046442 ns (at least 0), u_clocking.divider_q$_SDFF_PN0_/QN to scan_out[6]
    fail port_skew/func/SS/core_clk: 0.54549 ns (at most 0.04715), u_clocking.divider_q$_SDFF_PN0_/CLK
         at 0.08077, mean 0.6263; 292 of 548 port registers over
    fail slew/func/TT: 159.66 ps (at most 60), u_out_buffer.write_slot_q[3]$_SDFFE_PP0P_/CLK
    fail slew/func/SS: 16 pins over; worst _14691_/B 0.7651 ns (at most 0.32)
    fail drop/VSS: 6.5999 % (at most 2.5), 46.2 mV at u_merger (220.08, 38.697)
    fail drop/VDD: 5.7477 % (at most 2.5), 40.2 mV at u_merger (220.08, 39.081)

Design, bench, coverage, mutants, gate-level runs (22 of 22), equivalence
with the synthesized netlist and the RTL, structure, crossings, placement,
macros, grid, routing, power, SDC, constraints and exceptions pass. The
pulse-width miss of route-1 is gone, since the divider no longer hangs on a
long leaf.

Against route-1 the divider register is now beside its gate and its own
logic (its D gate _14691_ stands at 221.9, 1.9 um), but clocking it from the
root buffer was the wrong choice: it launches at 81 ps where the top's
registers average 626 ps at the slow corner. The reset register that feeds
its D gate is 177 um away in the north strip on an unbuffered net (765 ps
of slew), so that path misses setup by 261 ps; the divider ends scan chain
6 beside the scan_out pins, so it counts as a port register, 545 ps early.
The divider needs a clock near the registers' mean, and the top needs slew
and timing repair after routing.

The top's drop fell from 11.66% to 6.60%: the rows along the merger's halo
now get their vias, and the worst point is the merger itself, fed from the
top's M7 straps at a 10.8 um pitch.

The project's own checks ran on the final views of this run (make
own-checks in the same checkout, started by hand beside the top's sign-off
run to save time):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat-timing
     - FAIL: func setup -261.4 ps (TNS -3,272.8 ps) and hold -32.0 ps at the slow corner, hold -74.8 ps (TNS -119,149.7 ps) at the fast one; shift hold -29.3 ps slow and -61.9 ps fast
   * - check-utilization
     - FAIL: lane 54.82% against 54%, merger 53.47% against 53%; every channel passes (12.000 um between lanes, 11.976 um to the merger)
   * - check-slvt
     - pass: no SLVT cell among 141,962 (four lanes, merger, top)
   * - idle-power
     - pass: 13.07% of full load (50.8 mW load, 6.6 mW idle, typical corner); the top's own cells stay at 98.8% of their load power when idle
   * - scan-shift
     - pass: eight chains of 3,315 to 3,894 flops (28,638 in all) at the top, four of 1,298 to 1,299 in the lane, four of 958 to 959 in the merger
   * - xcheck
     - pass: 28 control outputs known in all 512 cycles after reset
   * - trace-compare
     - pass: all 10,538 cycles match the trial RTL's trace
   * - lane-clock-report, merger-clock-report, tile-clock-report
     - pass (the tile's report has no limit on the spread of the top's registers, which the sign-off clocks check finds)

The top's LVS passes (7 of 7 items) and its DRC passes (3 of 3 items,
2,925 s at twelve jobs, all 198 windows), so every level has now been
through the whole command. The run's last line::

    SIGNOFF FAIL spmm_tile (not signed off): 22 passed; failed: slack, goals; open: ir, clocks,
         electrical, levels, record; not applicable: lock, frozen, antenna, rebuilt, faults

It is FAIL and not OPEN for three rows of signoff/pending that this run
outgrew: the setup row named the slow corner only, where the typical one
misses too (-43.2 ps), and the pulse-width and goal rows of route-1 had
nothing left under them::

    fail pending/pulse_width/*: nothing fails under the pending row spmm_tile:slack:pulse_width/*: remove the row
    fail pending/*: nothing fails under the pending row spmm_tile:goals:*: remove the row

signoff/pending was corrected after the run: the setup row covers every
corner, and the other two rows are gone.
