// Input stream decode and load bus

module spmm_stream_in
  import spmm_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             hold_n,
  input  logic             partitions_ready,
  input  logic             header_ok,

  input  logic [255:0]     s_axis_tdata,
  input  logic [3:0]       s_axis_tuser,
  input  logic             s_axis_tlast,
  input  logic             s_axis_tvalid,
  output logic             s_axis_tready,

  output logic             header_accept,
  output logic             load_done,

  output logic [LANES-1:0] ld_valid,
  output logic [1:0]       ld_sel,
  output logic [7:0]       ld_addr,
  output logic [127:0]     ld_data
);

  // Beat kinds in tuser[3:2]
  localparam logic [1:0] KIND_HEADER = 2'd0;
  localparam logic [1:0] KIND_POINTER = 2'd1;
  localparam logic [1:0] KIND_ENTRY = 2'd2;
  localparam logic [1:0] KIND_OPERAND = 2'd3;

  logic                  tready_q;
  logic                  header_next_q;
  logic                  accept;
  logic                  tready_next;
  logic                  room_next;

  logic                  beat_valid_q;
  logic                  beat_header_q;
  logic                  beat_last_q;
  logic [1:0]            beat_kind_q;
  logic [1:0]            beat_band_q;
  logic [255:0]          beat_data_q;
  logic [1:0]            word_q;
  logic [1:0]            final_word;
  logic                  word_final;
  logic                  word_penultimate;
  logic                  beat_done;
  logic                  word_emit;

  logic [6:0]            operand_beat_q;
  logic [LANES-1:0][3:0] pointer_beat_q;
  logic [LANES-1:0][5:0] entry_beat_q;

  logic [LANES-1:0]      word_valid;
  logic [1:0]            word_sel;
  logic [7:0]            word_addr;
  logic [127:0]          word_data;
  logic [127:0]          pointer_word;
  logic [LANES-1:0]      band_valid;

  logic [LANES-1:0]      ld_valid_q;
  logic [1:0]            ld_sel_q;
  logic [7:0]            ld_addr_q;
  logic [127:0]          ld_data_q;
  logic                  load_done_q;

  // Accept beats
  // The asynchronous hold gates the pin only, and accept takes the
  // registered reset in its place.
  assign s_axis_tready = tready_q & hold_n;
  assign accept = tready_q & ~rst & s_axis_tvalid;
  assign header_accept = accept & header_next_q;

  // Find the held beat's last word
  always_comb begin
    final_word = 2'd0;
    if (!beat_header_q) begin
      case (beat_kind_q)
        KIND_POINTER: final_word = 2'd1;
        KIND_ENTRY:   final_word = 2'd3;
        KIND_OPERAND: final_word = 2'd1;
        default:      final_word = 2'd0;
      endcase
    end
  end

  assign word_final = word_q == final_word;
  assign word_penultimate = word_q + 2'd1 == final_word;
  assign beat_done = beat_valid_q & word_final;
  assign word_emit = beat_valid_q & ~beat_header_q & (beat_kind_q != KIND_HEADER);

  // Open the port for one cycle when the held beat frees in time
  // Ready is never high two cycles running, and it rises only when the held
  // beat emits its last word by the edge that brings the next beat in. A
  // beat that arrives while ready is high therefore needs no skid entry.
  // Loads never stall, and one beat every two cycles keeps up with the
  // two-word beats.
  assign room_next = ~beat_valid_q | word_final | word_penultimate;
  assign tready_next = partitions_ready & ~tready_q & room_next & (~header_next_q | header_ok);

  always_ff @(posedge clk) begin
    if (rst) begin
      tready_q <= 1'b0;
      header_next_q <= 1'b1;
      beat_valid_q <= 1'b0;
      word_q <= 2'd0;
    end else begin
      tready_q <= tready_next;
      if (accept) begin
        header_next_q <= s_axis_tlast;
      end
      if (accept) begin
        beat_valid_q <= 1'b1;
      end else if (beat_done) begin
        beat_valid_q <= 1'b0;
      end
      if (accept) begin
        word_q <= 2'd0;
      end else if (beat_valid_q && !word_final) begin
        word_q <= word_q + 2'd1;
      end
    end
  end

  // Capture the beat
  always_ff @(posedge clk) begin
    if (accept) begin
      beat_header_q <= header_next_q;
      beat_last_q <= s_axis_tlast;
      beat_kind_q <= s_axis_tuser[3:2];
      beat_band_q <= s_axis_tuser[1:0];
      beat_data_q <= s_axis_tdata;
    end
  end

  // Count write addresses from the header
  always_ff @(posedge clk) begin
    if (beat_valid_q && beat_header_q) begin
      operand_beat_q <= '0;
      pointer_beat_q <= '0;
      entry_beat_q <= '0;
    end else if (beat_done && word_emit) begin
      case (beat_kind_q)
        KIND_POINTER: pointer_beat_q[beat_band_q] <= pointer_beat_q[beat_band_q] + 4'd1;
        KIND_ENTRY:   entry_beat_q[beat_band_q] <= entry_beat_q[beat_band_q] + 6'd1;
        KIND_OPERAND: operand_beat_q <= operand_beat_q + 7'd1;
        default:      ;
      endcase
    end
  end

  // Pack eight end pointers of one window
  always_comb begin
    pointer_word = '0;
    for (int j = 0; j < 4; j++) begin
      pointer_word[11*j+:11] = beat_data_q[16*(8*word_q[0]+j)+:11];
      pointer_word[46+11*j+:11] = beat_data_q[16*(8*word_q[0]+4+j)+:11];
    end
  end

  // Form the next word
  assign band_valid = LANES'(1) << beat_band_q;

  always_comb begin
    case (beat_kind_q)
      KIND_POINTER: begin
        word_valid = band_valid;
        word_sel = LD_PTR;
        word_addr = {3'd0, pointer_beat_q[beat_band_q], word_q[0]};
        word_data = pointer_word;
      end
      KIND_ENTRY: begin
        word_valid = band_valid;
        word_sel = LD_ENTRY;
        word_addr = {entry_beat_q[beat_band_q], word_q};
        word_data = {64'd0, beat_data_q[64*word_q+:64]};
      end
      default: begin
        word_valid = '1;
        word_sel = LD_AOP;
        word_addr = {operand_beat_q, word_q[0]};
        word_data = beat_data_q[128*word_q[0]+:128];
      end
    endcase
  end

  // Drive the load bus
  always_ff @(posedge clk) begin
    if (rst) begin
      ld_valid_q <= '0;
      load_done_q <= 1'b0;
    end else begin
      ld_valid_q <= word_emit ? word_valid : '0;
      load_done_q <= beat_done & beat_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (word_emit) begin
      ld_sel_q <= word_sel;
      ld_addr_q <= word_addr;
      ld_data_q <= word_data;
    end
  end

  assign ld_valid = ld_valid_q;
  assign ld_sel = ld_sel_q;
  assign ld_addr = ld_addr_q;
  assign ld_data = ld_data_q;
  assign load_done = load_done_q;

endmodule
