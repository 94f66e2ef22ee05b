// Configuration side of one slice: command registers, settings copies, the
// table clear after reset and the SRAM port selection.
// A command sampled at edge c drops hdr_ready for the cycle after edge c+1, so
// R1 is empty in the cycle after edge c+2 and the command owns the SRAMs then.
// Settings and single-port table writes take effect at edge c+3, and group
// table commands use that table at edge c+4, when R2 holds the empty slot. A
// read-back word follows the empty slot through R3 and R4, and cfg_ready stays
// low until it has left R5.
module irt_slice_config
  import irt_pkg::*;
  import irt_slice_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  input  logic                  cfg_write,
  input  logic                  cfg_read,
  input  logic                  cfg_select,
  input  logic [2:0]            cfg_table,
  input  logic [7:0]            cfg_index,
  input  logic [1:0]            cfg_word,
  input  logic [255:0]          cfg_wdata,
  output logic                  cfg_ready,

  output logic                  links_up,
  output logic                  command_bubble,
  output logic                  readback,
  output logic [2:0]            readback_table,
  output logic [1:0]            readback_word,

  output port_settings_t [7:0]  port_settings,
  output logic [15:0][5:0]      partition_upstream,
  output station_settings_t     station,

  input  logic                  window_read,
  input  logic [5:0]            window_address,
  input  logic                  bus_read0,
  input  logic                  bus_read1,
  input  logic [7:0]            bus_address,
  input  logic                  permission_read,
  input  logic [6:0]            permission_address,
  input  logic                  group_read,
  input  logic [5:0]            group_address,

  output logic                  window_enable,
  output logic                  window_write,
  output logic [5:0]            window_sram_address,
  output logic                  bus0_enable,
  output logic                  bus0_write,
  output logic                  bus1_enable,
  output logic                  bus1_write,
  output logic [7:0]            bus_sram_address,
  output logic                  permission_enable,
  output logic                  permission_write,
  output logic [6:0]            permission_sram_address,
  output logic                  group_read_enable,
  output logic [5:0]            group_read_address,
  output logic                  group_write_enable,
  output logic [5:0]            group_write_address,
  output logic [255:0]          write_data
);

  // Table clear after reset
  logic [7:0] clear_row;
  logic       clear_done;
  logic       clearing;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_row <= '0;
      clear_done <= 1'b0;
    end else if (!clear_done) begin
      clear_row <= clear_row + 8'd1;
      clear_done <= clear_row == 8'd255;
    end
  end

  assign clearing = ~clear_done;
  assign links_up = clear_done;

  // Command registers at the slice edge
  // The data registers keep the command until the next one. They are zero
  // through the clear, which therefore writes them as its zero rows.
  logic         command_write;
  logic         command_read;
  logic         capture;
  logic         capture_enable;
  logic         capture_clk;
  logic [2:0]   table_code;
  logic [7:0]   index;
  logic [1:0]   word;

  assign capture = (cfg_write | cfg_read) & cfg_select & clear_done;
  assign capture_enable = capture | ~reset_n;

  irt_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (capture_enable),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (!reset_n) begin
      table_code <= '0;
      index <= '0;
      word <= '0;
      write_data <= '0;
    end else begin
      table_code <= cfg_table;
      index <= cfg_index;
      word <= cfg_word;
      write_data <= cfg_wdata;
    end
  end

  // Command stages
  // Stage 2 owns the single-port SRAMs and stage 3 the group table. Stages 3
  // to 5 track a read-back word on the SRAM outputs, in R3 and in R4.
  logic [3:1] write_stage;
  logic [5:1] read_stage;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_write <= 1'b0;
      command_read <= 1'b0;
      write_stage <= '0;
      read_stage <= '0;
      cfg_ready <= 1'b0;
    end else begin
      command_write <= cfg_write & cfg_select & clear_done;
      command_read <= cfg_read & cfg_select & clear_done;
      write_stage <= {write_stage[2:1], command_write};
      read_stage <= {read_stage[4:1], command_read};
      cfg_ready <= clear_done & ~write_stage[1] & ~(|read_stage);
    end
  end

  assign command_bubble = command_write | command_read;
  assign readback = read_stage[3];
  assign readback_table = table_code;
  assign readback_word = word;

  // Table writes and reads
  logic table_write;
  logic table_read;
  logic own_address;

  assign table_write = write_stage[2];
  assign table_read = read_stage[2];
  assign own_address = clearing | table_write | table_read;

  assign window_write = clearing | (table_write & table_code == TABLE_WINDOW);
  assign window_enable = window_write | (table_read & table_code == TABLE_WINDOW) | window_read;
  assign window_sram_address = own_address ? (clearing ? clear_row[5:0] : index[5:0]) : window_address;

  assign bus0_write = clearing | (table_write & table_code == TABLE_BUS0);
  assign bus0_enable = bus0_write | (table_read & table_code == TABLE_BUS0) | bus_read0;
  assign bus1_write = clearing | (table_write & table_code == TABLE_BUS1);
  assign bus1_enable = bus1_write | (table_read & table_code == TABLE_BUS1) | bus_read1;
  assign bus_sram_address = own_address ? (clearing ? clear_row : index) : bus_address;

  assign permission_write = clearing | (table_write & table_code == TABLE_PERMISSION);
  assign permission_enable = permission_write | (table_read & table_code == TABLE_PERMISSION) | permission_read;
  assign permission_sram_address = own_address ? (clearing ? clear_row[6:0] : index[6:0]) : permission_address;

  // The group table has its own write port, used only in the clear and in
  // the command slot, where no lookup reads it. A command uses the table in
  // stage 3, because at edge c+3 the last header before the bubble still reads
  // it. A group read-back row comes out while its word is in R3, and the route
  // unit puts it into R4, so the word leaves the slice in the usual cycle.
  logic group_write;
  logic group_read_command;

  assign group_write = write_stage[3];
  assign group_read_command = read_stage[3];

  assign group_write_enable = clearing | (group_write & table_code == TABLE_GROUP);
  assign group_write_address = clearing ? clear_row[5:0] : index[5:0];
  assign group_read_enable = (group_read_command & table_code == TABLE_GROUP) | group_read;
  assign group_read_address = group_read_command ? index[5:0] : group_address;

  // Settings copies
  // Each copy has its own clock gate, opened by its write in the command slot
  // and by the reset.
  for (genvar port = 0; port < 8; port++) begin : g_port
    logic enable;
    logic gated_clk;

    assign enable = (table_write & table_code == TABLE_PORT & index[2:0] == port) | ~reset_n;

    irt_clock_gate u_gate (
      .clk        (clk),
      .enable     (enable),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    port_settings_t copy;

    always_ff @(posedge gated_clk) begin
      if (!reset_n) begin
        copy <= '0;
      end else begin
        copy.fabric_port <= write_data[5:0];
        copy.upstream <= write_data[6];
        copy.partition <= write_data[11:8];
        copy.domain <= write_data[12];
        copy.sv <= write_data[16];
        copy.tb <= write_data[17];
        copy.rr <= write_data[18];
        copy.cr <= write_data[19];
        copy.uf <= write_data[20];
        copy.ec <= write_data[21];
        copy.bus_lo <= write_data[39:32];
        copy.bus_hi <= write_data[47:40];
      end
    end

    assign port_settings[port] = copy;
  end

  for (genvar partition = 0; partition < 16; partition++) begin : g_partition
    logic enable;
    logic gated_clk;

    assign enable = (table_write & table_code == TABLE_PARTITION & index[3:0] == partition) | ~reset_n;

    irt_clock_gate u_gate (
      .clk        (clk),
      .enable     (enable),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    logic [5:0] copy;

    always_ff @(posedge gated_clk) begin
      if (!reset_n)
        copy <= '0;
      else
        copy <= write_data[5:0];
    end

    assign partition_upstream[partition] = copy;
  end

  logic station_enable;
  logic station_clk;

  assign station_enable = (table_write & table_code == TABLE_STATION) | ~reset_n;

  // Decoded station settings
  // The span of the groups is registered from the command data a cycle after
  // capture, so that the shift and the add to MC_BASE each have a cycle
  // before the slot.
  logic [31:0] written_base;
  logic [4:0]  written_shift;
  logic [31:0] low_mask;
  logic [6:0]  groups;
  logic [37:0] group_span;

  assign written_base = write_data[31:0];
  assign written_shift = write_data[44:40];
  assign low_mask = ~(32'hFFFF_FFFF << written_shift);
  assign groups = write_data[54] ? 7'd64 : write_data[54:48];

  always_ff @(posedge clk) begin
    if (!reset_n)
      group_span <= '0;
    else
      group_span <= {31'd0, groups} << written_shift;
  end

  irt_clock_gate u_station_gate (
    .clk        (clk),
    .enable     (station_enable),
    .test_enable(scan_en),
    .gated_clk  (station_clk)
  );

  // The reset loads the decode of the settings' reset values, so that a
  // lookup before the first station write uses one-megabyte granules.
  always_ff @(posedge station_clk) begin
    if (!reset_n) begin
      station <= STATION_RESET;
    end else begin
      station.mc_limit <= {6'd0, written_base} + group_span;
      station.mc_base <= written_base;
      station.mc_enable <= write_data[32];
      station.mc_domain <= write_data[33];
      station.mc_shift <= 32'd1 << written_shift;
      station.mc_low_mask <= low_mask;
      station.mc_base_low <= written_base & low_mask;
      station.mc_base_group <= 6'(written_base >> written_shift);
      station.win_boundary <= write_data[95:64];
      station.gran_lo <= 32'd1 << write_data[100:96];
      station.gran_hi <= 32'd1 << write_data[108:104];
    end
  end

  // Group table port collision
  // The register file gives unknown data when a read and a write of one row
  // share an edge. Group writes take the command bubble, so out of reset the
  // two ports never meet on a row. The check waits for a first reset, because
  // gate-level runs start every register at random, reset_n included.
`ifdef VERILATOR
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!reset_n)
      reset_seen <= 1'b1;
    else if (reset_seen)
      assert (!(group_read_enable && group_write_enable && group_read_address == group_write_address));
  end
`endif

endmodule
