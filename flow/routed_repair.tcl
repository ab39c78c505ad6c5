# Repair round on a routed database, with its own extraction
#
# One round: extract the routed database in a process of its own (flow/extract.tcl), remove
# stacked buffer chains (flow/buffer_chains.tcl), repair slew, capacitance, setup and hold at
# both corners with those parasitics, give each endpoint that hold repair left short a delay
# cell at its pin (flow/hold_cells.tcl), legalize the new and resized cells with every other cell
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

# Late clock branches at the port registers (flow/clock_branch.tcl), ahead of the repair, which
# then mends the paths that the earlier clock takes setup or hold from. The nets that the step
# changes are estimated on M5, as at the tree stage (flow/cts.tcl). The port skew limit is the
# specification's (50 ps). It runs only with ROUND_CLOCK_BRANCHES=1: in its trial on run r19's
# database (run r20a) it took the worst port register from 112.3 to 89.7 ps after the mean, with
# 108 registers still over the limit, and hold at FF from -17.8 to -44.1 ps after the repair.
set port_skew_limit 50
set ::clock_branch_nets {}
set branches 0
if {[info exists ::env(ROUND_CLOCK_BRANCHES)] && $::env(ROUND_CLOCK_BRANCHES)} {
  set_wire_rc -clock -layer M5
  source $::env(PROJECT_ROOT)/flow/clock_branch.tcl
  set branches [fix_late_branches core_clk $port_skew_limit 0.8]
}

# Setup endpoints at the far end of a buffer chain's detour take their driver's input from the
# chain's start (flow/retap.tcl). ROUND_RETAP=0 skips it.
set retapped 0
if {![info exists ::env(ROUND_RETAP)] || $::env(ROUND_RETAP)} {
  source $::env(PROJECT_ROOT)/flow/retap.tcl
  set retapped [retap_far_drivers 100]
  puts "routed_repair: $retapped drivers take their input from the start of a buffer chain"
}
if {![info exists ::retap_nets]} { set ::retap_nets {} }

# The estimator stops the resizer (EST-0104) on nets edited outside it, as the two steps above
# do. Their nets, and those of the buffer chains, lose their wires, the design is extracted again
# and estimated from placement first, so that those nets keep the placement estimate and every
# other net takes the new extraction.
if {$branches || $retapped} {
  set edited [lsort -unique [concat $::buffer_chain_nets $::clock_branch_nets $::retap_nets]]
  foreach name $edited {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  estimate_parasitics -placement
  if {![info exists ::env(ROUND_PARASITICS)] || $::env(ROUND_PARASITICS) ne "placement"} {
    orfs_write_db $results/${tag}_edit.odb
    set ::env(EXTRACT_ODB) ${tag}_edit.odb
    set ::env(EXTRACT_SPEF) $results/${tag}_edit.spef
    exec $::env(OPENROAD_EXE) -exit -no_splash -threads $::env(NUM_CORES) \
      $::env(PROJECT_ROOT)/flow/extract.tcl >@ stdout 2>@ stderr
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(EXTRACT_SPEF)
    }
  }
  puts "routed_repair: timing after the edits, [llength $edited] edited nets estimated from placement"
  source $::env(PROJECT_ROOT)/flow/timing_report.tcl
  if {$branches} {
    report_port_skew "core_clk after the edits" [port_arrivals $::clock_branch_regs core_clk] $port_skew_limit
  }
}

# Clock nets whose loads see a slew over ROUND_LEAF_SLEW (ps, the worst corner's; 100 by
# default) get a tree buffer at their loads' centre (flow/clock_branch.tcl). Sign-off's limit is
# 60 ps at TT; on run r19 the four pins over it were on one net, at 183 ps at TT and about 150 ps
# at SS on placement estimates, while the other clock pins stood under 71 ps at SS.
source $::env(PROJECT_ROOT)/flow/clock_branch.tcl
set leaf_slew [expr {[info exists ::env(ROUND_LEAF_SLEW)] ? $::env(ROUND_LEAF_SLEW) : 100}]
set leaves [buffer_slow_leaves $leaf_slew BUFx12_ASAP7_75t_L]
puts "routed_repair: $leaves clock nets with a load slew over $leaf_slew ps got a buffer"

# Repair
set setup_margin [expr {[info exists ::env(ROUND_SETUP_MARGIN)] ? $::env(ROUND_SETUP_MARGIN) : 5}]
set hold_margin [expr {[info exists ::env(ROUND_HOLD_MARGIN)] ? $::env(ROUND_HOLD_MARGIN) : 5}]
set fixed {-skip_gate_cloning -skip_pin_swap -skip_buffer_removal}
repair_design -verbose
repair_timing -setup {*}$fixed -sequence sizeup,sizedown,buffer,split -repair_tns 100 \
  -setup_margin $setup_margin -verbose
# Hold: each endpoint under the hold margin gets a delay cell of its own at its pin
# (flow/hold_cells.tcl), where it has setup room. The resizer's hold repair delays a driver's
# whole net and stops where another load of that net has too little setup slack. In run r19's
# round, with 20 ps of setup kept (without that margin, in run r18r's round, it took 603 setup
# endpoints past zero), it ran 8,500 passes on one crossbar entry word, reported one cell and
# left 462 (RSZ-0032 counts the last pass only) at their drivers; the round took hold at FF only
# from -26.7 to -17.8 ps, and 11 of those cells drove up to 129 um of wire to scan inputs, with
# slews of up to 0.58 ns at their outputs. It runs only with ROUND_RESIZER_HOLD=1.
if {[info exists ::env(ROUND_RESIZER_HOLD)] && $::env(ROUND_RESIZER_HOLD)} {
  set hold_setup_margin [expr {[info exists ::env(ROUND_HOLD_SETUP_MARGIN)] ? $::env(ROUND_HOLD_SETUP_MARGIN) : 20}]
  repair_timing -hold {*}$fixed -hold_margin $hold_margin -setup_margin $hold_setup_margin -verbose
}
source $::env(PROJECT_ROOT)/flow/hold_cells.tcl
set short_pins {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $hold_margin] {
  set pin [get_property $path_end endpoint]
  if {![get_property $pin is_port]} { lappend short_pins [get_full_name $pin] }
}
puts "routed_repair: [llength $short_pins] endpoints under the hold margin of $hold_margin ps before the delay cells"
if {[llength $short_pins]} {
  set result [put_hold_cells $short_pins $hold_margin $::env(HOLD_PIN_SETUP_FLOOR) \
                hold_${tag}_ hold_net_${tag}_ 0]
  puts "routed_repair: [dict get $result next] delay cells at [dict size [dict get $result pins]] pins\
    (HB1 to HB4: [join [dict get $result counts] {, }]), [dict get $result short] pins still under the margin,\
    [dict get $result no_room] left without setup room"
}
puts "routed_repair: timing after the repair, changed nets estimated from placement"
source $::env(PROJECT_ROOT)/flow/timing_report.tcl
if {$branches} {
  report_port_skew "core_clk after the repair" [port_arrivals $::clock_branch_regs core_clk] $port_skew_limit
}

# Legalize the new, resized and moved cells with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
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
foreach name [concat $::buffer_chain_nets $::clock_branch_nets $::retap_nets] {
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
