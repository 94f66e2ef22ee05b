// Register behind its own clock gate, which also opens during reset
module irt_gated_register #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic enable;
  logic gated_clk;

  assign enable = load | ~rst_n;

  irt_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n)
      q <= '0;
    else
      q <= d;
  end

endmodule
