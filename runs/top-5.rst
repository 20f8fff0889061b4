top-5: the hold stage tried on run release-5's routed top
=========================================================

A trial in a scratch build folder: the new stage 5_5_hold
(flow/scripts/eco_hold.tcl, commit 8e3b001) on run release-5's routed and
repaired top (5_4_eco.odb), with the partitions' views of release-5 and 4
threads. Its figures below are the stage's own judges and, after the route,
an extraction of the routed database timed in sta with sign-off's
constraints of each mode, one corner loaded at a time; sign-off itself did
not run on it.

Cause that the stage answers
----------------------------

Run release-5's top missed hold by 25.6 ps at the slow corner on scan hops
from core_clk registers into axil_clk registers, which a hold exception in
the flow's constraints kept from every repair, and 6 slew pins after the
routed repair's full route. The flow's sessions load both corners, and with
both loaded a generated clock gets the slow corner's latency up to its gate
at the fast corner as well, so the flow cannot repair those paths on a true
view (run top-4 took 532 cells on that view and then missed setup). The
stage judges each mode and corner in a process of its own with sign-off's
constraints, and the flow keeps its exception.

What the stage did
------------------

- Slew on the extracted parasitics at 15% margin: 15 buffers. The clock
  net axil_clk had 327.3 ps of slew at wire4114/A, behind the AXI4-Lite
  clock gate (ICGx2 driving 28 fF), and the gate became ICGx3.
- Judges, first round (after those two steps):

  .. list-table::
     :header-rows: 1

     * - mode, corner
       - setup (ps)
       - hold (ps)
     * - func, slow
       - +15.7
       - +1.5 (release-5's sign-off: -25.6)
     * - func, fast
       - +200.6
       - -2.4
     * - shift, slow
       - +623.4
       - +56.8 (sign-off: -25.6)
     * - shift, fast
       - +743.6
       - +5.1

  The larger gate brings axil_clk earlier, and with it most of the hold
  miss went.
- Two HB1xp67 delay cells before u_clocking.axil_stage1_q/SI and
  axil_stage2_q/SI; a third endpoint was skipped because the stage could
  not find a pin whose name holds brackets (fixed before the next run). The
  second round read func hold +14.3 ps (slow) and +4.8 ps (fast).
- A second try of the stage (commit 06a262a) also put a BUFx4f beside lane
  3's scan input scan_in[3], which closed setup by 31.1 ps at 239.3 ps of
  slew; flat timing read -24.7 ps there in release-5.

Route
-----

- With every other wire kept, the detailed router's first pass reached 70%
  of the top in 11 minutes with 659 violations and stopped on a pin without
  access (DRT-1231, u_out_buffer.entry_data_q[1122]/SE). The stage then
  routed the whole top again in the flow's route step, to 0 violations.
- The fill step stopped on an overlap (DPL-0033): the clock tree's cells
  stand FIRM, so the legalizer had left the larger gate over its neighbour.
  The stage now sets a resized cell PLACED first (commit 06a262a).
- Timed on the extraction of the fully routed database (not filled):

  .. list-table::
     :header-rows: 1

     * - mode, corner
       - setup (ps)
       - hold (ps)
     * - func, slow
       - 0.0 (no endpoint under 0)
       - +18.9
     * - func, fast
       - +196.4
       - +0.3
     * - shift, slow
       - +622.0
       - +18.9
     * - shift, fast
       - +742.0
       - -4.4 on 9 endpoints, stream inputs (s_axis_tdata[114] to
         u_stream_in.beat_data_q[114])

  No pin was over the slew limit at the slow corner.

Decision
--------

The full route moved setup by 15.7 ps and fast-corner hold by 9.5 ps from
the stage's own view. The stage's margins became 12 ps of hold at both
corners, with a setup repair at 20 ps of margin before the delay cells
(commit be6cfc2), and the top is routed whole after the stage without
first trying to keep the other wires.
