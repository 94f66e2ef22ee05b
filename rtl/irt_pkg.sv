// Shared codes and sizes of the route lookup
package irt_pkg;

  // Sizes
  localparam int SLICES = 8;
  localparam int FABRIC_PORTS = 64;
  localparam int LOCAL_PORTS = 8;
  localparam int PARTITIONS = 16;
  localparam int CREDIT_MAX = 31;

  // Status codes
  localparam logic [7:0] STATUS_ROUTED = 8'h00;
  localparam logic [7:0] STATUS_UPSTREAM_MISS = 8'h01;
  localparam logic [7:0] STATUS_REDIRECTED = 8'h02;
  localparam logic [7:0] STATUS_UPSTREAM_FORWARDED = 8'h03;
  localparam logic [7:0] STATUS_MULTICAST = 8'h04;
  localparam logic [7:0] STATUS_IMPLICIT = 8'h05;
  localparam logic [7:0] STATUS_BROADCAST = 8'h06;
  localparam logic [7:0] STATUS_LOCAL = 8'h07;
  localparam logic [7:0] STATUS_BAD_PORT = 8'h80;
  localparam logic [7:0] STATUS_BAD_CLASS = 8'h81;
  localparam logic [7:0] STATUS_UNSUPPORTED = 8'h82;
  localparam logic [7:0] STATUS_SOURCE_INVALID = 8'h83;
  localparam logic [7:0] STATUS_TRANSLATION_BLOCKED = 8'h84;
  localparam logic [7:0] STATUS_UNROUTABLE = 8'h85;
  localparam logic [7:0] STATUS_MULTI_HIT = 8'h86;
  localparam logic [7:0] STATUS_PARTITION_BLOCKED = 8'h87;
  localparam logic [7:0] STATUS_SELF_TARGET = 8'h88;
  localparam logic [7:0] STATUS_EGRESS_BLOCKED = 8'h89;
  localparam logic [7:0] STATUS_WRITE_PROTECTED = 8'h8A;

  // Table codes on the configuration bus
  localparam logic [2:0] TABLE_WINDOW = 3'd0;
  localparam logic [2:0] TABLE_BUS0 = 3'd1;
  localparam logic [2:0] TABLE_BUS1 = 3'd2;
  localparam logic [2:0] TABLE_PERMISSION = 3'd3;
  localparam logic [2:0] TABLE_GROUP = 3'd4;
  localparam logic [2:0] TABLE_PORT = 3'd5;
  localparam logic [2:0] TABLE_PARTITION = 3'd6;
  localparam logic [2:0] TABLE_STATION = 3'd7;

endpackage
