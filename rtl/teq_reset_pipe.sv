// Register pipeline that distributes a synchronous active-low reset.
module teq_reset_pipe #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n_in,           // already registered at the port
  output logic rst_n_out,
  output logic rst_n_next          // rst_n_out one cycle ahead
);

  logic [STAGES-1:0] stage_q;

  always_ff @(posedge clk) begin
    stage_q <= {stage_q[STAGES-2:0], rst_n_in};
  end

  assign rst_n_out  = stage_q[STAGES-1];
  assign rst_n_next = stage_q[STAGES-2];

endmodule
