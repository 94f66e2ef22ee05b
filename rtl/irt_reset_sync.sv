// Reset synchronizer of plain flops, so that every stage can be a scan flop
module irt_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], reset_in_n};
  end

  assign reset_out_n = stage[STAGES-1];

endmodule
