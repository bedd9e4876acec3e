# spare ties
# The blockages go, and the router takes the tie nets alone: every other net is routed already, and no other
# net's met1 lies inside a group for them to meet.
foreach obstruction $spare_obstructions {
    odb::dbObstruction_destroy $obstruction
}
foreach net $spare_ties {
    $net clearSpecial
}
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $ties_drc_report -verbose 1
set spare_ties_routed [llength [lmap net $spare_ties {expr {[$net getWire] ne "NULL" ? 1 : [continue]}}]]
puts "spare tie nets routed $spare_ties_routed of [llength $spare_ties]"
if {$spare_ties_routed != [llength $spare_ties]} {
    error "[expr {[llength $spare_ties] - $spare_ties_routed}] spare tie nets left unrouted"
}
