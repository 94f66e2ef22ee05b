// Result link registers, read-back divert, credit inputs and link state
module irt_output_stage
  import irt_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [7:0]   res_valid,
  input  logic [7:0]   res_readback,
  input  logic [511:0] res_ports,
  input  logic [127:0] res_tag,
  input  logic [63:0]  res_status,
  output logic [7:0]   res_credit,
  input  logic [7:0]   cfg_ready,

  output logic [7:0]   vec_valid,
  output logic [511:0] vec_ports,
  output logic [127:0] vec_tag,
  output logic [63:0]  vec_status,
  input  logic [7:0]   vec_credit,
  output logic         vec_link_up,

  output logic         slices_ready,
  output logic         readback_valid,
  output logic [63:0]  readback_word
);

  logic [7:0] readback_link;

  // Result links
  // A read-back word rides the ports with res_valid low. It is registered like
  // a result, then diverted, and never raises vec_valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vec_valid <= '0;
      readback_link <= '0;
    end else begin
      vec_valid <= res_valid & ~res_readback;
      readback_link <= res_readback;
    end
  end

  // The result fields are don't care while vec_valid is low, and a read-back
  // word is taken only with its readback_link bit, so the 704 field registers
  // take no reset. They sit in the east strip beside their pins, and a reset
  // from the hub would have to reach all of them in one cycle.
  always_ff @(posedge clk) begin
    vec_ports <= res_ports;
    vec_tag <= res_tag;
    vec_status <= res_status;
  end

  // Read-back divert
  assign readback_valid = |readback_link;

  always_comb begin
    readback_word = '0;
    for (int i = 0; i < SLICES; i++)
      readback_word = readback_word | (vec_ports[FABRIC_PORTS*i +: FABRIC_PORTS] & {FABRIC_PORTS{readback_link[i]}});
  end

  // Credits and link state
  // Credit pulses are dropped while the link is down, because the scheduler
  // advertises all its entries again once vec_link_up rises.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_credit <= '0;
      slices_ready <= 1'b0;
      vec_link_up <= 1'b0;
    end else begin
      res_credit <= vec_credit & {SLICES{vec_link_up}};
      slices_ready <= &cfg_ready;
      vec_link_up <= vec_link_up | slices_ready;
    end
  end

endmodule
