// Group queue

module spmm_group_queue
  import spmm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 push,
  input  logic [BODY_BITS-1:0] push_body,

  input  logic                 pop,
  output logic [BODY_BITS-1:0] head,

  input  logic                 take,
  output logic [BODY_BITS-1:0] tail,

  output logic [2:0]           count,
  output logic                 any
);

  logic [BODY_BITS-1:0] body_q [QUEUE_GROUPS];
  logic [1:0]           head_slot_q;
  logic [2:0]           count_q;
  logic                 any_q;
  logic [1:0]           tail_slot;
  logic [1:0]           write_slot;
  logic [2:0]           count_pushed;
  logic [1:0]           leaving;
  logic [2:0]           count_next;

  // Read the oldest and the newest group
  assign tail_slot = head_slot_q + count_q[1:0] - 2'd1;
  assign head = body_q[head_slot_q];
  assign tail = body_q[tail_slot];

  // Write over the tail when it leaves in the same cycle
  assign write_slot = take ? tail_slot : head_slot_q + count_q[1:0];

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < QUEUE_GROUPS; slot++) begin
      if (push && write_slot == 2'(slot)) begin
        body_q[slot] <= push_body;
      end
    end
  end

  // Apply the pushed group early and the leaving groups last
  assign count_pushed = count_q + 3'(push);
  assign leaving = 2'(pop) + 2'(take);

  always_comb begin
    case (leaving)
      2'd0: count_next = count_pushed;
      2'd1: count_next = count_pushed - 3'd1;
      default: count_next = count_pushed - 3'd2;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_slot_q <= 2'd0;
      count_q <= 3'd0;
      any_q <= 1'b0;
    end else begin
      head_slot_q <= head_slot_q + 2'(pop);
      count_q <= count_next;
      any_q <= count_next != 3'd0;
    end
  end

  assign count = count_q;
  assign any = any_q;

endmodule
