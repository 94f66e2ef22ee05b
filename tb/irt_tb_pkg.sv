// Constants and record helpers for the irt_top testbench
`timescale 1ns/1ps

package irt_tb_pkg;

  // Block sizes
  localparam int LINKS = 8;
  localparam int SKID_DEPTH = 16;
  localparam int CREDIT_LIMIT = 31;
  localparam int LOG_DEPTH = 16;
  localparam int PIPELINE_LATENCY = 6;

  // Reset and timing rules
  localparam int CORE_RESET_CYCLES = 64;
  localparam int APB_RESET_CYCLES = 4;
  localparam int RESET_OUTPUT_EDGE = 4;
  localparam int APB_RESET_EDGES = 3;
  localparam int RESET_REFUSAL_CYCLES = 3;
  localparam int CLEAR_CYCLES = 256;
  localparam int LINK_UP_BOUND = 270;
  localparam int READBACK_BOUND = 12;
  localparam int LOG_READ_IDLE = 3;
  localparam int READ_EDGE_LIMIT = 64;
  localparam real PCLK_PERIOD = 10.0;

  // Register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h0008;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h000C;
  localparam logic [15:0] REG_LOG_DATA = 16'h0010;
  localparam logic [15:0] REG_LOG_COUNT = 16'h0014;
  localparam logic [15:0] REG_STAGE0 = 16'h0020;
  localparam logic [15:0] REG_TABLE_CMD = 16'h0040;
  localparam logic [15:0] REG_READBACK_LO = 16'h0048;
  localparam logic [15:0] REG_READBACK_HI = 16'h004C;
  localparam logic [15:0] REG_PORT_A = 16'h0100;
  localparam logic [15:0] REG_PORT_B = 16'h0104;
  localparam logic [15:0] REG_PART = 16'h0200;
  localparam logic [15:0] REG_MC_BASE = 16'h0300;
  localparam logic [15:0] REG_MC_CTRL = 16'h0304;
  localparam logic [15:0] REG_WIN_BOUNDARY = 16'h0308;
  localparam logic [15:0] REG_WIN_GRANULE = 16'h030C;
  localparam logic [15:0] LIST_END = 16'hFFFF;

  localparam logic [31:0] ID_VALUE = 32'h49525401;

  // Tables
  localparam int TABLE_WINDOW = 0;
  localparam int TABLE_BUS0 = 1;
  localparam int TABLE_BUS1 = 2;
  localparam int TABLE_PERMISSION = 3;
  localparam int TABLE_GROUP = 4;
  localparam int TABLES = 5;

  localparam logic [7:0] STATUS_VIOLATION = 8'h80;

  typedef logic [319:0] record_t;
  typedef logic [47:0] apb_line_t;

  typedef struct packed {
    int index;
    longint accept_edge;
    int writes_before;
  } pending_t;

  function automatic int table_rows(int code);
    case (code)
      TABLE_WINDOW: return 64;
      TABLE_BUS0, TABLE_BUS1: return 256;
      TABLE_PERMISSION: return 128;
      TABLE_GROUP: return 64;
      default: return 0;
    endcase
  endfunction

  function automatic int table_width(int code);
    case (code)
      TABLE_WINDOW: return 256;
      TABLE_BUS0, TABLE_BUS1: return 32;
      default: return 64;
    endcase
  endfunction

  function automatic logic [31:0] table_command(bit read, int code, int row, int word, int slice);
    logic [31:0] command;
    command = '0;
    command[0] = read;
    command[3:1] = code[2:0];
    command[15:8] = row[7:0];
    command[17:16] = word[1:0];
    command[26:24] = slice[2:0];
    return command;
  endfunction

  // Read and write bits of every RW register, zero for the others
  function automatic logic [31:0] register_mask(logic [15:0] address);
    logic [15:0] word_address;
    word_address = {address[15:2], 2'b00};
    if (word_address == REG_IRQ_ENABLE) return 32'h0000_0003;
    if (word_address >= REG_STAGE0 && word_address <= REG_STAGE0 + 16'h1C) return 32'hFFFF_FFFF;
    if (word_address >= REG_PORT_A && word_address < REG_PORT_A + 16'h40)
      return word_address[2] ? 32'h0000_FFFF : 32'h003F_1F7F;
    if (word_address >= REG_PART && word_address < REG_PART + 16'h40) return 32'h0000_003F;
    if (word_address == REG_MC_BASE || word_address == REG_WIN_BOUNDARY) return 32'hFFFF_FFFF;
    if (word_address == REG_MC_CTRL) return 32'h007F_1F03;
    if (word_address == REG_WIN_GRANULE) return 32'h0000_1F1F;
    return '0;
  endfunction

  // Settings registers that are copied into the slices
  function automatic bit is_setting(logic [15:0] address);
    logic [15:0] word_address;
    word_address = {address[15:2], 2'b00};
    return (word_address >= REG_PORT_A && word_address < REG_PORT_A + 16'h40)
        || (word_address >= REG_PART && word_address < REG_PART + 16'h40)
        || (word_address >= REG_MC_BASE && word_address <= REG_WIN_GRANULE);
  endfunction

  // Addresses that the register list names, bits 1:0 ignored; any other
  // access completes with apb_pslverr and no effect
  function automatic bit is_listed(logic [15:0] address);
    logic [15:0] word_address;
    word_address = {address[15:2], 2'b00};
    return word_address <= REG_LOG_COUNT
        || (word_address >= REG_STAGE0 && word_address <= REG_STAGE0 + 16'h1C)
        || word_address == REG_TABLE_CMD || word_address == REG_READBACK_LO
        || word_address == REG_READBACK_HI || is_setting(address);
  endfunction

  // Writes that take a hdr_ready cycle on every link
  function automatic bit takes_bubble(logic [15:0] address, logic [31:0] data);
    if ({address[15:2], 2'b00} == REG_TABLE_CMD) return !data[0];
    return is_setting(address);
  endfunction

  // Record fields
  function automatic bit record_end(record_t record);
    return &record;
  endfunction

  function automatic bit record_in_phase(record_t record);
    return record[317];
  endfunction

  function automatic bit record_cleared(record_t record);
    return record[316];
  endfunction

  function automatic bit record_has_alternative(record_t record);
    return record[315];
  endfunction

  function automatic int record_link(record_t record);
    return int'(record[314:312]);
  endfunction

  function automatic logic [127:0] record_header(record_t record);
    return record[311:184];
  endfunction

  function automatic logic [15:0] record_tag(record_t record);
    return record[183:168];
  endfunction

  function automatic logic [7:0] record_port_class(record_t record);
    return record[167:160];
  endfunction

  function automatic logic [63:0] record_ports(record_t record);
    return record[159:96];
  endfunction

  function automatic logic [7:0] record_status(record_t record);
    return record[95:88];
  endfunction

  function automatic logic [63:0] record_alternative_ports(record_t record);
    return record[87:24];
  endfunction

  function automatic logic [7:0] record_alternative_status(record_t record);
    return record[23:16];
  endfunction

  function automatic int record_switch(record_t record);
    return int'(record[15:0]);
  endfunction

endpackage
