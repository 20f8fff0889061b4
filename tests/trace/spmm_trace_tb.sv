// Glenelg-SPMM port trace harness
`timescale 1ns / 1ps

module spmm_trace_tb;

  localparam int MaxBeats = 2048;
  localparam int TileBeats = 32;
  localparam int WatchdogCycles = 40000;
  localparam int PortBits = 648;

  localparam real HighNs = 0.471;
  localparam real LowNs = 0.472;
  localparam real DriveNs = 0.235;
  localparam real SampleNs = 0.698;

  localparam int InStallPercent = 20;
  localparam int InStallLength = 5;
  localparam int OutStallPercent = 25;
  localparam int OutStallLength = 6;

  // Register reads during the run, by cycle and address
  localparam int Reads = 8;
  localparam int ReadCycle [Reads] = '{300, 1200, 2500, 4000, 5600, 7300, 9100, 9800};
  localparam logic [11:0] ReadAddress [Reads] = '{12'h00C, 12'h018, 12'h024, 12'h020, 12'h00C, 12'h01C,
                                                  12'h010, 12'h014};
  localparam logic [11:0] FinalAddress [6] = '{12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024};

  logic core_clk;
  logic core_rst_n;
  logic axil_rst_n;
  logic [255:0] s_axis_tdata;
  logic [3:0] s_axis_tuser;
  logic s_axis_tlast;
  logic s_axis_tvalid;
  wire s_axis_tready;
  wire [255:0] m_axis_tdata;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  logic m_axis_tready;
  logic [11:0] s_axil_awaddr;
  logic s_axil_awvalid;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic s_axil_arvalid;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready;
  wire axil_phase;
  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  spmm_tile dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .axil_rst_n(axil_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .axil_phase(axil_phase),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string case_folder;
  string trace_path;
  int trace_file;
  logic [263:0] stream_mem [MaxBeats];
  logic [255:0] expect_mem [MaxBeats];
  logic [31:0] info_mem [4];
  int job_count;
  int beat_count;

  longint cycle;
  bit tracing;
  int errors;

  int in_next;
  logic [31:0] in_random;
  int in_left;
  bit in_stalled;
  logic [31:0] out_random;
  int out_left;
  bit out_stalled;
  int out_next;

  bit in_accept;
  bit out_accept;
  bit axil_edge;
  bit ar_accept;
  bit r_accept;

  int read_next;
  bit read_busy;
  bit read_sent;
  int final_next;
  bit finishing;
  longint done_cycle;

  // Pseudo-random stall runs, as in the bench

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next = value;
    next = next ^ (next << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  task automatic next_stall(inout logic [31:0] state, inout int left, inout bit stalled,
                            input int percent, input int length, output bit stall);
    if (left == 0) begin
      state = xorshift(state);
      stalled = (state % 100) < percent;
      state = xorshift(state);
      left = 1 + int'(state % length);
    end
    left--;
    stall = stalled;
  endtask

  // CRC-32 (IEEE, reflected) over every port
  function automatic logic [31:0] crc32(input logic [PortBits-1:0] bits);
    logic [31:0] crc = 32'hFFFF_FFFF;
    for (int i = 0; i < PortBits; i++) begin
      if (crc[0] ^ bits[i]) crc = (crc >> 1) ^ 32'hEDB8_8320;
      else crc = crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic logic [PortBits-1:0] port_bits();
    return {core_rst_n, axil_rst_n, s_axis_tdata, s_axis_tuser, s_axis_tlast, s_axis_tvalid, m_axis_tready,
            s_axil_awaddr, s_axil_awvalid, s_axil_wdata, s_axil_wstrb, s_axil_wvalid, s_axil_bready,
            s_axil_araddr, s_axil_arvalid, s_axil_rready, scan_en, scan_in,
            s_axis_tready, m_axis_tdata, m_axis_tlast, m_axis_tvalid, s_axil_awready, s_axil_wready,
            s_axil_bresp, s_axil_bvalid, s_axil_arready, s_axil_rdata, s_axil_rresp, s_axil_rvalid,
            axil_phase, scan_out};
  endfunction

  function automatic void stop(input string message);
    $display("TRACE FAIL at cycle %0d: %s", cycle, message);
    if (trace_file != 0) $fclose(trace_file);
    $fatal(1, "%s", message);
  endfunction

  // Clock
  initial begin
    core_clk = 1'b0;
    forever begin
      #(LowNs) core_clk = 1'b1;
      #(HighNs) core_clk = 1'b0;
    end
  end

  // Take the handshakes of the last edge, then drive the streams and the register reads
  task automatic drive();
    bit stall_in;
    bit stall_out;
    if (in_accept) begin
      s_axis_tvalid = 1'b0;
      in_next++;
    end
    if (out_accept) begin
      out_next++;
      if (out_next % TileBeats == 0) $display("cycle %0d: job %0d results out", cycle, out_next / TileBeats - 1);
    end
    if (ar_accept) begin
      s_axil_arvalid = 1'b0;
      read_sent = 1'b1;
    end
    if (r_accept) begin
      s_axil_rready = 1'b0;
      read_busy = 1'b0;
    end

    next_stall(in_random, in_left, in_stalled, InStallPercent, InStallLength, stall_in);
    next_stall(out_random, out_left, out_stalled, OutStallPercent, OutStallLength, stall_out);

    if (!s_axis_tvalid) begin
      if (in_next < beat_count && !stall_in) begin
        s_axis_tdata = stream_mem[in_next][255:0];
        s_axis_tuser = stream_mem[in_next][259:256];
        s_axis_tlast = stream_mem[in_next][260];
        s_axis_tvalid = 1'b1;
      end
    end
    m_axis_tready = !stall_out;

    // Issue a read at its cycle, or the final counter reads once the results are out, changing the
    // AXI4-Lite inputs only after an axil_clk edge
    if (!read_busy && axil_edge) begin
      if (read_next < Reads && cycle >= ReadCycle[read_next]) begin
        s_axil_araddr = ReadAddress[read_next];
        read_next++;
        read_busy = 1'b1;
      end else if (finishing && final_next < 6) begin
        s_axil_araddr = FinalAddress[final_next];
        final_next++;
        read_busy = 1'b1;
      end
      if (read_busy) begin
        s_axil_arvalid = 1'b1;
        s_axil_rready = 1'b1;
        read_sent = 1'b0;
      end
    end
  endtask

  // Sample the ports before the edge, write the cycle's digest and note the handshakes of the edge
  task automatic sample();
    if (tracing) $fwrite(trace_file, "%0d %08h\n", cycle, crc32(port_bits()));

    in_accept = s_axis_tvalid && s_axis_tready;
    out_accept = m_axis_tvalid && m_axis_tready;
    if (out_accept && m_axis_tdata !== expect_mem[out_next]) begin
      errors++;
      $display("cycle %0d: output beat %0d differs from the model", cycle, out_next);
    end

    axil_edge = axil_phase;
    ar_accept = axil_phase && s_axil_arvalid && s_axil_arready;
    r_accept = axil_phase && s_axil_rvalid && s_axil_rready && read_sent;
    if (r_accept) $display("cycle %0d: register 0x%03h reads 0x%08h", cycle, s_axil_araddr, s_axil_rdata);
  endtask

  initial begin
    core_rst_n = 1'b1;
    axil_rst_n = 1'b1;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b0;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    cycle = 0;
    tracing = 1'b0;
    errors = 0;
    trace_file = 0;
    in_next = 0;
    in_random = 32'h9E37_79B9 ^ 32'd101;
    in_left = 0;
    in_stalled = 1'b0;
    out_random = 32'h85EB_CA6B ^ (32'd101 << 8);
    out_left = 0;
    out_stalled = 1'b0;
    out_next = 0;
    read_next = 0;
    read_busy = 1'b0;
    read_sent = 1'b0;
    final_next = 0;
    finishing = 1'b0;
    done_cycle = 0;
    in_accept = 1'b0;
    out_accept = 1'b0;
    axil_edge = 1'b0;
    ar_accept = 1'b0;
    r_accept = 1'b0;

    // Load the workload case
    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases/workload";
    if (!$value$plusargs("trace=%s", trace_path)) trace_path = "build/trace/trace.txt";
    for (int i = 0; i < 4; i++) info_mem[i] = '0;
    $readmemh({case_folder, "/info.hex"}, info_mem);
    job_count = int'(info_mem[1]);
    beat_count = int'(info_mem[2]);
    if (job_count == 0 || beat_count == 0 || beat_count > MaxBeats || job_count * TileBeats > MaxBeats)
      stop($sformatf("no usable case in %s", case_folder));
    $readmemh({case_folder, "/stream.hex"}, stream_mem, 0, beat_count - 1);
    $readmemh({case_folder, "/expect.hex"}, expect_mem, 0, job_count * TileBeats - 1);
    trace_file = $fopen(trace_path, "w");
    if (trace_file == 0) stop($sformatf("cannot write %s", trace_path));
    $display("workload %s: %0d jobs, %0d beats; trace in %s", case_folder, job_count, beat_count, trace_path);

    // Apply both resets for 16 cycles
    #(0.1);
    core_rst_n = 1'b0;
    axil_rst_n = 1'b0;
    repeat (16) @(posedge core_clk);
    #(DriveNs);
    core_rst_n = 1'b1;
    axil_rst_n = 1'b1;
    tracing = 1'b1;
    $display("reset released, tracing from cycle 0");

    // Run until every result is out and the final reads are answered
    forever begin
      #(SampleNs - DriveNs);
      sample();
      @(posedge core_clk);
      cycle++;
      #(DriveNs);
      if (cycle % 2000 == 0) $display("cycle %0d: input beat %0d of %0d, output beat %0d", cycle, in_next,
                                      beat_count, out_next);
      if (cycle > WatchdogCycles) stop($sformatf("watchdog: output beat %0d of %0d", out_next, job_count * TileBeats));
      if (!finishing && out_next == job_count * TileBeats) begin
        finishing = 1'b1;
        done_cycle = cycle;
      end
      if (finishing && final_next == 6 && !read_busy && cycle > done_cycle + 32) break;
      drive();
    end

    $fclose(trace_file);
    trace_file = 0;
    if (errors != 0) stop($sformatf("%0d output beats differ from the model", errors));
    $display("TRACE DONE: %0d cycles traced", cycle);
    $finish;
  end

endmodule
