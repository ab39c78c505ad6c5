# Global routing capacity

# Keep 90% of the tracks on M4 to M7 for global routing, against the platform's 75% on every
# layer. The upper layers carry long straight wires with few vias, while M2 and M3 keep the
# platform's margin for reaching cell pins. With 75% everywhere, a one-pass route of the
# placed design overflowed by 120,526, 82,298 of it on M3, and with 90% above M3 by 19,100
# (run r10).
set_global_routing_layer_adjustment M4-M7 0.10

# Take the tree's non-default rules off the clock nets. Under congestion the router drops
# them one net at a time and starts its rip-up rounds again after each, which kept run r10
# in global routing for over an hour, as it did run r09.
set rules 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr rules
  }
}
puts "global_route: took the non-default rule off $rules nets"

# Skip the flow's incremental routes, which follow a power recovery that this flow leaves
# off and so have nothing to route. With overflow left by the main route, -end_incremental
# first stopped the stage with GRT-0116, and with -allow_congestion added it left no routes
# for the parasitics estimate after it (EST-0005, run r10).
if {[info commands ::grt_global_route] eq ""} {
  rename ::global_route ::grt_global_route
  proc ::global_route {args} {
    if {"-start_incremental" in $args || "-end_incremental" in $args} {
      puts "global_route: skipped global_route $args"
      return
    }
    return [uplevel 1 [list ::grt_global_route {*}$args]]
  }
}
