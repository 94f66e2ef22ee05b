// APB3 slave on pclk. Each access is handed to the core domain by a four-phase
// request and acknowledge, with address, data and direction held while the
// request is high, and completes once the synchronized acknowledge is seen. A
// new request waits until the acknowledge is low again, which also covers an
// access that an APB reset abandoned. While the core domain is in reset an
// access completes at once with an error.
module irt_apb_slave (
  input  logic        pclk,
  input  logic        preset_n,
  input  logic        core_reset_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  output logic        request,
  output logic [15:2] request_address,
  output logic [31:0] request_wdata,
  output logic        request_write,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error,
  input  logic        irq_level
);

  logic core_running;
  logic acknowledge_sync;
  logic busy;
  logic start;

  // Accesses start on psel alone, so that an access phase held through an
  // APB reset is still answered. Address bits 1:0 select no register.
  logic [2:0] unused_inputs;
  assign unused_inputs = {apb_penable, apb_paddr[1:0]};

  // Synchronizers from the core domain
  // Both reset high. The acknowledge then reads as busy until a real low is
  // seen, so that an access abandoned by an APB reset is finished first, and
  // the first access after the reset is not refused while the core runs.
  irt_sync #(
    .RESET_VALUE(1'b1)
  ) u_core_reset_sync (
    .clk  (pclk),
    .rst_n(preset_n),
    .d    (core_reset_n),
    .q    (core_running)
  );

  irt_sync #(
    .RESET_VALUE(1'b1)
  ) u_acknowledge_sync (
    .clk  (pclk),
    .rst_n(preset_n),
    .d    (acknowledge),
    .q    (acknowledge_sync)
  );

  irt_sync u_irq_sync (
    .clk  (pclk),
    .rst_n(preset_n),
    .d    (irq_level),
    .q    (apb_irq)
  );

  assign start = apb_psel & ~busy & ~apb_pready;

  // Held request
  always_ff @(posedge pclk) begin
    if (!preset_n) begin
      request_address <= '0;
      request_wdata <= '0;
      request_write <= 1'b0;
    end else if (start) begin
      request_address <= apb_paddr[15:2];
      request_wdata <= apb_pwdata;
      request_write <= apb_pwrite;
    end
  end

  // Handshake and completion
  always_ff @(posedge pclk) begin
    if (!preset_n) begin
      busy <= 1'b0;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else if (start) begin
      busy <= core_running;
      request <= core_running & ~acknowledge_sync;
      apb_pready <= ~core_running;
      apb_pslverr <= ~core_running;
      apb_prdata <= '0;
    end else if (busy) begin
      if (request && acknowledge_sync) begin
        busy <= 1'b0;
        request <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= response_error;
        apb_prdata <= response_rdata;
      end else if (!core_running) begin
        busy <= 1'b0;
        request <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata <= '0;
      end else if (!acknowledge_sync) begin
        request <= 1'b1;
      end
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end
  end

endmodule
