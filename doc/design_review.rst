Design review
=============

The plan was reviewed before any design work by reviewers who had no part
in it and read only the requirements and the plan. They worked concrete
cases through it and reported only faults that they could show. A second
set of cases came later from a reading of the plan and the requirements,
with nothing run (rows C1 to C5). The plan and the specification were
corrected for every case that held. A row's last column names the test,
assertion or run that covers the case; where that is not built yet, it says
so.

.. list-table::
   :header-rows: 1
   :widths: 4 40 7 30 19

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A lender offers its tail group, and before the take arrives its fetch unit appends another and the lender removes that one instead, so one group is computed twice and another never. Two idle neighbours taking one offer fail the same way.
     - high
     - Lending is a request and a grant. The lender removes the granted tail in the cycle it sends it, never gives away the group its array loads next, and a borrower uses only a granted group. The merger adds up to three partials a band.
     - bench runs lend_skew and workload, every C checked; top assertion that no band's issued count exceeds its made count
   * - R2
     - A lane issues its last group with an empty queue and a finished scan, and its root gate closes after row 0. A lane with an empty band borrows a group that waits in the lend register, and the gate never opens for it.
     - high
     - The gate's enable is the OR of the queue or staging register holding a group, a borrowed group held, a busy counter loaded at each issue, and the reset.
     - bench runs dense_band and empty_band; the four-state simulation (make xcheck); lane assertion that a partial's valid is never high while the gate's enable is low
   * - R3
     - The merger's gate follows the lanes' issues. After the last job it closes before the last writes and the drain, and with four full tiles under long backpressure it never opens again.
     - high
     - The merger's enable also holds while a finished tile waits to drain or drains, the output buffer holds data, or the reset is asserted.
     - bench runs drain_end and backpressure
   * - R4
     - Band 3 is empty in a job that reuses tile 0. Nothing writes band 3, so the drain sends an earlier job's columns 12 to 15 (unknown after reset).
     - high
     - A written flag for each tile and band, cleared after the tile's drain and by reset, set by the first write; an unwritten band drains as zeros.
     - bench run empty_band, after four jobs have used every tile and right after reset
   * - R5
     - A lane lends its last group; every lane then looks finished while the group waits in staging, and the next A load writes the single-port left-operand memory while the borrower reads that group's columns.
     - high
     - The barrier compares groups made with groups issued by band tag, and a group issues only after its column reads.
     - bench run lend_last; lane assertion that no left-operand write meets a column read
   * - R6
     - At power-on the lane and merger gates are closed and axil_clk is stopped, so registers behind them never take their synchronous reset, and the AXI4-Lite outputs hold power-up values at the first axil_clk edge.
     - high
     - Reset is in every root gate's enable, the partition reset is stretched to at least four cycles, the AXI4-Lite outputs are held low by a synchronizer on axil_clk, and a core reset stops axil_clk and holds axil_phase low.
     - the four-state simulation (make xcheck); bench runs reset_core and reset_axil
   * - R7
     - axil_phase changes every core cycle, so under the 940 ps AXI4-Lite budget it has 943 - 940 - 28 = -25 ps before any cell. Ready outputs driven from core-clock logic fail the same way.
     - high
     - axil_phase is timed as a core-clock output with the 450 ps budget, from a register beside its pin, and every other AXI4-Lite output comes from axil_clk registers.
     - sign-off's timing of spmm_tile in mode func (run release-10)
   * - R8
     - A merger strip under all four lanes is 19 to 26 um tall, lower than a 28 um register file, and its cut at band 3 carries a 384-bit drain and 274 steering wires against 830 to 1,140 tracks.
     - medium
     - The strip's height follows the register files (about 35 um) and its width the 53% target; the drain reads half-rows onto one 256-bit bus; the cut is checked at global route before the outline is frozen.
     - merger global route with no overflow (948 overflow left in a trial route, run place-1); the floorplan check
   * - R9
     - About 19% of flops (boundary, lend and staging registers) run free, which puts idle power at 13 to 16% of full load against the 15% limit.
     - medium
     - Every register bank with a load or valid enable, lend staging and boundary registers included, gets a fine-grained gate from synthesis.
     - make idle-power on the final netlists (run release-10)
   * - R10
     - A partition needs about 0.2% of IR drop while the top's thin M9 may need 1.3 to 2.7%, so a 1% and 2% split fails at the top.
     - medium
     - The split is 0.5% in a partition and 2.5% in the top.
     - sign-off's ir check at every level (run release-10)
   * - R11
     - Every memory input needs about 50 ps of hold at every corner; the merger's 64-bit write masks alone would add about 4,000 hold buffers.
     - medium
     - Write masks are tied, and the registers that drive memory inputs sit in the memory wrappers next to the macro.
     - placed cell count at each level against the plan
   * - R12
     - Lend pins on the lane's side edges would sit behind the edge macros.
     - low
     - The lend pins use a span of each side edge that no macro covers.
     - the floorplan check's pin-side test
   * - C1
     - A reset asserted asynchronously reaches the D inputs of synchronous-reset flops inside their setup window. The divider's toggle and axil_phase can disagree, so the master counts a transfer that axil_clk never clocked, and a metastable toggle can put a runt pulse on axil_clk.
     - high
     - Each synchronizer is followed by two ordinary flops on its clock, and every synchronous reset, the divider's and the register file's included, comes from the second. The stream and AXI4-Lite valid and ready outputs are gated at the pins by an asynchronously asserted hold, and the handshakes inside are formed from the ready and valid registers and the flops after the synchronizers, so no asynchronously asserted term reaches a register. A write presented as a reset asserts can complete inside while the master sees no ready, and CONTROL and SCRATCH then hold the whole written value.
     - bench run reset_core with a reset not aligned to a clock edge during an AXI4-Lite write; sign-off's crossings check at every level (runs release-10 and release-11); make reset-paths, which traces the clear arcs from both reset pins and finds no register input (run release-11)
   * - C2
     - A job that replaces no operand has no barrier, so a lane can start the next job while the last group of the previous one is still on loan, and the merger sums two tiles into one address.
     - high
     - The barrier applies to every job's header, with or without loads.
     - bench run workload, whose later jobs reuse both operands with loans outstanding
   * - C3
     - The B0 borrowing rule does not say what a finished scan counts as, so the B0 RTL, the ECO and the model can differ in throughput.
     - medium
     - A finished scan counts as two empty windows until the next job starts, and during a scan a window with a nonempty row clears the count.
     - bench run lend_b0 on the B0 RTL (make b0-bench; sign-off's bench of spmm_lane_b0, run release-10)
   * - C4
     - Counters on axil_clk miss core events that last one core cycle, and a one-cycle register-file strobe lasts two core cycles and acts twice.
     - medium
     - Counters count in the core domain and the register file samples them; core logic takes only levels from the register file.
     - bench run backpressure with odd-length stalls, checking JOBS_DONE
   * - C5
     - After a short core reset the top's own logic raises s_axis_tready while the stretched partition reset still holds the lanes, so a beat is accepted into logic in reset.
     - high
     - s_axis_tready and m_axis_tvalid fall at once with the core reset and stay low until the partition reset has ended inside every partition.
     - bench run reset_core with a pulse shorter than one cycle
