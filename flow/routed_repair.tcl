# Repair round on a routed database, with its own extraction
#
# One round: extract the routed database in a process of its own (flow/extract.tcl), remove
# stacked buffer chains (flow/buffer_chains.tcl), repair slew, capacitance, setup and hold at
# both corners with those parasitics, legalize the new and resized cells with every other cell
# locked, free the nets of the changed cells and route them globally, and route in detail.
# The netlist changes only by buffers, sizing and hold cells: gate cloning, pin swaps and the
# resizer's own buffer removal stay off.
#
# Detailed routing: with ROUND_ROUTE_FRESH=1 (the default) every signal wire is removed and the
# router starts afresh from the guides, which are the flow's global route for every net that
# the round did not change. With ROUND_ROUTE_FRESH=0 the other nets keep their wires, the kept
# nets whose M1 wires or V1 vias lie on a changed cell lose theirs (eco/free_overlaps.py), and
# the router leaves wired nets alone in its first three rounds. Run r18r tried the kept wires:
# round 0 held 38 GB and took as long as a whole route's round 0, found 12,812 violations by
# 90%, and stopped with DRT-1231 on a pin that the round had not touched.
#
# Environment: ROUND_ODB and ROUND_SDC (input, in the results folder), ROUND_OUT (output
# database), ROUND_TAG (stem of the round's own files).

source $::env(SCRIPTS_DIR)/load.tcl
set results $::env(RESULTS_DIR)
set tag $::env(ROUND_TAG)
load_design $::env(ROUND_ODB) $::env(ROUND_SDC)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Timing runs at one thread: with four, the first timing update on an extracted routed design
# stopped in two of four runs with ORD-2018 (flow/post_route.tcl).
set_thread_count 1
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]

proc count_electrical {stem} {
  set report $::env(REPORTS_DIR)/${stem}_electrical.rpt
  report_check_types -max_slew -max_capacitance -violators -digits 3 > $report
  set file [open $report]
  set count [regexp -all -line {VIOLATED} [read $file]]
  close $file
  puts "routed_repair: $count slew and capacitance violations ($report)"
}

# Parasitics: the placement estimate first, so that the resizer estimates each net that it
# changes, then the extraction for every net at each corner.
# ROUND_PARASITICS=placement skips the extraction, to try the script on an unrouted database.
estimate_parasitics -placement
if {![info exists ::env(ROUND_PARASITICS)] || $::env(ROUND_PARASITICS) ne "placement"} {
  set ::env(EXTRACT_ODB) $::env(ROUND_ODB)
  set ::env(EXTRACT_SDC) $::env(ROUND_SDC)
  set ::env(EXTRACT_SPEF) $results/${tag}_in.spef
  exec $::env(OPENROAD_EXE) -exit -no_splash -threads $::env(NUM_CORES) \
    $::env(PROJECT_ROOT)/flow/extract.tcl >@ stdout 2>@ stderr
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(EXTRACT_SPEF)
  }
}
report_parasitic_annotation
puts "routed_repair: timing before the round"
source $::env(PROJECT_ROOT)/flow/timing_report.tcl
count_electrical ${tag}_in

# Note each cell's master and place
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Stacked buffer chains: runs of at least three buffers, each within 5 um of the next and
# driving only it
source $::env(PROJECT_ROOT)/flow/buffer_chains.tcl
set chained [remove_buffer_chains 5 3]
if {$chained} {
  puts "routed_repair: timing after the chains' removal, their nets estimated from placement"
  report_worst_slack -max
  report_tns
}

# Repair
set setup_margin [expr {[info exists ::env(ROUND_SETUP_MARGIN)] ? $::env(ROUND_SETUP_MARGIN) : 5}]
set hold_margin [expr {[info exists ::env(ROUND_HOLD_MARGIN)] ? $::env(ROUND_HOLD_MARGIN) : 5}]
set fixed {-skip_gate_cloning -skip_pin_swap -skip_buffer_removal}
repair_design -verbose
repair_timing -setup {*}$fixed -sequence sizeup,sizedown,buffer,split -repair_tns 100 \
  -setup_margin $setup_margin -verbose
# Hold repair keeps 20 ps of setup slack on the paths it delays. Without that margin, in run
# r18r's round, it took 603 setup endpoints past zero (TNS -1.21 to -26.46 ns on the estimates),
# most of them crossbar entry words that had met setup before.
set hold_setup_margin [expr {[info exists ::env(ROUND_HOLD_SETUP_MARGIN)] ? $::env(ROUND_HOLD_SETUP_MARGIN) : 20}]
repair_timing -hold {*}$fixed -hold_margin $hold_margin -setup_margin $hold_setup_margin -verbose
puts "routed_repair: timing after the repair, changed nets estimated from placement"
source $::env(PROJECT_ROOT)/flow/timing_report.tcl

# Legalize the new and resized cells with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set failed [catch {detailed_placement -max_displacement {100 60}} message]
foreach inst $locked { $inst setPlacementStatus PLACED }
if {$failed} { utl::error FLW 960 "routed_repair: legalization with the other cells locked failed: $message" }
check_placement -verbose

# Count the changes and free the nets of every changed cell
set added 0
set resized 0
set moved 0
set freed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } else {
    lassign [dict get $before $name] master location
    set changed 0
    if {$master ne [[$inst getMaster] getName]} { incr resized; set changed 1 }
    if {$location ne [$inst getLocation]} { incr moved; set changed 1 }
    if {!$changed} continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set freed [$net getName] 1
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    $net clearGuides
  }
}
foreach name $::buffer_chain_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  dict set freed $name 1
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  $net clearGuides
}
set removed 0
dict for {name entry} $before {
  if {[$block findInst $name] eq "NULL"} { incr removed }
}
puts "routed_repair: $added cells added, $resized resized, $moved moved by legalization, $removed removed"
puts "routed_repair: [dict size $freed] nets of changed cells freed for rerouting"
set listing [open $results/${tag}_changed.nets w]
foreach name [dict keys $freed] { puts $listing $name }
close $listing
global_connect
if {[info exists ::env(ROUND_STOP)] && $::env(ROUND_STOP) eq "repair"} {
  orfs_write_db $results/${tag}_repair.odb
  puts "routed_repair: stopped after the repair (ROUND_STOP=repair)"
  exit
}

# Global routing of the nets without wires; the wires of the others are obstructions
set_thread_count $::env(NUM_CORES)
source $::env(FASTROUTE_TCL)
source $::env(PROJECT_ROOT)/flow/global_route.tcl
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/${tag}_congestion.rpt
orfs_write_db $results/${tag}_grt.odb

# Free every signal net (ROUND_ROUTE_FRESH=1), or the kept nets that lie on changed cells;
# their guides stay
set overlaps 0
if {![info exists ::env(ROUND_ROUTE_FRESH)] || $::env(ROUND_ROUTE_FRESH)} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr overlaps
  }
  puts "routed_repair: routing afresh from the guides"
} else {
  exec $::env(OPENROAD_EXE) -exit -no_splash -threads 1 -python \
    $::env(PROJECT_ROOT)/eco/free_overlaps.py $results/$::env(ROUND_ODB) $results/${tag}_grt.odb \
    $results/${tag}_overlaps.nets >@ stdout 2>@ stderr
  set file [open $results/${tag}_overlaps.nets]
  foreach name [split [string trim [read $file]] "\n"] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr overlaps
  }
  close $file
}
set unrouted 0
set unguided 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr unrouted
  if {![llength [$net getGuides]]} { incr unguided }
}
puts "routed_repair: removed the wires of $overlaps more nets; $unrouted nets to route, $unguided without guides"
if {$unguided} { utl::error FLW 961 "routed_repair: $unguided nets to route have no guides" }

# Detailed routing of the freed nets, to the flow's last round
source $::env(PROJECT_ROOT)/flow/route_kept.tcl
route_kept $tag
check_antennas -report_file $::env(REPORTS_DIR)/${tag}_antennas.log
orfs_write_db $results/$::env(ROUND_OUT)
puts "routed_repair: wrote $::env(ROUND_OUT)"

# Timing of the routed result with its own extraction
set ::env(EXTRACT_ODB) $::env(ROUND_OUT)
set ::env(EXTRACT_SPEF) $results/${tag}_out.spef
exec $::env(OPENROAD_EXE) -exit -no_splash -threads $::env(NUM_CORES) \
  $::env(PROJECT_ROOT)/flow/extract.tcl >@ stdout 2>@ stderr
set_thread_count 1
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(EXTRACT_SPEF)
}
puts "routed_repair: timing after the round, extracted"
source $::env(PROJECT_ROOT)/flow/timing_report.tcl
count_electrical ${tag}_out
