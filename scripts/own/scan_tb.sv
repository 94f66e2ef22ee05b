// Scan shift through every chain of the slice or top netlist
`timescale 1ns/1ps

module scan_tb;

`ifdef TOP_LEVEL
  localparam int CHAINS = 36;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MAX_CYCLES = 8192;
  localparam int MARKERS = 64;

  logic clk = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Shift clock, 100 MHz
  always #5 clk = ~clk;

`ifdef TOP_LEVEL
  irt_top dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .pclk          (clk),
    .presetn       (1'b1),
    .hdr_valid     ('0),
    .hdr_header    ('0),
    .hdr_tag       ('0),
    .hdr_port_class('0),
    .hdr_ready     (),
    .vec_valid     (),
    .vec_ports     (),
    .vec_tag       (),
    .vec_status    (),
    .vec_credit    ('0),
    .vec_link_up   (),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     ('0),
    .apb_pwdata    ('0),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .apb_irq       (),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  irt_slice dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .hdr_valid     (1'b0),
    .hdr_header    ('0),
    .hdr_tag       ('0),
    .hdr_port_class('0),
    .hdr_ready     (),
    .res_valid     (),
    .res_ports     (),
    .res_tag       (),
    .res_status    (),
    .res_readback  (),
    .res_credit    (1'b0),
    .cfg_write     (1'b0),
    .cfg_read      (1'b0),
    .cfg_select    (1'b0),
    .cfg_table     ('0),
    .cfg_index     ('0),
    .cfg_word      ('0),
    .cfg_wdata     ('0),
    .cfg_ready     (),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`endif

  // Each chain gets a walking one, a walking zero and then alternating bits,
  // offset by three cycles a chain so that two chains swapped show up as a
  // wrong length.
  function automatic logic pattern(input int chain, input int cycle);
    int position;
    position = cycle - 3 * chain;
    if (position >= 0 && position < MARKERS / 2)
      return position == 16;
    if (position >= MARKERS / 2 && position < MARKERS)
      return position != 44;
    return position[0];
  endfunction

  function automatic string sense(input int inverted);
    return inverted ? "inverting" : "non-inverting";
  endfunction

  logic [31:0] expected [CHAINS];
  logic observed [CHAINS * MAX_CYCLES];

  initial begin
    string expect_file;
    int longest;
    int cycles;
    int last_delay;
    int failures;

    if (!$value$plusargs("expect=%s", expect_file)) begin
      $display("SCAN FAIL no +expect file");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      expected[chain] = 'x;
    $readmemh(expect_file, expected);

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(expected[chain])) begin
        $display("SCAN FAIL %s has no line for chain %0d", expect_file, chain);
        $finish;
      end
      if (expected[chain] > longest)
        longest = expected[chain];
    end
    cycles = 2 * longest + 3 * CHAINS + 4 * MARKERS;
    last_delay = cycles - 3 * CHAINS - 2 * MARKERS;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL %0d cycles needed, %0d allowed", cycles, MAX_CYCLES);
      $finish;
    end

    // Shift, inputs driven and outputs read at the falling edge
    #1 scan_en = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain * MAX_CYCLES + cycle] = scan_out[chain];
        scan_in[chain] = pattern(chain, cycle);
      end
    end

    // Length and polarity that explain every bit seen at scan_out
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int found;
      int length;
      int inverted;
      int parity;
      found = 0;
      for (int delay = 0; delay <= last_delay; delay++) begin
        for (int polarity = 0; polarity < 2; polarity++) begin
          bit match;
          match = 1'b1;
          for (int cycle = delay; cycle < cycles && match; cycle++)
            if (observed[chain * MAX_CYCLES + cycle] !== (pattern(chain, cycle - delay) ^ polarity[0]))
              match = 1'b0;
          if (match) begin
            found++;
            length = delay;
            inverted = polarity;
          end
        end
      end

      parity = expected[chain] % 2;
      if (expected[chain] == 0) begin
        failures++;
        $display("chain %0d: FAIL missing (no expected length)%s", chain,
                 found == 1 ? $sformatf(", although it shifts with length %0d", length) : "");
      end else if (found == 0) begin
        failures++;
        $display("chain %0d: FAIL broken, stuck or longer than %0d, expected length %0d", chain, last_delay,
                 expected[chain]);
      end else if (found > 1) begin
        failures++;
        $display("chain %0d: FAIL %0d lengths fit, expected %0d", chain, found, expected[chain]);
      end else if (length != expected[chain] || inverted != parity) begin
        failures++;
        $display("chain %0d: FAIL length %0d %s, expected %0d %s", chain, length, sense(inverted),
                 expected[chain], sense(parity));
      end else begin
        $display("chain %0d: length %0d %s, as expected", chain, length, sense(inverted));
      end
    end

    $display("SCAN %s %0d of %0d chains right, %0d shift cycles", failures ? "FAIL" : "PASS", CHAINS - failures, CHAINS,
             cycles);
    $finish;
  end

endmodule
