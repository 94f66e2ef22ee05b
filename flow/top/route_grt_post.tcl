# Routing range back to the flow's own after the FastRoute ceiling

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# A guide on the ceiling would send the detailed router above M7
set top_level [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set above 0
foreach net [[ord::get_db_block] getNets] {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] > $top_level} {
      incr above
    }
  }
}
if {$above > 0} {
  error "route_grt_post: $above route guides above $::env(MAX_ROUTING_LAYER)"
}
