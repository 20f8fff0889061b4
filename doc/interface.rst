Glenelg-SPMM interface
======================

The tile computes C = A x B for a dense INT8 left operand A of 16 rows and
256 columns and an INT8 right operand B of 256 rows and 16 columns held in
CSR form. C is 16 x 16 INT32. You load operands and start jobs over a
256-bit AXI4-Stream input, read results from a 256-bit AXI4-Stream output,
and control and observe the tile over AXI4-Lite. Every time below is in
core_clk cycles unless it names axil_clk.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - function
   * - core_clk
     - 1
     - in
     -
     - core clock, 943 ps
   * - core_rst_n
     - 1
     - in
     - async
     - core reset, low active, asserted asynchronously
   * - axil_rst_n
     - 1
     - in
     - async
     - AXI4-Lite reset, low active, asserted asynchronously
   * - s_axis_tdata
     - 256
     - in
     - core_clk
     - input stream data
   * - s_axis_tuser
     - 4
     - in
     - core_clk
     - beat kind and band
   * - s_axis_tlast
     - 1
     - in
     - core_clk
     - last beat of a job
   * - s_axis_tvalid
     - 1
     - in
     - core_clk
     - input stream valid
   * - s_axis_tready
     - 1
     - out
     - core_clk
     - input stream ready
   * - m_axis_tdata
     - 256
     - out
     - core_clk
     - result data, eight INT32 columns
   * - m_axis_tlast
     - 1
     - out
     - core_clk
     - last beat of a result tile
   * - m_axis_tvalid
     - 1
     - out
     - core_clk
     - output stream valid
   * - m_axis_tready
     - 1
     - in
     - core_clk
     - output stream ready
   * - s_axil_awaddr, s_axil_awvalid, s_axil_awready
     - 12, 1, 1
     - in, in, out
     - axil_clk
     - write address
   * - s_axil_wdata, s_axil_wstrb, s_axil_wvalid, s_axil_wready
     - 32, 4, 1, 1
     - in, in, in, out
     - axil_clk
     - write data
   * - s_axil_bresp, s_axil_bvalid, s_axil_bready
     - 2, 1, 1
     - out, out, in
     - axil_clk
     - write response
   * - s_axil_araddr, s_axil_arvalid, s_axil_arready
     - 12, 1, 1
     - in, in, out
     - axil_clk
     - read address
   * - s_axil_rdata, s_axil_rresp, s_axil_rvalid, s_axil_rready
     - 32, 2, 1, 1
     - out, out, out, in
     - axil_clk
     - read data
   * - axil_phase
     - 1
     - out
     - core_clk
     - high in the core cycle that ends with an axil_clk rising edge
   * - scan_en
     - 1
     - in
     - core_clk
     - scan shift enable, 0 in functional operation
   * - scan_in
     - 8
     - in
     - core_clk
     - scan chain inputs
   * - scan_out
     - 8
     - out
     - core_clk
     - scan chain outputs

Hold scan_en and scan_in at 0 in functional operation. The RTL ties
scan_out low; scan insertion connects it.

AXI4-Lite clocking
------------------

The AXI4-Lite port runs on axil_clk, which the tile divides from core_clk
by two. Its rising edges coincide with every other core_clk rising edge,
and axil_phase marks them: a handshake on the AXI4-Lite port completes at a
core_clk rising edge at which axil_phase is high and valid and ready are
both high. A master that runs on core_clk samples and changes its outputs
only at those edges. A core reset stops axil_clk and holds axil_phase low.

Input stream
------------

A job is a header beat followed by zero or more load beats, and s_axis_tlast
marks its last beat (the header itself when the job loads nothing). A job
computes C from the operands that the tile holds once its loads are done,
so a job that loads nothing reuses the last A and B. s_axis_tuser[3:2] gives
the beat kind and s_axis_tuser[1:0] the band of B for pointer and entry
beats (0 for the other kinds). Band b holds columns 4b to 4b+3 of B.

.. list-table::
   :header-rows: 1

   * - tuser[3:2]
     - kind
     - beats per job
     - tdata
   * - 0
     - header
     - 1, first
     - reserved, write 0
   * - 1
     - row pointers of band b
     - 0 or 16
     - sixteen 16-bit fields; field j of beat n is the end pointer of row 16n + j in bits [10:0], bits [15:11] zero
   * - 2
     - entries of band b
     - 0 to 64
     - sixteen 16-bit slots; slot j of beat n is entry 16n + j of the band
   * - 3
     - left operand
     - 0 or 128
     - beat n holds column 2n of A in bits [127:0] and column 2n+1 in bits [255:128]; byte i of a column is row i

Beats of one kind and band are written in order from address 0, counting
from the job's header. Kinds and bands may be interleaved in any order.
Words that a job does not write keep their values, so a band can be
replaced alone. The first job after a core reset must load A and, for each
band, its 16 pointer beats and the entry beats that its pointers cover.

Right operand in CSR form
~~~~~~~~~~~~~~~~~~~~~~~~~

For each band, row k of B (k = 0 to 255) owns the entries from slot
end[k-1] to slot end[k]-1, with end[-1] = 0. A row whose end pointer equals
the previous one is empty. An entry slot holds the INT8 value in bits [7:0]
and the column within the band (0 to 3) in bits [9:8]; bits [15:10] are
zero. Columns missing from a row are zero. The input must keep these rules,
and the results are undefined otherwise:

- end pointers never decrease, and end[255] is at most 1,024;
- a row has at most four entries, each with a different column;
- every entry slot that a pointer covers has been loaded.

The entry values may be zero; such a row still counts as nonempty and
takes a weight row.

Flow control
~~~~~~~~~~~~

s_axis_tready may be low in any cycle. The tile accepts a header only when
CONTROL.STREAM_EN is 1, every group of the previous job has started
computing, and a result tile is free. Loads take one core cycle per memory
word: a left-operand beat takes two cycles, a pointer beat two and an entry
beat four, so the stream runs below one beat a cycle while loading. The job
starts once its last beat has been written.

Output stream
-------------

Each job returns its C as exactly 32 beats, in job order. Beat 2i + h
carries row i, columns 8h to 8h+7: bits [32c+31:32c] hold C[i][8h+c] as a
two's complement INT32 (the sums cannot overflow). m_axis_tlast is high on
beat 31. m_axis_tvalid, once high, stays high with stable data until the
beat is accepted, except through a core reset. A column band that a job
never wrote (all its rows of B empty) reads as zeros.

Results
-------

C[i][j] is the sum over k of A[i][k] x B[k][j], with INT8 operands taken as
signed. Equal results come out however the work was shared between lanes,
so you cannot see lending at the ports except through timing and the
counters.

Registers
---------

Addresses are byte addresses; bits [1:0] of an address are ignored.
Accesses to an address not listed complete with an OKAY response, reads
return 0 and writes have no effect. A write with some of s_axil_wstrb low
changes only the bytes whose strobe is high. Every response is OKAY.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset value
     - content
   * - 0x000
     - ID
     - RO
     - 0x5350_4D01
     - design identifier
   * - 0x004
     - CONFIG
     - RO
     - 0x0000_0444 at four PE rows
     - [3:0] PE rows a lane, [7:4] lanes, [11:8] result tiles
   * - 0x008
     - CONTROL
     - RW
     - 0x0000_0003
     - [0] STREAM_EN, [1] LEND_EN, [2] GATE_OVERRIDE, other bits read 0
   * - 0x00C
     - STATUS
     - RO
     - 0
     - [0] a job is loading or issuing, [7:4] result tiles allocated and not drained, one bit a tile, [8] results wait in the output buffer, other bits read 0
   * - 0x010
     - JOBS_STARTED
     - RO
     - 0
     - jobs whose header was accepted
   * - 0x014
     - JOBS_DONE
     - RO
     - 0
     - jobs whose last output beat was accepted
   * - 0x018
     - GROUPS_ISSUED
     - RO
     - 0
     - groups that started computing
   * - 0x01C
     - ROWS_ISSUED
     - RO
     - 0
     - valid weight rows in those groups; each is 64 multiply-accumulates
   * - 0x020
     - COMPUTE_CYCLES
     - RO
     - 0
     - summed compute windows of finished jobs, see below
   * - 0x024
     - GROUPS_LENT
     - RO
     - 0
     - groups computed by a lane other than the one that owns their band
   * - 0x028
     - SCRATCH
     - RW
     - 0
     - no function

STREAM_EN set to 0 stops the tile from accepting further job headers; a job
whose header was accepted runs to its end. LEND_EN set to 0 stops lanes from
requesting groups from their neighbours. GATE_OVERRIDE set to 1 holds the
root clock gates of the lanes and the merger open.

The counters from 0x010 to 0x024 count in the core clock domain, wrap at
2^32, are cleared only by a core reset, and are never written. STATUS,
like the counters, shows the state from at most two core cycles before the
axil_clk edge that accepts the read. A job's compute window runs from the
first cycle of its first group's computation to the cycle in which the last
row of A enters the array for its last group, so it is 16 times the number
of beats from its first issue to its last, both included. A job whose
busiest band makes b groups issues over at most b + 4 beats; how far
lending shortens it is not specified. COMPUTE_CYCLES adds the window when
the job's last group has started computing; a job with no group adds
nothing. At four PE rows the tile's utilization over a
run is 64 x ROWS_ISSUED / (64 x COMPUTE_CYCLES) counted over whole jobs.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a write and a read of one register accepted at the same axil_clk edge
     - the read returns the value from before the write
   * - write address and write data arrive at different edges
     - the write waits for both, then takes effect; a new write is accepted at the earliest at the axil_clk edge after the one that accepts the response
   * - two reads back to back
     - served in order; a new read is accepted at the earliest at the axil_clk edge after the one that accepts the read data
   * - a CONTROL write meets a header in the same cycle
     - a header accepted at the axil_clk edge that accepts the write or at the first core_clk edge after it is judged with the old value, and one accepted at the second or later with the new
   * - a counter read meets the event that it counts
     - the read returns the count from at most two core cycles before the axil_clk edge at which the read is accepted; no event is lost
   * - load beats meet a running job
     - cannot happen: the next header waits until every group of the running job has started computing
   * - a result drain meets accumulation in the merger
     - accumulation is served first; the output stream may pause, and its beats keep their order
   * - a lend request meets the lender's own issue
     - the lender's issue takes the head of its queue and the grant its tail; the lender refuses when it holds one group or none (in B0, two or fewer)
   * - a left-operand load meets a column read
     - cannot happen: a job's loads wait until the previous job's last group has read its columns

Resets
------

core_rst_n alone resets every register on core_clk: jobs and loads in
flight and buffered results are lost, and the counters return to 0.
s_axis_tready and m_axis_tvalid fall as soon as it asserts and stay low
while it is low and for at least 8 core cycles after it rises, so no beat is accepted or offered while the logic
behind the ports is in reset. If STREAM_EN is 1, the tile accepts a header
within 64 cycles after the reset rises. Every AXI4-Lite valid and ready output falls as soon as the
reset asserts and stays low through it. Within four core cycles axil_clk
stops and axil_phase goes low; an AXI4-Lite transfer in
flight is abandoned and never answered, and you issue it again after the
reset; a write whose address and data were both accepted has taken effect,
and only its response is lost. A write that is presented as the reset
asserts can also take effect at the next axil_clk edge although its ready
has fallen, so CONTROL and SCRATCH come out of the reset with either their
old value or the whole written value. They keep that value. The AXI4-Lite port accepts
transfers again within 32 core cycles after the reset rises.

axil_rst_n alone returns CONTROL and SCRATCH to their reset values and
holds every AXI4-Lite valid and ready output low while it is low and for
at most eight axil_clk cycles after it rises. The AXI4-Lite port accepts
transfers again within eight axil_clk cycles after it rises. An AXI4-Lite
transfer in flight is abandoned and never answered. A write that is
presented as the reset asserts can take effect at the next axil_clk edge,
before CONTROL and SCRATCH return to their reset values. The core, its counters and both streams run
on, although CONTROL's return to 0x0000_0003 takes effect as a write would.

A reset is asserted asynchronously and released synchronously: an input
may fall at any time, and its release is taken at a clock edge through a
synchronizer.
