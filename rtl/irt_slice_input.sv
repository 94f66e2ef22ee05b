// Cycles 0 and 1 of the lookup: the input register R1, the header decode and
// the SRAM read addresses, and R2.
// Everything that does not need table data is settled here: the route kind,
// the checks that give a violation before any table is read, the multicast
// range and group, and the window set. The SRAM addresses leave this module
// without a register, because the macros sample them at the end of cycle 1,
// except the group table's, which is formed in cycle 2 from R2 and read a
// cycle later.
module irt_slice_input
  import irt_pkg::*;
  import irt_slice_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,

  input  logic                   hdr_valid,
  input  logic [127:0]           hdr_header,
  input  logic [15:0]            hdr_tag,
  input  logic [7:0]             hdr_port_class,
  input  logic                   hdr_ready,

  input  port_settings_t [7:0]   port_settings,
  input  logic [15:0][5:0]       partition_upstream,
  input  station_settings_t      station,

  output logic                   window_read,
  output logic [5:0]             window_address,
  output logic                   bus_read0,
  output logic                   bus_read1,
  output logic [7:0]             bus_address,
  output logic                   permission_read,
  output logic [6:0]             permission_address,
  output logic                   group_read,
  output logic [5:0]             group_address,

  output lookup_t                lookup
);

  // R1
  // The header fields are taken at every edge and used only with
  // header_valid. An enable would spread hdr_valid, which arrives late, over
  // every R1 flop.
  // The ingress port is also taken one-hot, so that cycle 1 picks its
  // settings with one AND-OR level instead of a three-level select.
  logic         header_valid;
  logic [127:0] header;
  logic [15:0]  tag;
  logic [7:0]   port_class;
  logic [7:0]   port_select;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      header_valid <= 1'b0;
      header <= '0;
      tag <= '0;
      port_class <= '0;
      port_select <= '0;
    end else begin
      header_valid <= hdr_valid & hdr_ready;
      header <= hdr_header;
      tag <= hdr_tag;
      port_class <= hdr_port_class;
      port_select <= 8'd1 << hdr_port_class[6:4];
    end
  end

  // Ingress port settings
  port_settings_t settings;
  logic [5:0]     upstream_port;

  always_comb begin
    settings = '0;
    for (int port = 0; port < 8; port++) begin
      if (port_select[port])
        settings = settings | port_settings[port];
    end
  end

  assign upstream_port = partition_upstream[settings.partition];

  // Kind
  logic [2:0] fmt;
  logic [4:0] kind;
  logic       message;
  logic [2:0] routing;
  logic       memory_access;
  logic       locked_read;
  logic       atomic;
  logic       completion;
  logic       address_route;
  logic       id_route;
  logic       implicit;
  logic       broadcast;
  logic       local_message;
  logic       posted_write;
  logic       supported;

  assign fmt = header[127:125];
  assign kind = header[124:120];
  assign message = kind[4:3] == 2'b10;
  assign routing = kind[2:0];
  assign memory_access = kind == 5'b00000;
  assign locked_read = kind == 5'b00001;
  assign atomic = kind == 5'b01100 || kind == 5'b01101 || kind == 5'b01110;
  assign completion = kind[4:1] == 4'b0101;

  assign address_route = memory_access | locked_read | atomic | (message & routing == 3'b001);
  assign id_route = kind[4:1] == 4'b0010 || completion || (message && routing == 3'b010);
  assign implicit = message & (routing == 3'b000 || routing == 3'b101);
  assign broadcast = message & routing == 3'b011;
  assign local_message = message & routing == 3'b100;
  assign supported = ~fmt[2] & (address_route | id_route | implicit | broadcast | local_message);
  assign posted_write = memory_access & fmt[1];

  // Address bits 51:20
  // A 3DW header carries address bits 31:2 in bits 63:34. The hashes and
  // compares below are made for both header sizes, and Fmt picks one at the
  // end, because Fmt drives far too many selects to sit in front of them.
  logic [31:0] megabyte_long;
  logic [31:0] megabyte_short;
  logic [31:0] megabyte;
  logic        above_limit;

  assign megabyte_long = {header[51:32], header[31:20]};
  assign megabyte_short = {20'd0, header[63:52]};
  assign megabyte = fmt[0] ? megabyte_long : megabyte_short;
  assign above_limit = fmt[0] & (|header[63:52]);

  // Checks before the tables
  logic       source_invalid;
  logic       translation_blocked;
  logic       violation;
  logic [7:0] violation_status;

  assign source_invalid = settings.sv & (header[95:88] < settings.bus_lo || header[95:88] > settings.bus_hi);
  assign translation_blocked = settings.tb & (memory_access | locked_read | atomic) & (header[107:106] != 2'b00);

  always_comb begin
    violation = 1'b1;
    if (port_class[7])
      violation_status = STATUS_BAD_PORT;
    else if (port_class[3])
      violation_status = STATUS_BAD_CLASS;
    else if (!supported)
      violation_status = STATUS_UNSUPPORTED;
    else if (source_invalid)
      violation_status = STATUS_SOURCE_INVALID;
    else if (translation_blocked)
      violation_status = STATUS_TRANSLATION_BLOCKED;
    else begin
      violation = 1'b0;
      violation_status = STATUS_ROUTED;
    end
  end

  // Multicast range and group
  // The range end is precomputed, so the range test is two compares. The
  // group is (address - MC_BASE) >> MC_SHIFT, formed as the difference of the
  // shifted values less a borrow from the bits shifted out. The shift and the
  // borrow compare are made here and held in R2, and the subtraction is left
  // to cycle 2, because the group table sits too far from this logic for both
  // to fit in one cycle with the wire.
  function automatic logic in_group_range(input logic [31:0] value, input logic [31:0] base, input logic [37:0] limit);
    in_group_range = value >= base && {6'd0, value} < limit;
  endfunction

  // Bits 5:0 of value >> shift, for a one-hot shift
  function automatic logic [5:0] shifted_group(input logic [31:0] value, input logic [31:0] shift);
    shifted_group = '0;
    for (int j = 0; j < 6; j++) begin
      for (int i = j; i < 32; i++)
        shifted_group[j] = shifted_group[j] | (value[i] & shift[i - j]);
    end
  endfunction

  logic       in_range;
  logic       multicast;
  logic [5:0] shifted_long;
  logic [5:0] shifted_short;
  logic [5:0] shifted;
  logic       borrow_long;
  logic       borrow_short;
  logic       borrow;

  assign in_range = (in_group_range(megabyte_long, station.mc_base, station.mc_limit) & fmt[0])
                  | (in_group_range(megabyte_short, station.mc_base, station.mc_limit) & ~fmt[0]);
  assign multicast = posted_write & ~above_limit & station.mc_enable & (station.mc_domain == settings.domain) & in_range;
  assign shifted_long = shifted_group(megabyte_long, station.mc_shift);
  assign shifted_short = shifted_group(megabyte_short, station.mc_shift);
  assign shifted = (shifted_long & {6{fmt[0]}}) | (shifted_short & {6{~fmt[0]}});
  assign borrow_long = (megabyte_long & station.mc_low_mask) < station.mc_base_low;
  assign borrow_short = (megabyte_short & station.mc_low_mask) < station.mc_base_low;
  assign borrow = (borrow_long & fmt[0]) | (borrow_short & ~fmt[0]);

  // Window set
  // The set is hashed for both granules and both header sizes, and the
  // boundary compare and Fmt pick one at the end, so that no select waits in
  // front of the hash. The picks are written as gates, because multiplexers
  // here let synthesis share one hash behind the compare.

  // fold(value >> shift) bit j is the XOR of the value bits i at or above the
  // shift with (i - shift) mod 6 == j, so each address bit passes one gate
  // and an XOR tree, and the one-hot shift only steers the gates.
  function automatic logic [5:0] fold_shifted(input logic [31:0] value, input logic [31:0] shift);
    logic steer;
    fold_shifted = '0;
    for (int j = 0; j < 6; j++) begin
      for (int i = 0; i < 32; i++) begin
        steer = 1'b0;
        for (int k = j; k <= i; k += 6)
          steer = steer | shift[i - k];
        fold_shifted[j] = fold_shifted[j] ^ (value[i] & steer);
      end
    end
  endfunction

  function automatic logic [5:0] window_set(input logic [31:0] value, input logic [31:0] boundary,
                                            input logic [31:0] shift_below, input logic [31:0] shift_above);
    logic below;
    below = value < boundary;
    window_set = (fold_shifted(value, shift_below) & {6{below}}) | (fold_shifted(value, shift_above) & {6{~below}});
  endfunction

  logic [5:0] set_long;
  logic [5:0] set_short;

  assign set_long = window_set(megabyte_long, station.win_boundary, station.gran_lo, station.gran_hi);
  assign set_short = window_set(megabyte_short, station.win_boundary, station.gran_lo, station.gran_hi);

  // SRAM reads
  assign window_read = header_valid & address_route;
  assign window_address = (set_long & {6{fmt[0]}}) | (set_short & {6{~fmt[0]}});
  assign bus_read0 = header_valid & id_route & ~settings.domain;
  assign bus_read1 = header_valid & id_route & settings.domain;
  assign bus_address = header[63:56];
  assign permission_read = header_valid;
  assign permission_address = {settings.partition, port_class[2:0]};

  // Header fields that no route reads
  logic unused_header;

  assign unused_header = ^{header[119:108], header[105:96], header[87:64], header[19:0]};

  // R2
  // The route bits are held as decoded and masked by the violation after R2.
  // Masked before R2, the violation reached each route bit through an AND
  // that the placer kept beside the bit's other inputs, and the header's
  // checks then crossed the slice twice (R18, 500 ps of wire into R2).
  lookup_t    decoded;
  logic [5:0] group_shifted;
  logic       group_borrow;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decoded <= '0;
      group_read <= 1'b0;
      group_shifted <= '0;
      group_borrow <= 1'b0;
    end else begin
      group_read <= header_valid & posted_write;
      group_shifted <= shifted;
      group_borrow <= borrow;
      decoded.valid <= header_valid;
      decoded.tag <= tag;
      decoded.violation <= violation;
      decoded.violation_status <= violation_status;
      decoded.lookup <= (address_route & ~multicast) | id_route;
      decoded.use_window <= address_route & ~multicast & ~above_limit;
      decoded.use_bus <= id_route;
      decoded.multicast <= multicast;
      decoded.implicit <= implicit;
      decoded.broadcast <= broadcast;
      decoded.local_message <= local_message;
      decoded.write <= posted_write | atomic;
      decoded.redirect <= ~settings.upstream & (completion ? settings.cr : settings.rr);
      decoded.address <= megabyte;
      decoded.domain <= settings.domain;
      decoded.partition <= settings.partition;
      decoded.fabric_port <= settings.fabric_port;
      decoded.upstream <= settings.upstream;
      decoded.uf <= settings.uf;
      decoded.ec <= settings.ec;
      decoded.upstream_port <= upstream_port;
    end
  end

  // Route bits masked by the violation
  always_comb begin
    lookup = decoded;
    lookup.lookup = decoded.lookup & ~decoded.violation;
    lookup.use_window = decoded.use_window & ~decoded.violation;
    lookup.use_bus = decoded.use_bus & ~decoded.violation;
    lookup.multicast = decoded.multicast & ~decoded.violation;
    lookup.implicit = decoded.implicit & ~decoded.violation;
    lookup.broadcast = decoded.broadcast & ~decoded.violation;
    lookup.local_message = decoded.local_message & ~decoded.violation;
  end

  // Group address
  // The base group is taken from the station settings in cycle 2. A station
  // write changes them only at the edge that ends the command's empty R1
  // slot, so the header in R2 sees the value it saw in cycle 1.
  assign group_address = group_shifted - station.mc_base_group - {5'd0, group_borrow};

endmodule
