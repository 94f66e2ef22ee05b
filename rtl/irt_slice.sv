// One lookup slice: a header a cycle in, a port vector and status out
module irt_slice #(
  parameter int SKID_DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         hdr_valid,
  input  logic [127:0] hdr_header,
  input  logic [15:0]  hdr_tag,
  input  logic [7:0]   hdr_port_class,
  output logic         hdr_ready,

  output logic         res_valid,
  output logic [63:0]  res_ports,
  output logic [15:0]  res_tag,
  output logic [7:0]   res_status,
  output logic         res_readback,
  input  logic         res_credit,

  input  logic         cfg_write,
  input  logic         cfg_read,
  input  logic         cfg_select,
  input  logic [2:0]   cfg_table,
  input  logic [7:0]   cfg_index,
  input  logic [1:0]   cfg_word,
  input  logic [255:0] cfg_wdata,
  output logic         cfg_ready,

  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  import irt_slice_pkg::*;

  // Reset register
  logic reset_n;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_n <= 1'b0;
    else
      reset_n <= 1'b1;
  end

  // Configuration and settings
  port_settings_t [7:0] port_settings;
  logic [15:0][5:0]     partition_upstream;
  station_settings_t    station;
  logic                 links_up;
  logic                 command_bubble;
  logic                 readback;
  logic [2:0]           readback_table;
  logic [1:0]           readback_word;

  logic         window_read;
  logic [5:0]   window_address;
  logic         bus_read0;
  logic         bus_read1;
  logic [7:0]   bus_address;
  logic         permission_read;
  logic [6:0]   permission_address;
  logic         group_read;
  logic [5:0]   group_address;

  logic         window_enable;
  logic         window_write;
  logic [5:0]   window_sram_address;
  logic         bus0_enable;
  logic         bus0_write;
  logic         bus1_enable;
  logic         bus1_write;
  logic [7:0]   bus_sram_address;
  logic         permission_enable;
  logic         permission_write;
  logic [6:0]   permission_sram_address;
  logic         group_read_enable;
  logic [5:0]   group_read_address;
  logic         group_write_enable;
  logic [5:0]   group_write_address;
  logic [255:0] write_data;

  irt_slice_config u_config (
    .clk                    (clk),
    .reset_n                (reset_n),
    .scan_en                (scan_en),
    .cfg_write              (cfg_write),
    .cfg_read               (cfg_read),
    .cfg_select             (cfg_select),
    .cfg_table              (cfg_table),
    .cfg_index              (cfg_index),
    .cfg_word               (cfg_word),
    .cfg_wdata              (cfg_wdata),
    .cfg_ready              (cfg_ready),
    .links_up               (links_up),
    .command_bubble         (command_bubble),
    .readback               (readback),
    .readback_table         (readback_table),
    .readback_word          (readback_word),
    .port_settings          (port_settings),
    .partition_upstream     (partition_upstream),
    .station                (station),
    .window_read            (window_read),
    .window_address         (window_address),
    .bus_read0              (bus_read0),
    .bus_read1              (bus_read1),
    .bus_address            (bus_address),
    .permission_read        (permission_read),
    .permission_address     (permission_address),
    .group_read             (group_read),
    .group_address          (group_address),
    .window_enable          (window_enable),
    .window_write           (window_write),
    .window_sram_address    (window_sram_address),
    .bus0_enable            (bus0_enable),
    .bus0_write             (bus0_write),
    .bus1_enable            (bus1_enable),
    .bus1_write             (bus1_write),
    .bus_sram_address       (bus_sram_address),
    .permission_enable      (permission_enable),
    .permission_write       (permission_write),
    .permission_sram_address(permission_sram_address),
    .group_read_enable      (group_read_enable),
    .group_read_address     (group_read_address),
    .group_write_enable     (group_write_enable),
    .group_write_address    (group_write_address),
    .write_data             (write_data)
  );

  // Cycles 0 and 1
  lookup_t lookup;

  irt_slice_input u_input (
    .clk               (clk),
    .reset_n           (reset_n),
    .hdr_valid         (hdr_valid),
    .hdr_header        (hdr_header),
    .hdr_tag           (hdr_tag),
    .hdr_port_class    (hdr_port_class),
    .hdr_ready         (hdr_ready),
    .port_settings     (port_settings),
    .partition_upstream(partition_upstream),
    .station           (station),
    .window_read       (window_read),
    .window_address    (window_address),
    .bus_read0         (bus_read0),
    .bus_read1         (bus_read1),
    .bus_address       (bus_address),
    .permission_read   (permission_read),
    .permission_address(permission_address),
    .group_read        (group_read),
    .group_address     (group_address),
    .lookup            (lookup)
  );

  // Tables
  logic [255:0] window_row;
  logic [31:0]  bus_row0;
  logic [31:0]  bus_row1;
  logic [63:0]  permission_row;
  logic [63:0]  group_row;

  irt_sram_window u_window (
    .clk       (clk),
    .enable    (window_enable),
    .write     (window_write),
    .address   (window_sram_address),
    .write_data(write_data),
    .read_data (window_row)
  );

  irt_sram_bus u_bus0 (
    .clk       (clk),
    .enable    (bus0_enable),
    .write     (bus0_write),
    .address   (bus_sram_address),
    .write_data(write_data[31:0]),
    .read_data (bus_row0)
  );

  irt_sram_bus u_bus1 (
    .clk       (clk),
    .enable    (bus1_enable),
    .write     (bus1_write),
    .address   (bus_sram_address),
    .write_data(write_data[31:0]),
    .read_data (bus_row1)
  );

  irt_sram_permission u_permission (
    .clk       (clk),
    .enable    (permission_enable),
    .write     (permission_write),
    .address   (permission_sram_address),
    .write_data(write_data[63:0]),
    .read_data (permission_row)
  );

  irt_sram_group u_group (
    .clk          (clk),
    .read_enable  (group_read_enable),
    .read_address (group_read_address),
    .read_data    (group_row),
    .write_enable (group_write_enable),
    .write_address(group_write_address),
    .write_data   (write_data[63:0])
  );

  // Cycle 2
  match_t match;

  irt_window_match u_match (
    .clk           (clk),
    .reset_n       (reset_n),
    .lookup        (lookup),
    .window_row    (window_row),
    .bus_row0      (bus_row0),
    .bus_row1      (bus_row1),
    .permission_row(permission_row),
    .readback      (readback),
    .readback_table(readback_table),
    .readback_word (readback_word),
    .match         (match)
  );

  // Cycle 3
  logic    result_valid;
  logic    result_readback;
  result_t result;

  irt_route u_route (
    .clk            (clk),
    .reset_n        (reset_n),
    .match          (match),
    .group_row      (group_row),
    .result_valid   (result_valid),
    .result_readback(result_readback),
    .result         (result)
  );

  // Cycle 4
  irt_skid_queue #(
    .SKID_DEPTH(SKID_DEPTH)
  ) u_queue (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .links_up       (links_up),
    .command_bubble (command_bubble),
    .hdr_valid      (hdr_valid),
    .hdr_ready      (hdr_ready),
    .result_valid   (result_valid),
    .result_readback(result_readback),
    .result         (result),
    .res_credit     (res_credit),
    .res_valid      (res_valid),
    .res_readback   (res_readback),
    .res_ports      (res_ports),
    .res_tag        (res_tag),
    .res_status     (res_status)
  );

  // Scan
  // The chains are stitched in the flow, so scan_out is open here.
  logic [3:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = 4'd0;

endmodule
