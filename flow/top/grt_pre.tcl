# Layer settings for the top's global route, by router

set top_layer $::env(MAX_ROUTING_LAYER)

# The notch's keep-off strip goes in before the first global route, so that
# the route and every repair round's reroute keep off those tracks
source [file join [file dirname [info script]] notch_keepoff.tcl]
notch_keepoff 0.028

# CUGR
# The stock 0.5 on every layer left M7 at 8% while M3 overflowed by 20,545 in
# the central channel and the east strip (R12), so the upper layers give the
# router most of their tracks.
if {[lsearch -exact $::env(GLOBAL_ROUTE_ARGS) -use_cugr] >= 0} {
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.2
  set_global_routing_layer_adjustment M4 0.2
  set_global_routing_layer_adjustment M5 0.15
  set_global_routing_layer_adjustment M6 0.15
  set_global_routing_layer_adjustment $top_layer 0.05
  return
}

# FastRoute ceiling
# FastRoute blocks the top routing layer over a macro whose obstructions reach
# the layer just below it. The slices are obstructed on M1 to M6, so with M7 on
# top it saw no track at all over them and put the crossings on M3 (R12, R15).
# We give it the layer above M7 as its top layer with no capacity, which leaves
# M7 open over the slices and nothing on the ceiling. route_grt_post.tcl puts
# the range back before the database is written.
if {![info exists ::env(POST_GLOBAL_ROUTE_TCL)]
    || [file tail $::env(POST_GLOBAL_ROUTE_TCL)] ne "route_grt_post.tcl"} {
  error "grt_pre: FastRoute needs POST_GLOBAL_ROUTE_TCL = route_grt_post.tcl to restore the routing layers"
}
set ceiling [[[[ord::get_db_tech] findLayer $top_layer] getUpperLayer] getUpperLayer]
set ceiling [$ceiling getName]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$ceiling \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$ceiling

# FastRoute adjustments
# The channels carry the buses and the slices leave only M7, so every layer
# keeps most of its tracks. The ceiling's 1.0 must follow the range above,
# since an adjustment above the top layer is dropped.
set_global_routing_layer_adjustment M2 0.2
set_global_routing_layer_adjustment M3 0.1
set_global_routing_layer_adjustment M4 0.1
set_global_routing_layer_adjustment M5 0.1
set_global_routing_layer_adjustment M6 0.1
set_global_routing_layer_adjustment $top_layer 0.05
set_global_routing_layer_adjustment $ceiling 1.0
