// Records passed between the pipeline stages of one lookup slice
package irt_slice_pkg;

  // Settings of one local port
  typedef struct packed {
    logic [7:0] bus_hi;
    logic [7:0] bus_lo;
    logic       ec;
    logic       uf;
    logic       cr;
    logic       rr;
    logic       tb;
    logic       sv;
    logic       domain;
    logic [3:0] partition;
    logic       upstream;
    logic [5:0] fabric_port;
  } port_settings_t;

  // Station settings, with what the lookup needs decoded when they are written
  // Shifts are one-hot. mc_limit is MC_BASE + (groups << MC_SHIFT), mc_low_mask
  // covers the address bits below MC_SHIFT, mc_base_low is MC_BASE under that
  // mask and mc_base_group is MC_BASE >> MC_SHIFT.
  typedef struct packed {
    logic [37:0] mc_limit;
    logic [31:0] mc_base;
    logic        mc_enable;
    logic        mc_domain;
    logic [31:0] mc_shift;
    logic [31:0] mc_low_mask;
    logic [31:0] mc_base_low;
    logic [5:0]  mc_base_group;
    logic [31:0] win_boundary;
    logic [31:0] gran_lo;
    logic [31:0] gran_hi;
  } station_settings_t;

  // The decode of the station settings' reset values, all zero, fields in
  // declaration order: a zero shift is one-hot 1, every other field is zero
  localparam station_settings_t STATION_RESET = {
    38'd0, 32'd0, 1'b0, 1'b0,   // mc_limit, mc_base, mc_enable, mc_domain
    32'd1,                      // mc_shift
    32'd0, 32'd0, 6'd0, 32'd0,  // mc_low_mask, mc_base_low, mc_base_group, win_boundary
    32'd1, 32'd1                // gran_lo, gran_hi
  };

  // R2: decoded header and the ingress port's settings
  // Exactly one of violation, lookup, multicast, implicit, broadcast and local
  // is set in a valid record. use_window and use_bus qualify a lookup.
  typedef struct packed {
    logic        valid;
    logic [15:0] tag;
    logic        violation;
    logic [7:0]  violation_status;
    logic        lookup;
    logic        use_window;
    logic        use_bus;
    logic        multicast;
    logic        implicit;
    logic        broadcast;
    logic        local_message;
    logic        write;
    logic        redirect;
    logic [31:0] address;
    logic        domain;
    logic [3:0]  partition;
    logic [5:0]  fabric_port;
    logic        upstream;
    logic        uf;
    logic        ec;
    logic [5:0]  upstream_port;
  } lookup_t;

  // R3: match results, one candidate per way
  // For an ID route the bus row takes the place of way 0. With use_group set,
  // vector is a mask for the group row, which is read in cycle 3.
  typedef struct packed {
    logic             valid;
    logic             readback;
    logic [15:0]      tag;
    logic             violation;
    logic [7:0]       violation_status;
    logic             lookup;
    logic             multicast;
    logic             implicit;
    logic             broadcast;
    logic             local_message;
    logic             upstream;
    logic             uf;
    logic             ec;
    logic             redirect;
    logic [5:0]       upstream_port;
    logic             up_self;
    logic             up_permitted;
    logic [3:0]       hit;
    logic [3:0][5:0]  destination;
    logic [3:0]       permitted;
    logic [3:0]       self_target;
    logic [3:0]       to_upstream;
    logic [3:0]       partition_ok;
    logic [3:0]       protected_write;
    logic             use_group;
    logic [63:0]      vector;
  } match_t;

  // R4 and the skid queue: one result, or a read-back word in ports
  typedef struct packed {
    logic [15:0] tag;
    logic [7:0]  status;
    logic [63:0] ports;
  } result_t;

endpackage
