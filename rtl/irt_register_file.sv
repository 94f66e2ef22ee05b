// Core side of the register interface. An access arrives as a rising request
// from the pclk side, is captured and decoded, and is answered by an
// acknowledge that stays high until the request falls. Table commands and
// settings writes become one-cycle configuration commands to the slices,
// issued only while every slice reports ready and at least five cycles apart,
// because the pulse follows the issue by a cycle, a slice drops cfg_ready two
// cycles after the pulse and slices_ready follows cfg_ready by a cycle.
module irt_register_file
  import irt_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         request,
  input  logic [15:2]  request_address,
  input  logic [31:0]  request_wdata,
  input  logic         request_write,
  output logic         acknowledge,
  output logic [31:0]  response_rdata,
  output logic         response_error,
  output logic         irq_level,

  output logic         log_pop,
  output logic         log_clear_drops,
  output logic         log_clear_overflow,
  input  logic [31:0]  log_data,
  input  logic [4:0]   log_count,
  input  logic [15:0]  log_drops,
  input  logic         log_overflow,

  input  logic         slices_ready,
  input  logic         link_up,
  input  logic         readback_valid,
  input  logic [63:0]  readback_word,
  output logic         cfg_write,
  output logic         cfg_read,
  output logic [7:0]   cfg_select,
  output logic [2:0]   cfg_table,
  output logic [7:0]   cfg_index,
  output logic [1:0]   cfg_word,
  output logic [255:0] cfg_wdata
);

  localparam logic [31:0] ID_VALUE = 32'h4952_5401;
  localparam logic [21:0] PORT_A_MASK = 22'h3F_1F7F;
  localparam logic [22:0] MC_CTRL_MASK = 23'h7F_1F03;
  localparam logic [12:0] WIN_GRANULE_MASK = 13'h1F1F;
  localparam logic [2:0] COMMAND_GAP = 3'd5;

  typedef enum logic [2:0] {
    RELEASE,
    IDLE,
    DECODE,
    ISSUE,
    READBACK,
    COMPLETE
  } state_t;

  state_t state;
  state_t next_state;

  logic request_sync;
  logic [15:2] command_address;
  logic [31:0] command_wdata;
  logic command_write;

  // Request from pclk
  // The synchronizer resets high, so that a request still high when the reset
  // ends is taken as old and never performed.
  irt_sync #(
    .RESET_VALUE(1'b1)
  ) u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (request),
    .q    (request_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_address <= '0;
      command_wdata <= '0;
      command_write <= 1'b0;
    end else if (state == IDLE && request_sync) begin
      command_address <= request_address;
      command_wdata <= request_wdata;
      command_write <= request_write;
    end
  end

  // Address decode
  logic [7:0] page;
  logic [5:0] offset;
  logic select_id;
  logic select_status;
  logic select_irq_status;
  logic select_irq_enable;
  logic select_log_data;
  logic select_log_count;
  logic select_stage;
  logic select_table_command;
  logic select_readback_low;
  logic select_readback_high;
  logic select_port;
  logic select_partition;
  logic select_station;
  logic known_address;
  logic [2:0] stage_index;
  logic [2:0] port_index;
  logic port_b_select;
  logic [3:0] partition_index;
  logic [1:0] station_index;

  assign page = command_address[15:8];
  assign offset = command_address[7:2];

  assign select_id = page == 8'h00 && offset == 6'h00;
  assign select_status = page == 8'h00 && offset == 6'h01;
  assign select_irq_status = page == 8'h00 && offset == 6'h02;
  assign select_irq_enable = page == 8'h00 && offset == 6'h03;
  assign select_log_data = page == 8'h00 && offset == 6'h04;
  assign select_log_count = page == 8'h00 && offset == 6'h05;
  assign select_stage = page == 8'h00 && offset[5:3] == 3'b001;
  assign select_table_command = page == 8'h00 && offset == 6'h10;
  assign select_readback_low = page == 8'h00 && offset == 6'h12;
  assign select_readback_high = page == 8'h00 && offset == 6'h13;
  assign select_port = page == 8'h01 && offset[5:4] == 2'b00;
  assign select_partition = page == 8'h02 && offset[5:4] == 2'b00;
  assign select_station = page == 8'h03 && offset[5:2] == 4'b0000;

  assign known_address = select_id | select_status | select_irq_status | select_irq_enable
                       | select_log_data | select_log_count | select_stage | select_table_command
                       | select_readback_low | select_readback_high
                       | select_port | select_partition | select_station;

  assign stage_index = offset[2:0];
  assign port_index = offset[3:1];
  assign port_b_select = offset[0];
  assign partition_index = offset[3:0];
  assign station_index = offset[1:0];

  logic [7:0] stage_select;
  logic [LOCAL_PORTS-1:0] port_select;
  logic [PARTITIONS-1:0] partition_select;
  logic [3:0] station_select;

  assign stage_select = 8'b1 << stage_index;
  assign port_select = LOCAL_PORTS'(1) << port_index;
  assign partition_select = PARTITIONS'(1) << partition_index;
  assign station_select = 4'b1 << station_index;

  // Table command fields
  logic table_readback;
  logic [2:0] table_code;
  logic [7:0] table_row;
  logic [1:0] table_word;
  logic [2:0] table_slice;
  logic row_valid;
  logic table_command_valid;

  assign table_readback = command_wdata[0];
  assign table_code = command_wdata[3:1];
  assign table_row = command_wdata[15:8];
  assign table_word = command_wdata[17:16];
  assign table_slice = command_wdata[26:24];

  always_comb begin
    case (table_code)
      TABLE_WINDOW: row_valid = table_row[7:6] == 2'b00;
      TABLE_BUS0: row_valid = 1'b1;
      TABLE_BUS1: row_valid = 1'b1;
      TABLE_PERMISSION: row_valid = ~table_row[7];
      TABLE_GROUP: row_valid = table_row[7:6] == 2'b00;
      default: row_valid = 1'b0;
    endcase
  end

  assign table_command_valid = row_valid && (table_code == TABLE_WINDOW || table_word == 2'd0);

  // Access kinds
  logic access_error;
  logic settings_write;
  logic needs_issue;
  logic command_readback;

  assign access_error = ~known_address | (command_write & select_table_command & ~table_command_valid);
  assign settings_write = command_write & (select_port | select_partition | select_station);
  assign needs_issue = settings_write | (command_write & select_table_command & table_command_valid);
  assign command_readback = select_table_command & table_readback;

  // Command spacing
  logic [2:0] command_gap;
  logic issue;

  assign issue = state == ISSUE && request_sync && slices_ready && command_gap == 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      command_gap <= 3'd0;
    else if (issue)
      command_gap <= COMMAND_GAP;
    else if (command_gap != 3'd0)
      command_gap <= command_gap - 3'd1;
  end

  // Sequencer
  // A request that falls while its command waits was abandoned by an APB
  // reset, so the command is dropped. Once issued, it always finishes.
  always_comb begin
    next_state = state;
    case (state)
      RELEASE: begin
        if (!request_sync)
          next_state = IDLE;
      end
      IDLE: begin
        if (request_sync)
          next_state = DECODE;
      end
      DECODE: begin
        if (needs_issue)
          next_state = ISSUE;
        else
          next_state = COMPLETE;
      end
      ISSUE: begin
        if (!request_sync)
          next_state = IDLE;
        else if (issue && command_readback)
          next_state = READBACK;
        else if (issue)
          next_state = COMPLETE;
      end
      READBACK: begin
        if (readback_valid)
          next_state = COMPLETE;
      end
      COMPLETE: begin
        if (!request_sync)
          next_state = IDLE;
      end
      default: next_state = RELEASE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= RELEASE;
      acknowledge <= 1'b0;
    end else begin
      state <= next_state;
      acknowledge <= next_state == COMPLETE;
    end
  end

  // Staging row
  logic [7:0][31:0] stage;

  for (genvar i = 0; i < 8; i++) begin : g_stage
    irt_gated_register #(
      .WIDTH(32)
    ) u_stage (
      .clk    (clk),
      .rst_n  (rst_n),
      .scan_en(scan_en),
      .load   (state == DECODE && command_write && select_stage && stage_select[i]),
      .d      (command_wdata),
      .q      (stage[i])
    );
  end

  // Settings copies
  logic settings_load;
  logic [LOCAL_PORTS-1:0][21:0] port_a;
  logic [LOCAL_PORTS-1:0][15:0] port_b;
  logic [PARTITIONS-1:0][5:0] partition_port;
  logic [31:0] mc_base;
  logic [22:0] mc_ctrl;
  logic [31:0] win_boundary;
  logic [12:0] win_granule;
  logic [21:0] new_port_a;
  logic [22:0] new_mc_ctrl;
  logic [12:0] new_win_granule;

  assign settings_load = issue & ~select_table_command;
  assign new_port_a = command_wdata[21:0] & PORT_A_MASK;
  assign new_mc_ctrl = command_wdata[22:0] & MC_CTRL_MASK;
  assign new_win_granule = command_wdata[12:0] & WIN_GRANULE_MASK;

  for (genvar p = 0; p < LOCAL_PORTS; p++) begin : g_port
    irt_gated_register #(
      .WIDTH(22)
    ) u_port_a (
      .clk    (clk),
      .rst_n  (rst_n),
      .scan_en(scan_en),
      .load   (settings_load && select_port && !port_b_select && port_select[p]),
      .d      (new_port_a),
      .q      (port_a[p])
    );

    irt_gated_register #(
      .WIDTH(16)
    ) u_port_b (
      .clk    (clk),
      .rst_n  (rst_n),
      .scan_en(scan_en),
      .load   (settings_load && select_port && port_b_select && port_select[p]),
      .d      (command_wdata[15:0]),
      .q      (port_b[p])
    );
  end

  for (genvar k = 0; k < PARTITIONS; k++) begin : g_partition
    irt_gated_register #(
      .WIDTH(6)
    ) u_partition_port (
      .clk    (clk),
      .rst_n  (rst_n),
      .scan_en(scan_en),
      .load   (settings_load && select_partition && partition_select[k]),
      .d      (command_wdata[5:0]),
      .q      (partition_port[k])
    );
  end

  irt_gated_register #(
    .WIDTH(32)
  ) u_mc_base (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .load   (settings_load && select_station && station_select[0]),
    .d      (command_wdata),
    .q      (mc_base)
  );

  irt_gated_register #(
    .WIDTH(23)
  ) u_mc_ctrl (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .load   (settings_load && select_station && station_select[1]),
    .d      (new_mc_ctrl),
    .q      (mc_ctrl)
  );

  irt_gated_register #(
    .WIDTH(32)
  ) u_win_boundary (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .load   (settings_load && select_station && station_select[2]),
    .d      (command_wdata),
    .q      (win_boundary)
  );

  irt_gated_register #(
    .WIDTH(13)
  ) u_win_granule (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .load   (settings_load && select_station && station_select[3]),
    .d      (new_win_granule),
    .q      (win_granule)
  );

  // Settings entry
  // The whole entry goes out on every write, with the written register's new
  // value in place of its old one.
  logic [127:0] settings_entry;

  always_comb begin
    settings_entry = '0;
    if (select_port) begin
      settings_entry[21:0] = port_b_select ? port_a[port_index] : new_port_a;
      settings_entry[47:32] = port_b_select ? command_wdata[15:0] : port_b[port_index];
    end else if (select_partition) begin
      settings_entry[5:0] = command_wdata[5:0];
    end else begin
      settings_entry[31:0] = station_index == 2'd0 ? command_wdata : mc_base;
      settings_entry[54:32] = station_index == 2'd1 ? new_mc_ctrl : mc_ctrl;
      settings_entry[95:64] = station_index == 2'd2 ? command_wdata : win_boundary;
      settings_entry[108:96] = station_index == 2'd3 ? new_win_granule : win_granule;
    end
  end

  // Configuration command
  // Only the low 128 bits need a register of their own. The upper half of a
  // table row is taken straight from the staging words, which stay stable
  // while a command is in flight.
  // The data, select, table, row and word registers load at the issue, and
  // the cfg_write or cfg_read pulse follows one cycle later, so every slice
  // samples them two cycles after they change. The top's constraints give
  // those paths two cycles (they cross the L to u_slice4 and u_slice5, and
  // cfg_wdata[24] missed setup there by 89 ps after R40's first repair
  // round), and an assertion in irt_top checks that none of them changes in
  // the cycle before a pulse.
  logic [127:0] cfg_data;

  irt_gated_register #(
    .WIDTH(128)
  ) u_cfg_data (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .load   (issue && !command_readback),
    .d      (select_table_command ? {stage[3], stage[2], stage[1], stage[0]} : settings_entry),
    .q      (cfg_data)
  );

  assign cfg_wdata = {stage[7], stage[6], stage[5], stage[4], cfg_data};

  logic issued_write;
  logic issued_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_write <= 1'b0;
      issued_read <= 1'b0;
      cfg_write <= 1'b0;
      cfg_read <= 1'b0;
    end else begin
      issued_write <= issue & ~command_readback;
      issued_read <= issue & command_readback;
      cfg_write <= issued_write;
      cfg_read <= issued_read;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_select <= '0;
      cfg_table <= '0;
      cfg_index <= '0;
      cfg_word <= '0;
    end else if (issue) begin
      if (command_readback)
        cfg_select <= 8'b1 << table_slice;
      else
        cfg_select <= 8'hFF;
      if (select_table_command) begin
        cfg_table <= table_code;
        cfg_index <= table_row;
        cfg_word <= table_word;
      end else if (select_port) begin
        cfg_table <= TABLE_PORT;
        cfg_index <= {5'd0, port_index};
        cfg_word <= 2'd0;
      end else if (select_partition) begin
        cfg_table <= TABLE_PARTITION;
        cfg_index <= {4'd0, partition_index};
        cfg_word <= 2'd0;
      end else begin
        cfg_table <= TABLE_STATION;
        cfg_index <= 8'd0;
        cfg_word <= 2'd0;
      end
    end
  end

  // Read-back word
  logic [63:0] readback;

  irt_gated_register #(
    .WIDTH(64)
  ) u_readback (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .load   (readback_valid),
    .d      (readback_word),
    .q      (readback)
  );

  // Interrupt
  logic [1:0] irq_enable;
  logic [1:0] irq_status;

  assign irq_status = {log_overflow, log_count != 5'd0};

  always_ff @(posedge clk) begin
    if (!rst_n)
      irq_enable <= 2'b00;
    else if (state == DECODE && command_write && select_irq_enable)
      irq_enable <= command_wdata[1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      irq_level <= 1'b0;
    else
      irq_level <= |(irq_status & irq_enable);
  end

  // Log controls
  // These act one cycle after the decode, to keep the address decode out of
  // the log's write and drop paths. The head is already in the read data, so
  // a read of an empty log must not pop an entry written in the decode cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_pop <= 1'b0;
      log_clear_drops <= 1'b0;
      log_clear_overflow <= 1'b0;
    end else begin
      log_pop <= state == DECODE && !command_write && select_log_data && log_data[31];
      log_clear_drops <= state == DECODE && command_write && select_log_count;
      log_clear_overflow <= state == DECODE && command_write && select_irq_status && command_wdata[1];
    end
  end

  // Read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (select_id)
      read_value = ID_VALUE;
    else if (select_status)
      read_value[0] = link_up;
    else if (select_irq_status)
      read_value[1:0] = irq_status;
    else if (select_irq_enable)
      read_value[1:0] = irq_enable;
    else if (select_log_data)
      read_value = log_data;
    else if (select_log_count)
      read_value = {log_drops, 11'd0, log_count};
    else if (select_stage)
      read_value = stage[stage_index];
    else if (select_readback_low)
      read_value = readback[31:0];
    else if (select_readback_high)
      read_value = readback[63:32];
    else if (select_port && port_b_select)
      read_value[15:0] = port_b[port_index];
    else if (select_port)
      read_value[21:0] = port_a[port_index];
    else if (select_partition)
      read_value[5:0] = partition_port[partition_index];
    else if (select_station && station_index == 2'd0)
      read_value = mc_base;
    else if (select_station && station_index == 2'd1)
      read_value[22:0] = mc_ctrl;
    else if (select_station && station_index == 2'd2)
      read_value = win_boundary;
    else if (select_station)
      read_value[12:0] = win_granule;
  end

  // The response takes no reset. The pclk side takes it in the cycle after
  // its synchronized acknowledge, up to two pclk edges after the acknowledge
  // rose, and a core reset in that time must not change it under the
  // crossing. It is loaded only in DECODE, so it holds from before the
  // acknowledge rises until the next request, reset or not.
  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      response_rdata <= read_value;
      response_error <= access_error;
    end
  end

endmodule
