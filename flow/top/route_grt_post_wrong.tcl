# route_grt_post.tcl on a global route with one guide added on the ceiling,
# which passes only when the guide check fails on it

read_db $::env(RESULTS_DIR)/5_1_grt.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set ceiling [[[$tech findLayer $::env(MAX_ROUTING_LAYER)] getUpperLayer] getUpperLayer]

# One guide on the ceiling
set net_name ""
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    odb::dbGuide_create $net $ceiling $ceiling $box 0
    set net_name [$net getName]
    break
  }
  if {$net_name ne ""} {
    break
  }
}
if {$net_name eq ""} {
  error "route_grt_post_wrong: no route guide in $::env(RESULTS_DIR)/5_1_grt.odb"
}

set post [file join [file dirname [file normalize [info script]]] route_grt_post.tcl]
if {![catch {source $post} message]} {
  error "route_grt_post_wrong: the guide check passed a guide on [$ceiling getName] (net $net_name)"
}
if {![string match "*route guides above*" $message]} {
  error "route_grt_post_wrong: failed for another reason: $message"
}
puts "route_grt_post failed on a guide on [$ceiling getName] (net $net_name), as it must"
