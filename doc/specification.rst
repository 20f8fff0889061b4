Glenelg-SPMM specification
==========================

Glenelg-SPMM is one tile of an inference accelerator that carries 1,024 of
them. It multiplies a dense INT8 left operand A (16 rows, 256 columns) by an
INT8 right operand B (256 rows, 16 columns) held in CSR form and returns
C = A x B as 16 x 16 INT32. It is built on ASAP7 and closes at 1.06 GHz
(943 ps) at the slow corner (SS, 0.63 V, 100 C). What you see at the ports
and registers is in the interface document; this document describes how the
tile works inside, how it is partitioned, clocked, reset and laid out, and
the budgets that follow.

The compressed row format, the skipping of empty rows and the remapping of
work to neighbouring PE rows follow the Stellar sparse accelerator generator
talk, sections "Expressing Sparse Data Formats" and "Expressing
Load-Balancing".

Operation
---------

B's 16 columns form four bands of four columns. Lane L owns band L and holds
that band of B in CSR form. Every lane holds its own copy of A.

A job computes one C into one of four result tiles in the merger. Its header
is accepted only when every group of the previous job has started computing
and a result tile is free, whether or not the job loads an operand. The tile
then writes the job's load beats into the lane memories and starts the job
once the last write is done. Because a group reads its columns of A before
it starts computing, no left-operand write can meet a column read, and no
CSR write can meet a fetch read.

Within a job each lane scans its 256 row pointers eight at a time (one
window a cycle), skips empty rows, and packs the next P nonempty rows into a
group. P is the number of PE rows a lane (PE_ROWS, 4). A group holds P
weight rows of four INT8 weights, the row index k of each and a valid bit
for each; the last group of a band may hold fewer than P valid rows, and its
other rows are zero. A band with n nonempty rows makes ceil(n / P) groups.

All lanes issue on a common 16-cycle beat that the top counts. A group
computes for one beat, during which the 16 rows of A pass through the array
one a cycle, so the tile performs 16P multiply-accumulates a cycle (64 at
P = 4) and a lane needs P nonempty rows every 16 cycles. A lane with no
group for the next beat borrows one from a neighbour. The borrower computes
the lender's group against its own copy of A and tags the partial sums with
the lender's band. All lanes are beat-aligned, so the partials of one row of
one band reach the merger in the same cycle whoever computed them, and the
merger adds the up to three partials of a band before it accumulates.

When every group of a job has started computing, the top waits until the
last partials have been written and then drains the job's result tile onto
the output stream. Draining overlaps the next job's loads and computation.

Reference model
~~~~~~~~~~~~~~~

model/spmm_model.py computes C bit-exactly for any sequence of jobs, and the
number of groups that each band makes. It models the CSR memories as the
stream writes them, so a job that reloads one band or nothing is computed
from the same contents as the RTL sees.

Lane
----

The lane (spmm_lane, instances u_lane0 to u_lane3) contains the fetch unit,
the group queue, the lend port, the staging register, the array with its
column registers, the partial output and the root clock gate.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - wrapper
     - count
     - organization
   * - row end pointers
     - fakeram_32x46
     - spmm_sram_ptr
     - 2
     - word w of the first holds end pointers of rows 8w to 8w+3, of the second rows 8w+4 to 8w+7; pointer j of a word in bits [11j+10:11j]; bits [45:44] zero
   * - entries
     - fakeram_256x64
     - spmm_sram_entry
     - 1
     - four 16-bit slots a word; slot s in word s/4, bits [16(s mod 4)+15:16(s mod 4)]
   * - left operand
     - fakeram_256x128
     - spmm_sram_aop
     - 1
     - word k holds column k of A; byte i is row i

Each memory is single-ported, with a registered read one cycle after the
address. The registers that drive a memory's inputs sit beside it, because
every memory input needs about 50 ps of hold at every corner.

Fetch unit
~~~~~~~~~~

The fetch unit reads one word from each pointer memory a cycle (one window
of eight end pointers) ahead of the selection loop, and registers the words
before it forms the nonempty mask. Row r of the window is nonempty when its
end pointer differs from the one before it (the last pointer of the previous
window, 0 for window 0).

The selection loop is one cycle. From its state (the consumed mask of the
current window, the window index and the fill count of the group being
assembled) it finds the first nonempty row not yet consumed, marks it
consumed, counts it into the group, and selects through the window-advance
mux either the same window or the next prefetched one once no nonempty row
remains. Windows with no nonempty row pass at one a cycle.

Each selected row needs one or two entry reads (its slots may straddle a
word). The entry words are expanded into a weight row of four INT8 values,
zero where the row has no entry for a column. When P rows are assembled, or
the scan has passed row 255 with some rows assembled, the group is pushed
into the queue and the made count rises by one. The fetch unit stalls while
the queue is full. It reports scan_done once the last window has been
scanned and the last group pushed.

Group queue, staging and issue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The queue holds four decoded groups in registers. The staging register holds
the group for the next beat. Whenever the staging register is empty it takes
the borrowed group if one is held, else the head of the queue. While a group
is staged, its P columns of A are read from the left-operand memory, one
read a weight row, into the shadow column registers.

At each beat start a staged group whose column reads are complete is issued:
its weights load into the PEs' active weight registers, the shadow column
registers move to the active ones, and the lane reports the issue with the
group's band and valid-row count. A staged group whose reads are not done
waits for the next beat.

Lending
~~~~~~~

Lending is a request and a grant between adjacent lanes, through one
register stage in the top each way. A lane with an empty staging register,
no borrowed group, no request outstanding, a job active and LEND_EN set
sends a one-cycle request to one neighbour. Lane 0 asks only lane 1 and lane
3 only lane 2; lanes 1 and 2 ask the west neighbour first and switch sides
after each refusal.

A lender answers every request with exactly one response: a grant that
carries its tail group, or a refusal. Under the base rule it grants when its
queue holds at least one group after the staging register has taken what it
takes in that cycle, so the group that the lane's own array loads next is
never given away. It removes the granted group from its queue in the cycle
in which it sends it. It answers at most one request a cycle; when both
neighbours ask in the same cycle, the west one is answered first and the
east one in the next cycle. A lane never lends a borrowed group.

The group moves from the lender's output register through the top's staging
register to the borrower's input register, three cycles, within the four
that the plan allows. A request is answered about six cycles after it is
sent. A lane keeps its request state across job starts, so a late answer to
a request from the previous job is still taken; it then carries a group of
the new job, which the counts expect.

The B0 stepping changes this rule by ECO; see below.

Array
~~~~~

The array has P x 4 weight-stationary PEs. PE (p, c) multiplies A[i][k_p]
by the weight of row p and column c, registers the product, and adds it to
the partial sum that comes down column c from row p-1. A values come from P
column registers; the value for row i enters PE row p i + p cycles after the
beat start, so each column's partial sum meets the products of one row of A.
Weights and column registers are double-buffered, so groups run back to
back.

Partial output
~~~~~~~~~~~~~~

The partial output collects the four column sums of one row of A into one
128-bit word (column c in bits [32c+31:32c]) and sends it with the group's
band, the row and the job's result tile. All lanes have the same depth from
beat start to partial output.

Root clock gate
~~~~~~~~~~~~~~~

The lane's root gate sits at its clock input and gates the array, the column
registers and the partial output. The fetch unit, the queue, the staging and
borrowed registers, the lend handshake and the gate's enable register stay
on the ungated branch. The enable register sits beside the gate. Its input
is the OR of single register outputs: the queue or staging register holds a
group, a borrowed group is held, the busy counter (loaded at each issue with
the cycles until the group's last partial has left the lane) is not zero,
the partition reset, and GATE_OVERRIDE. The gate therefore opens one cycle
before the array needs the clock, and the path from the selection loop to
the gate keeps most of a cycle after losing the tree's insertion delay.

Merger
------

The merger (spmm_merger, instance u_merger) holds the result tiles in eight
fakeregfile_64x64 register files behind the wrapper spmm_rf_result. Band b
uses files 2b (columns 4b and 4b+1) and 2b+1 (columns 4b+2 and 4b+3), at
address tile x 16 + row. Each word holds two INT32 columns, the lower column
in bits [31:0]. Writes always write whole words, so the write masks are
tied.

Steering and accumulate
~~~~~~~~~~~~~~~~~~~~~~~

For each band b the merger takes the partials tagged b from lanes b-1, b and
b+1, adds up to three, and read-modify-writes the band's two files. It
registers the read data before the add and writes on the next cycle. A
written flag for each tile and band records whether the band was written in
the current job; the first write of a band in a job skips the read and
writes the sum alone. A band's row recurs at most once every 16 cycles, so
the read-modify-write of one address never overlaps itself. The last write
of a group's partials follows its issue by at most 40 cycles.

Drain
~~~~~

On the top's drain start the merger reads the finished tile one half-row at
a time (two bands, four files, 256 bits) onto one 256-bit bus to the top's
output buffer. A drain read uses the four files' read ports only in a cycle
without an accumulation read on any of them, and only while it holds a
credit; it starts with eight credits, one for each entry of the output
buffer, and gets one back for each beat that leaves the output stream. A
band whose written flag is clear drains as zeros. After the last read the
tile's written flags are cleared.

Top
---

The top (spmm_tile) contains the input stream decode and load bus, the lend
staging, job and beat control, the output buffer, the AXI4-Lite register
file and the clocking.

The input stream decode accepts a header only when STREAM_EN is set, the
previous job's barrier is met and a result tile is free. It keeps a write
address for each kind and band, counted from the header, and sends each
memory word over a registered load bus (select, address, 128 bits of data
and a valid for each lane). Left-operand words go to all four lanes at once,
CSR words to the lane of their band.

Job control allocates result tiles in order (job n uses tile n mod 4), so
jobs finish in order. It counts issued groups by band tag from the lanes'
issue reports, and the barrier is met when every lane reports scan_done for
the current job and each band's made count equals its issued count. The
lanes' reports are ignored for the first eight cycles of a job, while they
still show the previous one. Forty-eight cycles after the last issue of a
finished job the top starts its drain, one tile at a time, and frees the
tile when its last half-row has reached the output buffer.

The output buffer holds eight beats and feeds m_axis. The merger's root gate
is enabled by the top while a lane has issued within the last 48 cycles, a
finished tile waits to drain or is draining, the reset is asserted, or
GATE_OVERRIDE is set.

Partition interfaces
~~~~~~~~~~~~~~~~~~~~

Every partition registers its inputs and its outputs at the boundary. G is
the width of a group, 2 + 41P bits (166 at P = 4), packed as
{band[1:0], row_valid[P-1:0], k[P-1:0][7:0], weight[P-1:0][3:0][7:0]}.

.. list-table:: spmm_lane ports
   :header-rows: 1

   * - port
     - width
     - direction
     - function
   * - clk
     - 1
     - in
     - core clock
   * - rst
     - 1
     - in
     - synchronous partition reset, high, at least four cycles
   * - band_id
     - 2
     - in
     - own band, tied in the top
   * - scan_en, scan_in, scan_out
     - 1, 4, 4
     - in, in, out
     - four scan chains
   * - lend_en, gate_override
     - 1, 1
     - in
     - from CONTROL
   * - ld_valid, ld_sel, ld_addr, ld_data
     - 1, 2, 8, 128
     - in
     - load bus; ld_sel 0 writes both pointer memories (first from ld_data[45:0], second from ld_data[91:46]), 1 the entry memory (ld_data[63:0]), 2 the left-operand memory
   * - job_start, job_tile, job_active
     - 1, 2, 1
     - in
     - job start pulse with its tile, and a level that is high until the barrier is met
   * - beat_start
     - 1
     - in
     - one cycle in 16, the same cycle in every lane
   * - groups_made, scan_done
     - 8, 1
     - out
     - groups pushed in the current job, and its scan is finished
   * - issue_valid, issue_band, issue_rows
     - 1, 2, 3
     - out
     - a group started computing, its band and its valid rows
   * - lw_req_o, lw_rsp_valid_o, lw_rsp_grant_o, lw_rsp_group_o
     - 1, 1, 1, G
     - out
     - lend port to the west neighbour
   * - lw_req_i, lw_rsp_valid_i, lw_rsp_grant_i, lw_rsp_group_i
     - 1, 1, 1, G
     - in
     - lend port from the west neighbour
   * - le_req_o, le_rsp_valid_o, le_rsp_grant_o, le_rsp_group_o
     - 1, 1, 1, G
     - out
     - lend port to the east neighbour
   * - le_req_i, le_rsp_valid_i, le_rsp_grant_i, le_rsp_group_i
     - 1, 1, 1, G
     - in
     - lend port from the east neighbour
   * - part_valid, part_band, part_row, part_tile, part_data
     - 1, 2, 4, 2, 128
     - out
     - partial sums of one row of A for one band

.. list-table:: spmm_merger ports
   :header-rows: 1

   * - port
     - width
     - direction
     - function
   * - clk, rst, scan_en, scan_in, scan_out
     - 1, 1, 1, 4, 4
     - in, in, in, in, out
     - as in the lane
   * - gate_en
     - 1
     - in
     - root gate enable from the top
   * - pN_valid, pN_band, pN_row, pN_tile, pN_data (N = 0 to 3)
     - 1, 2, 4, 2, 128
     - in
     - partials from lane N
   * - drain_start, drain_tile
     - 1, 2
     - in
     - drain a finished tile
   * - dr_valid, dr_last, dr_data
     - 1, 1, 256
     - out
     - drained half-rows, dr_last on the 32nd
   * - dr_credit
     - 1
     - in
     - one output buffer entry freed

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - domain
   * - core_clk
     - port core_clk
     - 943 ps
     - everything except the register file
   * - axil_clk
     - clock gate on core_clk, enabled every other cycle by a toggle register
     - 1,886 ps
     - AXI4-Lite register file
   * - core_clk in mode shift
     - port core_clk
     - 10 ns
     - every scan flop

axil_clk is synchronous to core_clk, and paths between the two are timed,
not synchronized. It is a generated clock on the divider gate's output. The
toggle register and axil_phase take their reset from the core reset chain.
axil_phase comes straight from a register beside its pin and is timed as a
core-clock output. Every other AXI4-Lite output comes from axil_clk
registers.

The counters count core events in the core domain and the register file
samples them, so no event that lasts one core cycle is lost. The register
file's outputs to the core (CONTROL) are levels; no core logic acts on a
one-cycle strobe from the register file.

The modes are func and shift. Shift holds scan_en at 1 by case analysis and
func holds it at 0. Every clock gate passes the clock while scan_en is high.

Resets
------

core_rst_n and axil_rst_n each assert asynchronously and release through a
two-flop synchronizer behind the wrapper spmm_reset_sync, core_rst_n on
core_clk and axil_rst_n on axil_clk. Each synchronizer is followed by two
ordinary flops on its clock, and every synchronous reset is taken from the
second, because an asynchronously asserted synchronizer output would change
the D inputs of synchronous-reset flops inside their setup window. The
divider's toggle register and the register file are reset this way too.
The divider takes its reset from a copy of the core chain's second flop, fed
from the same first flop, so the copy releases in the same cycle as the
original. Each of the three lend stages has a reset flop of its own, which
takes the next value of core_rst | ~partitions_ready. The lend stages receive
from the lanes, so, like the top's other receivers of partition outputs,
they stay in reset until the stretched partition reset has ended. The copies
stand beside their loads at the clock pin and in the channels, and only a
point-to-point wire crosses the die to them.

Everything below the synchronizers resets synchronously, because ASAP7's
scan flops have no asynchronous reset; datapath registers have no reset. The
partitions receive a registered reset from the top, stretched to at least
four cycles, and register it once more at their boundary. Every root gate's
enable includes the reset, so the registers behind the gates see it.

The input stream's ready and the output stream's valid are held low from
the start of a core reset until the stretched partition reset has ended
inside every partition, so no port accepts a transfer while the logic behind
it is in reset. The AXI4-Lite interface holds every valid and ready output
low while either reset is asserted in its domain: its hold comes from a
synchronizer on axil_clk whose input is the AND of both resets, and its
registers reset only from axil_rst_n's. These holds assert asynchronously,
so they gate the output pins only. The handshakes inside are formed from
the ready and valid registers and the flops after the synchronizers, so no
asynchronously asserted term reaches the input of a register. A transfer
presented as a reset asserts can therefore still complete inside although
its ready or valid has fallen at the pin: an AXI4-Lite transfer at the next
axil_clk edge, a stream beat at one of the next two core_clk edges. A write
that completes so leaves CONTROL or SCRATCH with the whole written value,
and one that doesn't leaves the old value. A stream beat that completes so
is lost with the rest of the core's state. The divider is held by the core
reset, so a core reset stops axil_clk and holds axil_phase low. The register
file keeps its contents through a core reset. What each reset alone does at
the ports is in the interface document.

Clock gating and idle power
---------------------------

Each lane and the merger have a root gate (spmm_clock_gate, an ICG cell with
its test enable on scan_en). Every register bank with a load or valid
enable, the lend staging and the boundary registers included, gets a
fine-grained gate from synthesis, so an idle tile clocks little beyond its
trees, the beat counter and the handshake state. The idle standard-cell
power must stay at most 15% of the full-load power.

Clock trees
~~~~~~~~~~~

The clock tree step of each level runs the project's hooks around the tree
builder, which uses LVT BUFx12 with clock wires estimated on M5:

- In each partition the root gate stands at the clock pin with its enable
  register beside it, and every other load of the pin hangs on one buffer
  beside the gate, so that the gated branch starts at the pin. Both cells,
  and the cells that feed only the register's input, are fixed there before
  global placement, so that the rest of its logic and its scan neighbours
  are placed beside it. The
  selection loop's registers (consumed mask, window and fill count) stay on
  this ungated branch, and the hook stops the flow if any of them is behind
  a gate.
- The memories' clock pins are taken off the clock before the tree is
  built, because the tree builder would clock them on a macro tree of their
  own, ahead of their flops. After the tree each memory is driven by a copy
  of the leaf buffer nearest to it, on that buffer's input net. Hung on the
  leaf net itself, the register files' 25 fF pins made that leaf's flops up
  to 120 ps late.
- Delay chains that the tree builder's balancer made too long are shortened,
  and gated branches that arrive early are held back with delay stages.
- At the top, the ungated registers hang on one buffer for each 40 um
  region, so that the tree builder balances only subtree roots (clock gates
  and region buffers) across the die. On one tree of their own beside the
  gates, the ungated registers had spread over 190 ps.
- The partitions' clock pins are left off the tree builder's trees, which
  would take an insertion delay from the partitions' views. The hook builds
  a trunk from core_clk to the five partition clock pins, and adds delay
  stages until each partition's pin arrival plus the insertion inside it
  meets the mean arrival at the top's registers. The top's tree is mostly
  wire delay and the partitions' insertion mostly cell delay, so the two are
  lined up at the mean of the slow and fast corners.
- The divider's gate for axil_clk is the top's root gate and stands at
  core_clk with the divider register and its input gate beside it, all
  fixed there before placement. The register is kept off the tree builder's
  trees and clocked from the ungated net at the pin through delay stages of
  its own, which the balance lines up with the registers' mean. Its reset
  input is then an ordinary path, and its output reaches the gate, which is
  clocked at the pin, with most of a cycle to spare. No scan chain ends on
  it.

The constraints are then read again with the tree in place, so that the
port budgets count from the registers' mean clock arrival, and setup and
hold are repaired. Hold repair may use the HB delay cells. The clock report
(make LEVEL-clock-report) gives insertion delay and skew for every gated
branch and memory at the slow and fast corners.

The top's tree of run release-11, at the tree step (make tile-clock-report
on 4_1_cts.odb, parasitics estimated from placement with clock wires on
M5), in ps:

.. list-table::
   :header-rows: 1

   * - branch
     - registers
     - slow: min to max (mean), skew
     - fast: min to max (mean), skew
   * - core_clk, all top registers
     - 3,914
     - 506.3 to 552.0 (529.8), 45.7
     - 315.6 to 338.5 (322.7), 22.9
   * - core_clk, ungated at the port (regions)
     - 463
     - 506.3 to 541.7 (516.8), 35.4
     - 319.9 to 337.1 (325.1), 17.2
   * - core_clk, the 16 gated groups
     - 138 to 262 each
     - group means 517.5 to 547.5, each within 7.1
     - group means 316.7 to 335.2, each within 5.3
   * - axil_clk, all registers
     - 128
     - 534.4 to 539.5 (537.0), 5.2
     - 309.7 to 313.8 (311.9), 4.1

.. list-table::
   :header-rows: 1

   * - partition clock pin
     - slow: pin arrival + inside = registers (against the top's mean)
     - fast: pin arrival + inside = registers (against the top's mean)
   * - u_lane0/clk
     - 188.6 + 341.2 = 529.9 (+0.1)
     - 127.1 + 205.1 = 332.2 (+9.5)
   * - u_lane1/clk
     - 186.2 + 341.2 = 527.4 (-2.4)
     - 118.5 + 205.1 = 323.6 (+0.9)
   * - u_lane2/clk
     - 172.0 + 341.2 = 513.3 (-16.5)
     - 111.5 + 205.1 = 316.6 (-6.1)
   * - u_lane3/clk
     - 172.4 + 341.2 = 513.6 (-16.1)
     - 118.1 + 205.1 = 323.2 (+0.4)
   * - u_merger/clk
     - 182.2 + 362.3 = 544.5 (+14.7)
     - 110.8 + 208.5 = 319.3 (-3.4)

The insertion inside a partition is its own timing view's clock latency.
The hook after global routing lines the branches up again on the routes,
so the routed arrivals differ from these; sign-off's clocks check of run
release-11 passed on the routed top, with every port register of core_clk
within 40.9 ps of their mean at the slow corner.

Clock wires estimated from placement run straight, while the top's routes
go round the partitions. At the top, a hook after global routing therefore
measures every branch and partition pin again on the global routes, pads
the early ones and lines the partitions up once more, routes again, and
then repairs slew, setup and hold on the routes' parasitics. Its estimates
use layer parasitics fitted to the extraction of a routed top
(flow/spmm_tile/rc_fit.tcl, make -f flow/flow.mk tile-rc-fit), with lower
capacitance for the clock nets, whose double spacing takes most of their
coupling. With the platform's figures the top's registers read 157 ps too
late and the partitions were lined up to that (run top-3).

At the top's placement, every partition pin that connects to a port's
buffer more than 40 um away gets a buffer beside it. The lanes' scan pins
on their south edges reach the scan ports on the die's south edge round the
merger, and without it lane 2's last scan flop missed the output budget of
scan_out[4] by 68.9 ps (run release-3).

After detailed routing, each level's final stage starts with the timing
repair stage (make -f flow/flow.mk LEVEL-eco). The top always routes every
net again after it, because a first pass with its other wires kept took
as long as its whole route. It extracts the routed
database in a second process, repairs slew, setup and hold on those
parasitics, and legalizes only the new and resized cells. The changed nets
and their neighbours' nets lose their wires and are routed again with the
other wires kept, for a bounded number of passes. If violations remain, the
whole block is routed globally again and the flow's own detailed route and
fill steps route it in a process of their own (flow/scripts/route_again.tcl):
routed again in the session that had read it, the finished lane kept up to
1,333 markers, and in the route step it routed to none (run reroute-1). The
routed database before the repair is kept as 5_3_fillcell.odb, and the
repaired one becomes the route stage's result. The lane's hold repairs
before routing aim 22 ps high so that its repair after routing normally has
nothing to change (run release-3). The merger's repair times the nets it
makes on placement estimates under the extraction: timed with no wire, a
hold buffer at an input port drove 12.5 fF of wire and setup fell from
+19.9 ps to -103.3 ps at sign-off (run release-6).

The top then has a hold stage on its routed database (5_5_hold,
flow/scripts/eco_hold.tcl). With both corners loaded, the flow gives
axil_clk the slow corner's latency up to its gate at the fast corner as
well, so hold from core_clk into axil_clk reads up to 150 ps short there;
the flow's constraints leave those paths out, and the stage repairs them
as sign-off judges them. A judge process for each mode and corner loads one
corner and that mode's sign-off constraints and lists the hold endpoints
under 12 ps at the slow corner and 16 ps at the fast, and the setup
endpoints under 150 ps. In mode shift the judge
first gives the clock gates' SE pins an unknown value
(flow/scripts/open_test_enables.tcl): held at 1, an ICG passes no rising
edge in the timing analysis, so that the judges of run release-11 timed
shift with core_clk at 463 of the top's 4,042 registers, left the whole
AXI4-Lite side untimed and counted the port budgets from another reference
register than sign-off, and 48 AXI4-Lite inputs missed hold in shift at
sign-off by up to 7.7 ps. Flat timing's shift sessions do the same. The stage puts the
smallest delay cell that covers both corners' need before each such pin,
keeping 10 ps of setup, and judges again, up to three rounds. Before that
it repairs slew at 15% margin and setup at 20 ps, gives a clock net's
driver over the slew margin the next larger size, up to twice its own,
plain or fast (the AXI4-Lite clock gate, ICGx2 to ICGx3; the trunk's
BUFx12 to BUFx16f), puts a BUFx6f halfway along the routed path of each
signal net with pins over 192 ps (40% under the limit) that runs more than
30 um from its driver, driving all of that net's pins over it (the nets
from the core's lower edge to the lanes run round the merger, which blocks
M1 to M6: repair_design plans on straight estimated routes and left
place4143/A at 478.8 ps on a net routed over 316 um between pins 89 um
apart in run release-11, 510.2 ps at sign-off), puts a buffer beside each input port whose own
input buffer stands more than 40 um away on a path that closes setup by
less than 60 ps (it moved that buffer to the port until run release-8,
where the moved BUFx4f then drove the wire on to lane 1's feed buffer at
338.2 ps of slew), and buffers each partition input that closes setup
by less than 60 ps under more than 120 ps of slew, since the partition's
timing view assumes a sharp edge (lane 3's scan input: +31.1 ps at the top
and -24.7 ps in flat timing, run release-5). The whole top is routed again
after the stage; the margins (12 ps at the slow corner and 16 ps at the
fast) cover what the full route moved in trial top-5 (15.7 ps of setup,
9.5 ps of hold at the fast corner) but not all that it moved in run
release-12 (up to 17 ps, 13 endpoints under by less than 1 ps at
sign-off). After the threshold swaps, a last hold stage (5_7_fix,
flow/scripts/eco_fix.tcl) runs the same judges on the routed database's
own extraction, and beside them the own checks' flat timing sessions
(scripts/flat_timing.tcl) on the session's netlist and the partitions'
final netlists and parasitics. Flat timing counts the port budgets from
the mean arrival at every register of the tile, the partitions' included,
and sign-off from the top's registers; on release-12's third top its
reference register was clocked 9 to 10 ps earlier at the fast corner, and
it read the stream inputs' hold at -10.9 ps where sign-off read -0.94 ps.
The stage puts a delay cell before each top endpoint under 2 ps in either
view, frees the signal nets of every cell within a row and 2 um of a new
one, and of the cells that ECO_FIX_FREE_CELLS names (where an earlier
route stopped on a pin without access, DRT-1231), and routes only those
and the changed nets, with every other wire kept; where that route fails
it retries once the pin is freed, and stops rather than route the whole
top. A second run of the same script (5_8_fix) repairs what the first
one's route moved (0.17 ps under at one endpoint in run release-12). The
judges, the delay cells and the hold-cell placement are shared in
flow/scripts/eco_judge.tcl, which also stops either stage on a net with
two drivers.

A sixth stage, 5_9_clk (flow/scripts/eco_clk.tcl), keeps the port
registers' clock arrival inside sign-off's window of 5% of the period
from the mean. It measures every register's arrival at the slow corner as
the constraints do, and gives the clock gate behind each port register
more than 44.15 ps from the mean its LVT twin, which has the same
footprint, so no wire changes. In run release-12 the delay cells and the
routes around them made the stream input's gated branch 2 ps slower,
12 port registers reached 48.1 ps, and the swap of that branch's gate
took them to 32.4 ps.

A seventh stage, 5_10_move (flow/scripts/eco_move.tcl), moves the cells
that ECO_MOVE_CELLS names to the places it gives, legalizes them with
every other cell held, frees the signal nets of the cells within
ECO_MOVE_FREE_REACH (2 um) of each, and routes those and the nets whose
pins moved with every other wire kept, never the whole top. The last hold
stage's judges, sign-off's constraints and flat timing, read the database
before and after the route, and the stage stops if any worst slack after
it is negative. On 5_9_clk's top the output m_axis_tvalid met setup by
only 0.2 ps in flat timing of the A0 tile and missed it by 1.7 ps in that
of the B0 tile: its register stands 112 um from the port, but the OR3
that joins it into the output, with the buffer and inverter after it,
stood 66 um west of the register's buffer, beside the OR3's two other
inputs, and the path ran 530 um. The stage moves those three cells onto
the way from the register's buffer to the port's buffers; in run
release-12 it freed the wires of 218 nets around the three cells and
routed them and the 6 nets whose pins moved to no violation, and flat
timing of the A0 tile then read +64.0 ps on that output and +19.1 ps at
its worst endpoint.

The partitions' timing views carry their derates. write_timing_model sets
the derates aside and gives each clocked output its latest arrival, which
the top then read for hold as well: in run release-7, lane 2's lend outputs
arrived 13.5 ps later at the top than in flat timing, and lane 3's scan
input needed 26.5 ps less setup there than with the derates.
flow/scripts/view_arcs.tcl measures each arc again in the session that
writes the view: an input's setup and hold with the partition's derates,
an output's latest arrival in the slow and typical views and its earliest
in the fast view, divided by the 5% that the top's constraints apply to the
arc again. Read with such views, release-7's top showed -3.2 ps of hold and
-2.1 ps of setup, where flat timing read -6.8 ps and -1.7 ps. Built with
such views in run release-8, the top's flat timing passed (setup +2.6 ps
at the slow corner, hold +5.8 ps at the fast corner), against +3.5 ps and
+9.9 ps in the top's sign-off on the views; in runs release-9 and release-10, flat timing
read +6.2 ps and +3.2 ps, against +33.0 ps and +7.6 ps on the views, and in
run release-11 +8.4 ps and +2.0 ps, against +11.1 ps and +2.0 ps (mode
func) on the views; in run release-12 after 5_10_move, +19.1 ps and
+5.8 ps, against +14.4 ps and +9.3 ps on the views.

Timing
------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - core_clk period
     - 943 ps
   * - uncertainty
     - 28 ps setup, 8 ps hold
   * - derates
     - 5% early and late on cells and nets, 10% on the SRAMs, which have only a typical view
   * - input stream inputs
     - 400 ps input delay
   * - output stream outputs, s_axis_tready and axil_phase
     - 450 ps output delay
   * - AXI4-Lite inputs and outputs
     - 940 ps against axil_clk
   * - reset inputs
     - 943 ps maximum delay into their synchronizers
   * - scan shift
     - 10 ns, 2 ns port delays

Port delays count from the mean clock arrival at the registers.

Partition budgets
~~~~~~~~~~~~~~~~~

A partition's inputs and outputs are registered, so each boundary path is
one register, the partition's pin and wire, and one register. Inside a
partition, an input pin to its register and a register to an output pin
each get 40% of the period (377 ps, uncertainty included); the top's wire
between two partitions, or between a partition and the top's own register,
gets the remaining 60%. The partitions' constraints state the outside 60%
(566 ps) as input and output delay.

The fetch unit's selection loop runs from the consumed mask through the
nonempty find, the fill count and the window-advance mux back to its own
state, within one cycle. Its state also drives the root gate's enable
register, which sits beside the gate: the gate sees its clock early by the
tree's insertion delay (about 200 ps), so the enable register's input path
is kept to a few gates.

Loop trace comparison
~~~~~~~~~~~~~~~~~~~~~

The selection loop may be restructured only while the top's port traces stay
cycle-identical to the trial RTL over the sustained workload. The trace
harness (tests/trace) drives the sustained workload with a fixed stall
pattern and writes a CRC-32 of every port for each core cycle. The trace
of the trial RTL is committed in tests/cases/trial_trace.txt, whose first
line names the commit it came from, and make trace-compare runs the
current RTL and compares every line; it prints the first differing cycle.
make trial-trace regenerates the file, and is run only at the trial RTL's
commit.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - level
     - planned cells
     - utilization
     - layers
   * - spmm_lane
     - 20,000 at four PE rows
     - 54%
     - M1 to M6, supply pins on M6
   * - spmm_merger
     - 20,000
     - 53%
     - M1 to M6, supply pins on M6
   * - spmm_tile
     - 10,000 of its own
     - channels at most 12 um
     - M1 to M7, supply on M8 and M9

The outline is a rectangle of about 2:1. The four lanes stand in a row
across the north of the die, lane 0 at the west, all in orientation R0, so
each lane's east lend pins face its neighbour's west lend pins across a
channel. The merger is a strip under the lanes, centred on them. Band b
owns the b-th quarter of the strip, with its two files at the ends of that
quarter. The top's logic fills a north strip (input stream, load decode,
register file and divider, with the load bus running east above the lanes
into each lane's north edge), the channels, which hold the lend staging,
and the space on either side of the merger (output buffer to the east).
The input stream enters on the west edge beside the north strip, the
output stream leaves on the east edge beside the merger, AXI4-Lite is on
the north, and the clock, resets and scan are on the south, where the
clock enters at the middle. A scan port that reaches a lane stands beside
the merger's end on that lane's side (lanes 0 and 1 west, lanes 2 and 3
east), so that its wire runs up beside the merger rather than round or over
it; the others stand beside the clock. In run release-8, with every scan
port beside the clock, scan_in[6] reached lane 2's scan_in[3] round the
merger's east end over 221 ps of buffered wire and missed setup at the top
by 8.7 ps in the hold stage's judge; in trial pins-1 the worst scan input
into a lane read -38.9 ps at global route against release-8's -85.0 ps,
both with sign-off's constraints on placement estimates. In runs release-9 and release-10,
with the ports so placed, the hold stage's judges read setup +31.0 ps and
the top's sign-off +33.0 ps; no scan input was left within the hold
stage's 60 ps setup window.

Sizes
~~~~~

The planned sizes were checked at the first synthesis of each level with
the project's flow (scan-ready flops and clock gates in). P = 4 brings the
lane nearest its plan: 21,295 cells, where P = 3 would give about 17,000.

.. list-table::
   :header-rows: 1

   * - level
     - cells at synthesis
     - flops
     - clock gates
     - cell area
   * - spmm_lane
     - 21,295
     - 5,193
     - 46
     - 3,068 um2
   * - spmm_merger
     - 19,503
     - 3,834
     - 34
     - 2,650 um2
   * - spmm_tile (own logic)
     - 10,579
     - 4,038
     - 20
     - 1,749 um2

Each partition's core is sized from that cell area. Swapping flops for scan
flops adds about 12% of flop area, and the clock tree and repairs are
allowed another 12%. The lane then holds 3,860 um2 of cells, 52 um2 of taps
and 2,243 um2 of memories, which is 54% of a core of 95.0 x 120.7 um (die
97.2 x 122.85 um). Its height holds the 84 um left-operand memory on the
west edge and the entry and pointer memories, 69 um with halos, on the east
edge, with a 32.7 um span above them on each side edge for the 338 lend
pins. A lane of 71.8 x 166.3 um, the first plan, left a 502 x 251 um top
with two columns of about 90 um that held almost nothing (run place-1).
The merger holds 3,281 um2 of cells,
54 um2 of taps and 1,873 um2 of register files, 52% of a core of 9,930 um2
(die 216.0 x 48.6 um). Its strip is 48.6 um tall, so that 16 um of rows lie
above the 28 um files, because the files block M1 to M4 while the drain and
the partials crossing between bands run over them. A strip of 271 x 38.6 um
with 6.5 um of rows above the files left 948 overflows in a trial global
route (run place-1). The top's die was then 440.1 x 216.0 um (2.04:1), with
channels of 12 um at most, a 16 um north strip and a 14 um south margin
under the merger.

The routed lanes came out fuller than planned, because the tree, the scan
flops and the hold repairs took more than the 12% allowed, and the lane's
core was sized again from its routed figure twice: 13 rows taller after
run release-1 (54.8% routed), and 10 rows taller after run release-3
(54.88% of a core 124.2 um tall, with the hold repairs before routing aimed
22 ps high). The lane's die is now 97.2 x 129.06 um, for a core of
95.04 x 126.9 um. The top's die grew by the first resize to
440.1 x 219.51 um (96,606 um2, 2.00:1); the second came out of the strip
under the merger, which is now 11.7 um tall.

Inside a lane the macros stand against its west and east edges with their
pins facing the logic: the left-operand memory beside the array on the
west edge, and the entry memory with the two pointer memories stacked on it
beside the fetch unit on the east edge. The lend pins sit on the north span
of each side edge, above every memory. The load bus, job control, reports
and reset enter on the north edge; the partials, the clock and scan use the
south edge between the memories. Macros on the west edge are mirrored (MY)
so that their pins face the logic. The fetch unit's region is placed at a
lower density to leave room for the B0 ECO. In the merger the partial
inputs enter on the north edge over each band, the eight files stand in a
row with their pins facing the accumulate logic, and the drain and its
controls leave on the east edge, with the drain path registered as it runs
east.

Power and IR drop
~~~~~~~~~~~~~~~~~

The static IR-drop limit of 3% a rail is shared out as 0.5% inside a
partition and 2.5% in the top, because a partition fed over its M6 pins
drops little while the top's thin M9 carries the whole tile. For IR
analysis the memories draw 4 mW per 256x128, 2.5 mW per 256x64, 2 mW per
64x64 and 1 mW per 32x46.

Each partition has M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch and
its supply pins on M6. The memories' M4 supply pins are joined to M5 straps
of their own at a 1.08 um pitch, because a 32x46 memory is only 6 um wide.
The top adds M7, M8 and M9 straps over the partitions, and its straps stop
0.5 um inside the rows' halo around each partition, so that the rails of
the last row beside a partition get their vias. The drop analysis puts a
partition's whole current on one node at the middle of its supply pins, so
the top's M7 straps, 0.608 um wide (the deck allows no M7 wider than 640 nm
and no even multiple of 32 nm up to it), stand in a VDD and VSS pair every
2.7 um, M8 straps of 1.6 um every 5.4 um, and M9 straps of 1.6 um every
10.8 um, which are the tile's supply pins. On the layout of run release-3
this grid read 2.03% on VSS and 1.19% on VDD, against 2.99% and 2.41% with
1.088 um M7 straps every 10.8 um (run grid-1).

Scan
----

Each partition has four chains and the top two of its own, stitched by
location after global placement. The top joins the 22 chains into eight of
about equal length on scan_in and scan_out: chains 0 to 3 each run through
two chains of lane 0 or 1 and one of the merger, chains 4 and 5 through three
chains of lane 2 or 3, and chains 6 and 7 through the last chain of lane 2 or
3 and then one of the top's own. Reset synchronizer flops are left out of the
chains, and no chain ends on a synchronizer's first stage. The scan shift
simulation (make scan-shift) flushes a pseudo-random stream through every
chain of the final netlists in Icarus and reports each chain's length.

B0 stepping
-----------

For B0 a lane offers a group only when its queue holds two or more groups
after the staging register has taken its own, and borrows only after its
fetch unit has found no nonempty row in two consecutive windows. A finished
scan counts as two such windows until the next job starts, and during a scan
any window with a nonempty row clears the count. The change is applied as a
script to the frozen, routed lane master, with new flops on existing clock
leaves and in existing chains; the B0 RTL is a patch in eco/.

Verification
------------

The testbench (tb/spmm_tile_tb.sv) drives the tile from the interface
document alone and checks every output beat against the reference model.
Each run ends with BENCH PASS or names the first mismatch.

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - workload
     - the sustained workload: eight jobs on one loaded right operand with unequal band densities, later jobs reusing both operands with loans outstanding; reports the multiply-accumulates and compute cycles that give the utilization
   * - lend_skew
     - a dense band between sparse neighbours; lending must happen and every result stays exact
   * - lend_last
     - a heavy band that lends until its last group, followed by left-operand loads
   * - lend_rules
     - the request and grant rules: west first, a side switch only after a refusal, requests only while a job is active, and a job that lending must shorten
   * - empty_band
     - an all-empty band right after reset and after every tile has been used, and a job with no group at all
   * - dense_band
     - a fully dense band (1,024 entries) and an all-dense right operand
   * - drain_end
     - the last job's results leave with no further input, and the tile goes idle
   * - backpressure
     - four full tiles under long output stalls of odd and even length; JOBS_DONE counts every job
   * - reset_core
     - the core reset alone in mid-traffic, shorter than a cycle and off the clock edge, with accesses in the first cycle after it
   * - reset_axil
     - the AXI4-Lite reset alone in mid-traffic, with an access in the first cycle after it
   * - axil_regs
     - register reset values, byte strobes, unmapped addresses, a read and a write of one register at one edge, STREAM_EN and LEND_EN
   * - reset_lend
     - a core reset across one clock edge in the middle of a loan to lanes 0 and 3, falling in turn on the request in its lend stage, on the grant as it leaves the lender, in its stage and as the borrower takes it, with every job after a reset exact and the counters starting from zero
   * - reset_lend_short
     - reset_lend with a core reset pulse of 377 ps (0.4 of a cycle) that no clock edge sees, so that the lanes still send to the lend stages while the partition reset starts; the stages' check that a response only reaches a lane that asked must hold throughout

Besides the testbench, make xcheck runs a four-state simulation in Icarus
in which no control output may be unknown 64 cycles after reset, and make
trace-compare holds the port trace to the trial RTL's.

The B0 stepping adds the run lend_b0 on the B0 RTL (make b0-bench, which
also runs every run above on it). Its four parts check that:

- a lane with exactly one queued group beyond its staged one does not offer it
- a lane does not borrow after a lone nonempty window between two empty ones
- a lane borrows once its scan has finished
- a new job clears a finished scan's credit in its first cycle

A scan counts as finished once its last window has been scanned. make
b0-bench-fault runs the parts on the base RTL, where the first, second and
fourth must fail.

Surviving mutants
~~~~~~~~~~~~~~~~~

These mutants of the last function checks are not caught. None changes
anything that the ports or an assertion can show under any input that the
interface allows. Each was applied by hand to a copy of the RTL, the
testbench passed and the port trace of the sustained workload matched the
trial RTL's.

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - why no test sees it
   * - spmm_tile
     - the reset value of a tile's drain countdown becomes 1
     - the merger's gate stays open one more idle cycle after reset, with nothing in flight; only power changes
   * - spmm_lane
     - a slot's row index is written every cycle in group assembly
     - it only writes the value the slot already holds or is about to take, before the group is pushed
   * - spmm_lane
     - the root gate's enable stuck at 1
     - the same as GATE_OVERRIDE held on; only power changes
   * - spmm_lane
     - the lend port's east response valid resets to 1
     - the lane shows a response to the lend stage on its east side while the lane is in reset. The lend stages stay in reset until the lanes' reset has ended, so the stage drops it, and no lane or check sees it
   * - spmm_merger
     - the root gate's enable stuck at 1
     - the same as GATE_OVERRIDE held on. The top closes the gate only after the merger's last write and drain, and every register behind it then keeps its value on the extra edges, so only power changes. The idle-power check on the final netlists would see it, because it requires the gate to stay closed through the idle window, but the mutant draw runs only the RTL testbench
   * - spmm_merger
     - a register file's write address loads while its write enable is low
     - the address pin changes only while no write happens
   * - spmm_merger
     - the drain data register loads while no beat is valid
     - dr_data changes only while dr_valid is low, and the output buffer ignores it then
   * - spmm_merger
     - a band's second-stage valid resets to 1
     - one write into band 1 right after reset, which no drain reads: the band's first write in a job skips the read, and an unwritten band drains as zeros
