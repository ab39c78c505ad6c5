# Hold cells at failing pins, at the end of global routing

# The resizer's hold repair at global routing stops with endpoints short of hold (RSZ-0064),
# each with 20 ps or more of setup slack at SS: in run r14 it spent 40 minutes at -26.6 ps and
# added 2 buffers. Most of those endpoints are request entry words, which take their data from
# one input buffer for the eight entries of a pipe, and a delay cell on that buffer's net is
# held back by the entry with the least setup slack. This step gives each endpoint that still
# misses hold a delay cell of its own at its pin, legalizes the new cells with every other cell
# locked, and routes their nets globally.
#
# It runs at the end of the global routing stage, on the router's own routes. The choices are
# timed with the router's parasitics frozen in a file, so that an edit does not reroute its
# nets at once. In run r14h the choices were timed with placement parasitics instead, and
# after legalization and routing the same pins read up to 64 ps worse in setup. In run r15 the
# step ran ahead of detailed routing on routes read back from the guide file, and that timing
# read hold at -137.1 ps where the stage before had ended at -78.6 ps.

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set hold_target $::env(HOLD_PIN_MARGIN)
set setup_floor $::env(HOLD_PIN_SETUP_FLOOR)

estimate_parasitics -global_routing
puts "hold_pins: timing after the repair at global routing"
source $::env(PROJECT_ROOT)/flow/timing_report.tcl

source $::env(PROJECT_ROOT)/flow/hold_cells.tcl

# A pass chooses and places the cells, legalizes them and routes their nets. Legalization
# moves some cells from their pins and the incremental route changes some nets, so a second
# pass takes the endpoints that are still short: after one pass a probe of this step was left
# at -17.5 ps on 2 endpoints.
set max_passes 2
set added 0
for {set pass 1} {$pass <= $max_passes} {incr pass} {
  # Collect the endpoints by name, since path ends do not outlive the edits below.
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $hold_target] {
    set pin [get_property $path_end endpoint]
    if {![get_property $pin is_port]} { lappend endpoints [get_full_name $pin] }
  }
  if {![llength $endpoints]} break
  puts "hold_pins: pass $pass, [llength $endpoints] endpoints below the hold margin of $hold_target ps"

  # Freeze the router's parasitics in a file. The placement estimate is made first, so that the
  # nets that the step changes are estimated from placement and not rerouted one by one.
  set spef_stem $results/5_1_hold_grt_$pass
  estimate_parasitics -global_routing -spef_file $spef_stem.spef
  set files [lsort [glob $spef_stem*.spef]]
  global_route -start_incremental
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    set file [lsearch -inline $files *$corner*]
    if {$file eq ""} { set file [lindex $files 0] }
    read_spef -corner $corner $file
  }
  puts "hold_pins: timing with the router's parasitics frozen ([llength $files] file(s))"
  report_worst_slack -max
  report_worst_slack -min

  # Note every cell's master and place, so that only the new cells are legalized
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }

  # A delay cell of its own at each failing pin with setup room (flow/hold_cells.tcl)
  set result [put_hold_cells $endpoints $hold_target $setup_floor hold_pin_${pass}_ hold_pin_net_${pass}_ $added]
  set added [dict get $result next]
  puts "hold_pins: pass $pass, $added delay cells at [dict size [dict get $result pins]] pins\
    (HB1 to HB4: [join [dict get $result counts] {, }]), [dict get $result short] pins still short of the margin,\
    [dict get $result no_room] left without setup room"
  report_worst_slack -max
  report_worst_slack -min

  # Legalize the new cells with every other cell locked
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $before [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # The stage pads every cell by a site on each side, and with the other cells locked the
  # padded placer found no room for 32 of 2,294 new cells (DPL-0036, run r16). The new cells
  # are small delay cells, so they are legalized and checked without padding, and if that
  # fails, with every cell free.
  set pad $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  set_placement_padding -global -left 0 -right 0
  if {[catch {detailed_placement} message]} {
    puts "hold_pins: legalization with the other cells locked failed ($message), legalizing with every cell free"
    foreach inst $locked { $inst setPlacementStatus PLACED }
    detailed_placement
  }
  check_placement -verbose
  set_placement_padding -global -left $pad -right $pad
  foreach inst $locked { $inst setPlacementStatus PLACED }

  # Route the new and changed nets globally, and time the design with the router's parasitics
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_hold_pins_$pass.rpt
  estimate_parasitics -global_routing
  puts "hold_pins: timing after pass $pass, with the router's parasitics"
  source $::env(PROJECT_ROOT)/flow/timing_report.tcl
}
write_guides $results/route.guide
