// Lend rule

module spmm_lend_rule (
  input  logic [2:0] queue_count,
  input  logic       staging_take,
  input  logic       staging_valid,
  input  logic       borrowed_valid,
  input  logic       outstanding,
  input  logic       job_active,
  input  logic       lend_en,
  output logic       grant,
  output logic       request
);

  // Grant while a group stays queued after the staging register's take
  assign grant = queue_count > {2'b00, staging_take};

  // Ask while nothing is staged or waiting to be staged
  assign request = !staging_valid
                && queue_count == 3'd0
                && !borrowed_valid
                && !outstanding
                && job_active
                && lend_en;

endmodule
