// Cycle 3 of the lookup, from R3 into R4.
// The hit way, or the partition's upstream port on a miss or an implicit
// route, becomes the unicast candidate. Upstream forwarding and redirects
// then move it to the upstream port, whose permission bit was read in cycle 2
// beside the candidates', so egress control is a pick between two bits. The
// result is merged with the broadcast vector, or with the multicast vector,
// which is the group row read in this cycle under the mask from R3, and given
// its status.
module irt_route
  import irt_pkg::*;
  import irt_slice_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,

  input  match_t      match,
  input  logic [63:0] group_row,

  output logic        result_valid,
  output logic        result_readback,
  output result_t     result
);

  // Way select
  logic       any_hit;
  logic       multi_hit;
  logic [5:0] hit_destination;
  logic       hit_permitted;
  logic       hit_self;
  logic       hit_to_upstream;
  logic       hit_partition_ok;
  logic       hit_protected;

  assign any_hit = |match.hit;
  assign multi_hit = (match.hit[0] & match.hit[1]) | (match.hit[0] & match.hit[2]) | (match.hit[0] & match.hit[3])
                   | (match.hit[1] & match.hit[2]) | (match.hit[1] & match.hit[3]) | (match.hit[2] & match.hit[3]);

  assign hit_destination = (match.destination[0] & {6{match.hit[0]}}) | (match.destination[1] & {6{match.hit[1]}})
                         | (match.destination[2] & {6{match.hit[2]}}) | (match.destination[3] & {6{match.hit[3]}});
  assign hit_permitted = |(match.permitted & match.hit);
  assign hit_self = |(match.self_target & match.hit);
  assign hit_to_upstream = |(match.to_upstream & match.hit);
  assign hit_partition_ok = |(match.partition_ok & match.hit);
  assign hit_protected = |(match.protected_write & match.hit);

  // Unicast candidate
  // A miss and an implicit route both go to the upstream port.
  logic       unicast;
  logic       candidate_is_up;
  logic       candidate_self;
  logic       candidate_to_upstream;
  logic [7:0] base_status;
  logic       redirect;
  logic       final_is_up;
  logic       final_permitted;
  logic [5:0] destination;

  assign unicast = (match.lookup & ~multi_hit & ~(any_hit & (~hit_partition_ok | hit_protected)) & ~(~any_hit & match.upstream))
                 | (match.implicit & ~match.upstream);
  assign candidate_is_up = match.implicit | ~any_hit;
  assign candidate_self = candidate_is_up ? match.up_self : hit_self;
  assign candidate_to_upstream = candidate_is_up | hit_to_upstream;

  always_comb begin
    if (match.implicit)
      base_status = STATUS_IMPLICIT;
    else if (any_hit)
      base_status = STATUS_ROUTED;
    else
      base_status = STATUS_UPSTREAM_MISS;
  end

  // Upstream forwarding and redirect
  assign redirect = ~candidate_self & ~candidate_to_upstream & match.redirect;
  assign final_is_up = candidate_is_up | candidate_self | redirect;
  assign final_permitted = final_is_up ? match.up_permitted : hit_permitted;
  assign destination = final_is_up ? match.upstream_port : hit_destination;

  // Status
  logic [7:0] status;
  logic       send_unicast;
  logic       send_vector;

  always_comb begin
    send_unicast = 1'b0;
    send_vector = 1'b0;
    if (match.violation) begin
      status = match.violation_status;
    end else if (match.lookup & multi_hit) begin
      status = STATUS_MULTI_HIT;
    end else if (match.lookup & any_hit & ~hit_partition_ok) begin
      status = STATUS_PARTITION_BLOCKED;
    end else if (match.lookup & any_hit & hit_protected) begin
      status = STATUS_WRITE_PROTECTED;
    end else if (unicast & candidate_self & ~match.uf) begin
      status = STATUS_SELF_TARGET;
    end else if (unicast & match.ec & ~final_permitted) begin
      status = STATUS_EGRESS_BLOCKED;
    end else if (unicast) begin
      send_unicast = 1'b1;
      if (candidate_self)
        status = STATUS_UPSTREAM_FORWARDED;
      else if (redirect)
        status = STATUS_REDIRECTED;
      else
        status = base_status;
    end else if (match.multicast) begin
      send_vector = 1'b1;
      status = STATUS_MULTICAST;
    end else if (match.broadcast & match.upstream) begin
      send_vector = 1'b1;
      status = STATUS_BROADCAST;
    end else if (match.local_message) begin
      status = STATUS_LOCAL;
    end else begin
      status = STATUS_UNROUTABLE;
    end
  end

  // Ports
  logic [63:0] vector;
  logic [63:0] ports;

  assign vector = match.use_group ? group_row & match.vector : match.vector;

  always_comb begin
    if (match.readback | send_vector)
      ports = vector;
    else if (send_unicast)
      ports = 64'd1 << destination;
    else
      ports = '0;
  end

  // R4
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
      result_readback <= 1'b0;
      result <= '0;
    end else begin
      result_valid <= match.valid;
      result_readback <= match.readback;
      result.tag <= match.tag;
      result.status <= status;
      result.ports <= ports;
    end
  end

endmodule
