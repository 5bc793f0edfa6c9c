# laypnr: release 2.1's other nets are routed first and give way last, so the changed nets find their own way
lappend ::metal_eco_route_args -first_nets $::metal_eco_held_nets
