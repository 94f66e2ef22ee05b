// Cycle 2 of the lookup, from the SRAM outputs into R3.
// The four ways of the window row are range-checked in parallel, and each
// way's destination is compared with the ingress port, the partition's upstream
// port and the permission row, so that cycle 3 only has to pick one candidate.
// An ID route puts the bus row in way 0's place. The broadcast vector, the
// mask for the multicast vector and the read-back word of a command bubble are
// formed here as well.
module irt_window_match
  import irt_slice_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,

  input  lookup_t      lookup,
  input  logic [255:0] window_row,
  input  logic [31:0]  bus_row0,
  input  logic [31:0]  bus_row1,
  input  logic [63:0]  permission_row,

  input  logic         readback,
  input  logic [2:0]   readback_table,
  input  logic [1:0]   readback_word,

  output match_t       match
);

  logic [3:0]      hit;
  logic [3:0][5:0] destination;
  logic [3:0][3:0] partition;
  logic [3:0]      protect;

  // Window ways
  for (genvar way = 0; way < 4; way++) begin : g_way
    logic [63:0] entry;
    logic [31:0] base;
    logic [15:0] size;
    logic [31:0] size_word;
    logic [32:0] sum;
    logic [32:0] carry;
    logic        above_base;
    logic        below_end;

    assign entry = window_row[64*way +: 64];
    assign base = entry[61:30];
    assign size = entry[29:14];
    assign size_word = {16'd0, size};

    // address - base < size is tested as address + ~base + ~size + 2 < 0.
    // A carry-save step first adds the three operands, so that the end test
    // is one compare from the SRAM data, in parallel with the base compare.
    assign sum = {1'b0, lookup.address ^ ~base ^ ~size_word};
    assign carry = {(lookup.address & ~base) | (lookup.address & ~size_word) | (~base & ~size_word), 1'b1};
    assign above_base = lookup.address >= base;
    assign below_end = sum < ~carry;

    assign hit[way] = lookup.use_window & entry[63] & (entry[62] == lookup.domain) & above_base & below_end;
    assign destination[way] = entry[13:8];
    assign partition[way] = entry[7:4];
    assign protect[way] = entry[0];

    // Attribute bits 3:1 have no effect.
    logic unused_attributes;

    assign unused_attributes = ^entry[3:1];
  end

  // Bus row
  logic [31:0] bus_row;
  logic [3:0]  candidate_hit;
  logic [3:0][5:0] candidate_destination;
  logic [3:0][3:0] candidate_partition;
  logic [3:0]  candidate_protect;

  assign bus_row = lookup.domain ? bus_row1 : bus_row0;

  // Bus row bits other than valid, partition and destination have no effect.
  logic unused_bus_row;

  assign unused_bus_row = ^{bus_row[30:12], bus_row[7:6]};

  always_comb begin
    candidate_hit = hit;
    candidate_destination = destination;
    candidate_partition = partition;
    candidate_protect = protect & {4{lookup.write}};
    if (lookup.use_bus) begin
      candidate_hit[0] = bus_row[31];
      candidate_destination[0] = bus_row[5:0];
      candidate_partition[0] = bus_row[11:8];
      candidate_protect[0] = 1'b0;
    end
  end

  // Candidate checks
  logic [3:0] permitted;
  logic [3:0] self_target;
  logic [3:0] to_upstream;
  logic [3:0] partition_ok;

  for (genvar way = 0; way < 4; way++) begin : g_candidate
    assign permitted[way] = permission_row[candidate_destination[way]];
    assign self_target[way] = candidate_destination[way] == lookup.fabric_port;
    assign to_upstream[way] = candidate_destination[way] == lookup.upstream_port;
    assign partition_ok[way] = candidate_partition[way] == lookup.partition;
  end

  // Vectors
  // The group row is read a cycle after the other tables, so a multicast
  // lookup carries only its mask into R3, and a group read-back an all-ones
  // mask. Cycle 3 ANDs in the row.
  logic [63:0] own_port;
  logic [63:0] group_mask;
  logic [63:0] broadcast_vector;
  logic [63:0] readback_data;
  logic [63:0] vector;
  logic        use_group;

  assign own_port = 64'd1 << lookup.fabric_port;
  assign group_mask = ~own_port & (lookup.ec ? permission_row : '1);
  assign broadcast_vector = permission_row & ~own_port;

  always_comb begin
    case (readback_table)
      3'd0:
        readback_data = window_row[64*readback_word +: 64];
      3'd1:
        readback_data = {32'd0, bus_row0};
      3'd2:
        readback_data = {32'd0, bus_row1};
      3'd3:
        readback_data = permission_row;
      3'd4:
        readback_data = '1;
      default:
        readback_data = '0;
    endcase
  end

  always_comb begin
    if (readback)
      vector = readback_data;
    else if (lookup.multicast)
      vector = group_mask;
    else
      vector = broadcast_vector;
  end

  assign use_group = readback ? readback_table == 3'd4 : lookup.multicast;

  // R3
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      match <= '0;
    end else begin
      match.valid <= lookup.valid;
      match.readback <= readback;
      match.tag <= lookup.tag;
      match.violation <= lookup.violation;
      match.violation_status <= lookup.violation_status;
      match.lookup <= lookup.lookup;
      match.multicast <= lookup.multicast;
      match.implicit <= lookup.implicit;
      match.broadcast <= lookup.broadcast;
      match.local_message <= lookup.local_message;
      match.upstream <= lookup.upstream;
      match.uf <= lookup.uf;
      match.ec <= lookup.ec;
      match.redirect <= lookup.redirect;
      match.upstream_port <= lookup.upstream_port;
      match.up_self <= lookup.upstream_port == lookup.fabric_port;
      match.up_permitted <= permission_row[lookup.upstream_port];
      match.hit <= candidate_hit;
      match.destination <= candidate_destination;
      match.permitted <= permitted;
      match.self_target <= self_target;
      match.to_upstream <= to_upstream;
      match.partition_ok <= partition_ok;
      match.protected_write <= candidate_protect;
      match.use_group <= use_group;
      match.vector <= vector;
    end
  end

endmodule
