// Route and ACS lookup of one station: eight lookup slices and their hub
module irt_top (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          pclk,
  input  logic          presetn,

  input  logic [7:0]    hdr_valid,
  input  logic [1023:0] hdr_header,
  input  logic [127:0]  hdr_tag,
  input  logic [63:0]   hdr_port_class,
  output logic [7:0]    hdr_ready,

  output logic [7:0]    vec_valid,
  output logic [511:0]  vec_ports,
  output logic [127:0]  vec_tag,
  output logic [63:0]   vec_status,
  input  logic [7:0]    vec_credit,
  output logic          vec_link_up,

  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [15:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,
  output logic          apb_irq,

  input  logic          scan_en,
  input  logic [35:0]   scan_in,
  output logic [35:0]   scan_out
);

  // Resets
  // The third flop of the core reset is the register that drives the slices
  // and the hub's core logic.
  logic core_reset_n;
  logic apb_reset_n;

  irt_reset_sync #(
    .STAGES(3)
  ) u_core_reset_sync (
    .clk        (clk),
    .reset_in_n (rst_n),
    .reset_out_n(core_reset_n)
  );

  irt_reset_sync #(
    .STAGES(2)
  ) u_apb_reset_sync (
    .clk        (pclk),
    .reset_in_n (presetn),
    .reset_out_n(apb_reset_n)
  );

  // APB bridge
  logic        request;
  logic [15:2] request_address;
  logic [31:0] request_wdata;
  logic        request_write;
  logic        acknowledge;
  logic [31:0] response_rdata;
  logic        response_error;
  logic        irq_level;

  irt_apb_slave u_apb_slave (
    .pclk           (pclk),
    .preset_n       (apb_reset_n),
    .core_reset_n   (core_reset_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .apb_irq        (apb_irq),
    .request        (request),
    .request_address(request_address),
    .request_wdata  (request_wdata),
    .request_write  (request_write),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .irq_level      (irq_level)
  );

  // Registers and table commands
  logic         log_pop;
  logic         log_clear_drops;
  logic         log_clear_overflow;
  logic [31:0]  log_data;
  logic [4:0]   log_count;
  logic [15:0]  log_drops;
  logic         log_overflow;
  logic         slices_ready;
  logic         readback_valid;
  logic [63:0]  readback_word;
  logic         cfg_write;
  logic         cfg_read;
  logic [7:0]   cfg_select;
  logic [2:0]   cfg_table;
  logic [7:0]   cfg_index;
  logic [1:0]   cfg_word;
  logic [255:0] cfg_wdata;

  irt_register_file u_register_file (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .request           (request),
    .request_address   (request_address),
    .request_wdata     (request_wdata),
    .request_write     (request_write),
    .acknowledge       (acknowledge),
    .response_rdata    (response_rdata),
    .response_error    (response_error),
    .irq_level         (irq_level),
    .log_pop           (log_pop),
    .log_clear_drops   (log_clear_drops),
    .log_clear_overflow(log_clear_overflow),
    .log_data          (log_data),
    .log_count         (log_count),
    .log_drops         (log_drops),
    .log_overflow      (log_overflow),
    .slices_ready      (slices_ready),
    .link_up           (vec_link_up),
    .readback_valid    (readback_valid),
    .readback_word     (readback_word),
    .cfg_write         (cfg_write),
    .cfg_read          (cfg_read),
    .cfg_select        (cfg_select),
    .cfg_table         (cfg_table),
    .cfg_index         (cfg_index),
    .cfg_word          (cfg_word),
    .cfg_wdata         (cfg_wdata)
  );

  // Configuration command timing
  // The register file loads cfg_select, cfg_table, cfg_index, cfg_word and
  // cfg_wdata one cycle before it pulses cfg_write or cfg_read, and the top's
  // constraints give their paths into the slices two cycles on that ground.
  // No slice samples a command in a cycle whose inputs changed on the edge
  // before, once a reset has been seen.
`ifdef VERILATOR
  logic         command_reset_seen = 1'b0;
  logic [7:0]   last_cfg_select;
  logic [2:0]   last_cfg_table;
  logic [7:0]   last_cfg_index;
  logic [1:0]   last_cfg_word;
  logic [255:0] last_cfg_wdata;

  always @(posedge clk) begin
    last_cfg_select <= cfg_select;
    last_cfg_table <= cfg_table;
    last_cfg_index <= cfg_index;
    last_cfg_word <= cfg_word;
    last_cfg_wdata <= cfg_wdata;
    if (!core_reset_n)
      command_reset_seen <= 1'b1;
    else if (command_reset_seen && (cfg_write || cfg_read))
      assert (cfg_select == last_cfg_select && cfg_table == last_cfg_table && cfg_index == last_cfg_index
              && cfg_word == last_cfg_word && cfg_wdata == last_cfg_wdata);
  end
`endif

  // Violation log
  irt_violation_log u_violation_log (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .link_valid    (vec_valid),
    .link_tag      (vec_tag),
    .link_status   (vec_status),
    .pop           (log_pop),
    .clear_drops   (log_clear_drops),
    .clear_overflow(log_clear_overflow),
    .head          (log_data),
    .count         (log_count),
    .drops         (log_drops),
    .overflow      (log_overflow)
  );

  // Output stage
  logic [7:0]   res_valid;
  logic [7:0]   res_readback;
  logic [511:0] res_ports;
  logic [127:0] res_tag;
  logic [63:0]  res_status;
  logic [7:0]   res_credit;
  logic [7:0]   cfg_ready;

  irt_output_stage u_output_stage (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .res_valid     (res_valid),
    .res_readback  (res_readback),
    .res_ports     (res_ports),
    .res_tag       (res_tag),
    .res_status    (res_status),
    .res_credit    (res_credit),
    .cfg_ready     (cfg_ready),
    .vec_valid     (vec_valid),
    .vec_ports     (vec_ports),
    .vec_tag       (vec_tag),
    .vec_status    (vec_status),
    .vec_credit    (vec_credit),
    .vec_link_up   (vec_link_up),
    .slices_ready  (slices_ready),
    .readback_valid(readback_valid),
    .readback_word (readback_word)
  );

  // Header link gating
  // A slice ends its clear two cycles before vec_link_up rises and takes its
  // reset one cycle after vec_link_up falls, so the links are held closed
  // here whenever the link is down.
  // The gates stand at the header links on the west edge, and vec_link_up's
  // register in the east strip, about 440 um away: vec_link_up to
  // hdr_ready[5] was -25.1 ps routed, and to u_slice6/hdr_valid -27.6 ps at
  // global route (R39). So each link has its own copy of the link state,
  // set by slices_ready in the same cycle as vec_link_up and cleared by the
  // same reset; it equals vec_link_up in every cycle, and its register can
  // stand beside the link's gates. Each copy holds itself, so synthesis
  // does not merge the copies.
  logic [7:0] slice_hdr_valid;
  logic [7:0] slice_hdr_ready;
  logic [7:0] hdr_link_up;

  always_ff @(posedge clk) begin
    if (!core_reset_n)
      hdr_link_up <= '0;
    else
      hdr_link_up <= hdr_link_up | {8{slices_ready}};
  end

  assign slice_hdr_valid = hdr_valid & hdr_link_up;
  assign hdr_ready = slice_hdr_ready & hdr_link_up;

`ifdef VERILATOR
  // The copies follow vec_link_up once a reset has been seen, since
  // gate-level runs start every register at random
  logic link_reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!core_reset_n)
      link_reset_seen <= 1'b1;
    else if (link_reset_seen)
      assert (hdr_link_up == {8{vec_link_up}});
  end
`endif

  // Slices
  irt_slice u_slice0 (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .hdr_valid     (slice_hdr_valid[0]),
    .hdr_header    (hdr_header[0*128 +: 128]),
    .hdr_tag       (hdr_tag[0*16 +: 16]),
    .hdr_port_class(hdr_port_class[0*8 +: 8]),
    .hdr_ready     (slice_hdr_ready[0]),
    .res_valid     (res_valid[0]),
    .res_ports     (res_ports[0*64 +: 64]),
    .res_tag       (res_tag[0*16 +: 16]),
    .res_status    (res_status[0*8 +: 8]),
    .res_readback  (res_readback[0]),
    .res_credit    (res_credit[0]),
    .cfg_write     (cfg_write),
    .cfg_read      (cfg_read),
    .cfg_select    (cfg_select[0]),
    .cfg_table     (cfg_table),
    .cfg_index     (cfg_index),
    .cfg_word      (cfg_word),
    .cfg_wdata     (cfg_wdata),
    .cfg_ready     (cfg_ready[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[0*4 +: 4]),
    .scan_out      (scan_out[0*4 +: 4])
  );

  irt_slice u_slice1 (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .hdr_valid     (slice_hdr_valid[1]),
    .hdr_header    (hdr_header[1*128 +: 128]),
    .hdr_tag       (hdr_tag[1*16 +: 16]),
    .hdr_port_class(hdr_port_class[1*8 +: 8]),
    .hdr_ready     (slice_hdr_ready[1]),
    .res_valid     (res_valid[1]),
    .res_ports     (res_ports[1*64 +: 64]),
    .res_tag       (res_tag[1*16 +: 16]),
    .res_status    (res_status[1*8 +: 8]),
    .res_readback  (res_readback[1]),
    .res_credit    (res_credit[1]),
    .cfg_write     (cfg_write),
    .cfg_read      (cfg_read),
    .cfg_select    (cfg_select[1]),
    .cfg_table     (cfg_table),
    .cfg_index     (cfg_index),
    .cfg_word      (cfg_word),
    .cfg_wdata     (cfg_wdata),
    .cfg_ready     (cfg_ready[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1*4 +: 4]),
    .scan_out      (scan_out[1*4 +: 4])
  );

  irt_slice u_slice2 (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .hdr_valid     (slice_hdr_valid[2]),
    .hdr_header    (hdr_header[2*128 +: 128]),
    .hdr_tag       (hdr_tag[2*16 +: 16]),
    .hdr_port_class(hdr_port_class[2*8 +: 8]),
    .hdr_ready     (slice_hdr_ready[2]),
    .res_valid     (res_valid[2]),
    .res_ports     (res_ports[2*64 +: 64]),
    .res_tag       (res_tag[2*16 +: 16]),
    .res_status    (res_status[2*8 +: 8]),
    .res_readback  (res_readback[2]),
    .res_credit    (res_credit[2]),
    .cfg_write     (cfg_write),
    .cfg_read      (cfg_read),
    .cfg_select    (cfg_select[2]),
    .cfg_table     (cfg_table),
    .cfg_index     (cfg_index),
    .cfg_word      (cfg_word),
    .cfg_wdata     (cfg_wdata),
    .cfg_ready     (cfg_ready[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[2*4 +: 4]),
    .scan_out      (scan_out[2*4 +: 4])
  );

  irt_slice u_slice3 (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .hdr_valid     (slice_hdr_valid[3]),
    .hdr_header    (hdr_header[3*128 +: 128]),
    .hdr_tag       (hdr_tag[3*16 +: 16]),
    .hdr_port_class(hdr_port_class[3*8 +: 8]),
    .hdr_ready     (slice_hdr_ready[3]),
    .res_valid     (res_valid[3]),
    .res_ports     (res_ports[3*64 +: 64]),
    .res_tag       (res_tag[3*16 +: 16]),
    .res_status    (res_status[3*8 +: 8]),
    .res_readback  (res_readback[3]),
    .res_credit    (res_credit[3]),
    .cfg_write     (cfg_write),
    .cfg_read      (cfg_read),
    .cfg_select    (cfg_select[3]),
    .cfg_table     (cfg_table),
    .cfg_index     (cfg_index),
    .cfg_word      (cfg_word),
    .cfg_wdata     (cfg_wdata),
    .cfg_ready     (cfg_ready[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3*4 +: 4]),
    .scan_out      (scan_out[3*4 +: 4])
  );

  irt_slice u_slice4 (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .hdr_valid     (slice_hdr_valid[4]),
    .hdr_header    (hdr_header[4*128 +: 128]),
    .hdr_tag       (hdr_tag[4*16 +: 16]),
    .hdr_port_class(hdr_port_class[4*8 +: 8]),
    .hdr_ready     (slice_hdr_ready[4]),
    .res_valid     (res_valid[4]),
    .res_ports     (res_ports[4*64 +: 64]),
    .res_tag       (res_tag[4*16 +: 16]),
    .res_status    (res_status[4*8 +: 8]),
    .res_readback  (res_readback[4]),
    .res_credit    (res_credit[4]),
    .cfg_write     (cfg_write),
    .cfg_read      (cfg_read),
    .cfg_select    (cfg_select[4]),
    .cfg_table     (cfg_table),
    .cfg_index     (cfg_index),
    .cfg_word      (cfg_word),
    .cfg_wdata     (cfg_wdata),
    .cfg_ready     (cfg_ready[4]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[4*4 +: 4]),
    .scan_out      (scan_out[4*4 +: 4])
  );

  irt_slice u_slice5 (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .hdr_valid     (slice_hdr_valid[5]),
    .hdr_header    (hdr_header[5*128 +: 128]),
    .hdr_tag       (hdr_tag[5*16 +: 16]),
    .hdr_port_class(hdr_port_class[5*8 +: 8]),
    .hdr_ready     (slice_hdr_ready[5]),
    .res_valid     (res_valid[5]),
    .res_ports     (res_ports[5*64 +: 64]),
    .res_tag       (res_tag[5*16 +: 16]),
    .res_status    (res_status[5*8 +: 8]),
    .res_readback  (res_readback[5]),
    .res_credit    (res_credit[5]),
    .cfg_write     (cfg_write),
    .cfg_read      (cfg_read),
    .cfg_select    (cfg_select[5]),
    .cfg_table     (cfg_table),
    .cfg_index     (cfg_index),
    .cfg_word      (cfg_word),
    .cfg_wdata     (cfg_wdata),
    .cfg_ready     (cfg_ready[5]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5*4 +: 4]),
    .scan_out      (scan_out[5*4 +: 4])
  );

  irt_slice u_slice6 (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .hdr_valid     (slice_hdr_valid[6]),
    .hdr_header    (hdr_header[6*128 +: 128]),
    .hdr_tag       (hdr_tag[6*16 +: 16]),
    .hdr_port_class(hdr_port_class[6*8 +: 8]),
    .hdr_ready     (slice_hdr_ready[6]),
    .res_valid     (res_valid[6]),
    .res_ports     (res_ports[6*64 +: 64]),
    .res_tag       (res_tag[6*16 +: 16]),
    .res_status    (res_status[6*8 +: 8]),
    .res_readback  (res_readback[6]),
    .res_credit    (res_credit[6]),
    .cfg_write     (cfg_write),
    .cfg_read      (cfg_read),
    .cfg_select    (cfg_select[6]),
    .cfg_table     (cfg_table),
    .cfg_index     (cfg_index),
    .cfg_word      (cfg_word),
    .cfg_wdata     (cfg_wdata),
    .cfg_ready     (cfg_ready[6]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[6*4 +: 4]),
    .scan_out      (scan_out[6*4 +: 4])
  );

  irt_slice u_slice7 (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .hdr_valid     (slice_hdr_valid[7]),
    .hdr_header    (hdr_header[7*128 +: 128]),
    .hdr_tag       (hdr_tag[7*16 +: 16]),
    .hdr_port_class(hdr_port_class[7*8 +: 8]),
    .hdr_ready     (slice_hdr_ready[7]),
    .res_valid     (res_valid[7]),
    .res_ports     (res_ports[7*64 +: 64]),
    .res_tag       (res_tag[7*16 +: 16]),
    .res_status    (res_status[7*8 +: 8]),
    .res_readback  (res_readback[7]),
    .res_credit    (res_credit[7]),
    .cfg_write     (cfg_write),
    .cfg_read      (cfg_read),
    .cfg_select    (cfg_select[7]),
    .cfg_table     (cfg_table),
    .cfg_index     (cfg_index),
    .cfg_word      (cfg_word),
    .cfg_wdata     (cfg_wdata),
    .cfg_ready     (cfg_ready[7]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7*4 +: 4]),
    .scan_out      (scan_out[7*4 +: 4])
  );

  // Top scan chains
  // Chains 32 to 35 are stitched in the flow, so they are open in the RTL.
  logic [3:0] unused_scan_in;

  assign unused_scan_in = scan_in[35:32];
  assign scan_out[35:32] = 4'd0;

endmodule
