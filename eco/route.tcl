# Revision detailed routing

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_grt.odb rev.sdc
set block [ord::get_db_block]

# Kept wires. The nets whose pins changed or moved have no wires by now (eco/edge.py,
# eco/place.py, eco/repair.tcl) and get guides from eco/global_route.tcl. Every other net keeps
# its base wires, and the router, finding wires on a net, leaves it alone in its first three
# rounds and routes only the nets without wires; from round 3 it repairs violations as usual.
# A kept net with an M1 wire or a V1 via on a cell that was added, moved or resized would short
# or break spacing there, so eco/free_overlaps.py lists those nets, and their wires go too
# (their guides stay).
# With ECO_ROUTE_FRESH=1 (eco/eco.mk's default) every signal wire is removed and the router
# starts afresh from the guides, as runs r16e and r18e did. With the wires kept (run r18e's
# first attempt), round 0 took longer than a whole route's and stopped with DRT-1231 on a pin of
# the scan enable, a net that loses its wires whenever one of its cells moves.
if {[info exists ::env(ECO_ROUTE_FRESH)] && $::env(ECO_ROUTE_FRESH)} {
  set nets [$block getNets]
  puts "route: removing every signal wire"
} else {
  set listing $::env(RESULTS_DIR)/4_route_overlaps.nets
  exec $::env(OPENROAD_EXE) -exit -no_splash -threads 1 -python \
    $::env(PROJECT_ROOT)/eco/free_overlaps.py $::env(RESULTS_DIR)/0_base.odb \
    $::env(RESULTS_DIR)/4_grt.odb $listing >@ stdout 2>@ stderr
  set nets {}
  set file [open $listing]
  foreach name [split [string trim [read $file]] "\n"] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { utl::error FLW 952 "route: net $name of $listing is not in the design" }
    lappend nets $net
  }
  close $file
}
set removed 0
foreach net $nets {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr removed
}
set unrouted 0
set unguided 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr unrouted
  if {![llength [$net getGuides]]} { incr unguided }
}
puts "route: removed the wires of $removed nets; $unrouted nets to route, $unguided of them without guides"
if {$unguided} { utl::error FLW 953 "route: $unguided nets to route have no guides" }

# Route in detail, to the flow's last round
source $::env(PROJECT_ROOT)/flow/route_kept.tcl
route_kept rev_route

check_antennas -report_file $::env(REPORTS_DIR)/rev_antennas.log
orfs_write_db $::env(RESULTS_DIR)/4_route.odb
