// Four-state reset check of the RTL top: no control output unknown after a reset
`timescale 1ns/1ps

module reset_tb;

  localparam int CORE_RESET_CYCLES = 64;
  localparam int APB_RESET_CYCLES = 4;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n;
  logic presetn;

  wire [7:0]  hdr_ready;
  wire [7:0]  vec_valid;
  wire        vec_link_up;
  wire        apb_pready;
  wire        apb_pslverr;
  wire        apb_irq;
  wire [35:0] scan_out;

  always #0.5 clk = ~clk;
  always #5 pclk = ~pclk;

  // Inputs idle and legal
  irt_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .hdr_valid     ('0),
    .hdr_header    ('0),
    .hdr_tag       ('0),
    .hdr_port_class('0),
    .hdr_ready     (hdr_ready),
    .vec_valid     (vec_valid),
    .vec_ports     (),
    .vec_tag       (),
    .vec_status    (),
    .vec_credit    ('0),
    .vec_link_up   (vec_link_up),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     ('0),
    .apb_pwdata    ('0),
    .apb_prdata    (),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .apb_irq       (apb_irq),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // Sampling
  // Outputs are read at every falling edge of clk from the first rising edge
  // after the first release on.
  string phase = "start";
  bit armed = 1'b0;
  int samples = 0;
  int unknown = 0;

  task automatic sample(input string name, input logic [35:0] value, input int width);
    for (int bit_index = 0; bit_index < width; bit_index++)
      if ($isunknown(value[bit_index])) begin
        unknown++;
        if (unknown <= 10)
          $display("%0.2f ns, %s: %s[%0d] is %b", $realtime, phase, name, bit_index, value[bit_index]);
      end
  endtask

  always @(negedge clk) begin
    if (armed) begin
      samples++;
      sample("hdr_ready", 36'(hdr_ready), 8);
      sample("vec_valid", 36'(vec_valid), 8);
      sample("vec_link_up", 36'(vec_link_up), 1);
      sample("apb_pready", 36'(apb_pready), 1);
      sample("apb_pslverr", 36'(apb_pslverr), 1);
      sample("apb_irq", 36'(apb_irq), 1);
      sample("scan_out", scan_out, 36);
    end
  end

  task automatic release_and_watch(input string name, input int cycles);
    phase = name;
    @(posedge clk);
    if (!armed)
      $display("ARMED %0d", longint'($realtime * 1000.0));
    armed = 1'b1;
    repeat (cycles) @(posedge clk);
  endtask

  // Resets at their minimum lengths, released between clock edges
  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #0.25;
    rst_n = 1'b1;
    presetn = 1'b1;
    release_and_watch("after both resets from an unknown start", 400);

    #0.25 rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #0.25 rst_n = 1'b1;
    release_and_watch("after rst_n alone", 400);

    @(negedge pclk) presetn = 1'b0;
    repeat (APB_RESET_CYCLES) @(negedge pclk);
    #0.25 presetn = 1'b1;
    release_and_watch("after presetn alone", 100);

    @(negedge pclk);
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #0.25;
    rst_n = 1'b1;
    presetn = 1'b1;
    release_and_watch("after both resets together", 400);

    if (unknown)
      $display("RESET FAIL %0d unknown output bits in %0d samples", unknown, samples);
    else
      $display("RESET PASS %0d samples, no unknown output bit", samples);
    $finish;
  end

endmodule
