# Timing repair on the routed design

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

# One thread: with four, the first timing update on the extracted routed design of run r11
# stopped in two of four runs with ORD-2018, while seeding the input delays that name a
# reference pin.
set_thread_count 1

# constraints of the built tree
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]

# extracted parasitics at both corners
# OpenRCX writes every wire that it extracts again, without the detailed router's patches:
# in run r16 the routed database had 184,664 patches and the one written after extraction
# 17, and its GDS broke V1.M2.EN.2 36,598 times. So the extraction runs in an OpenROAD
# process of its own (flow/extract.tcl) on the saved routed database, and this one, which
# writes the database, reads only the SPEF.
proc read_routed_parasitics {spef} {
  set ::env(EXTRACT_SPEF) $spef
  exec $::env(OPENROAD_EXE) -exit -no_splash -threads $::env(NUM_CORES) \
    $::env(PROJECT_ROOT)/flow/extract.tcl >@ stdout 2>@ stderr
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc report_electrical {stem} {
  set report $::env(REPORTS_DIR)/${stem}_electrical.rpt
  report_check_types -max_slew -max_capacitance -violators -digits 3 > $report
  set file [open $report]
  set count [regexp -all -line {VIOLATED} [read $file]]
  close $file
  puts "post_route: $count slew and capacitance violations ($report)"
}

read_routed_parasitics $results/5_2_route.spef
puts "post_route: timing of the routed design"
source $::env(PROJECT_ROOT)/flow/timing_report.tcl
report_electrical 5_2_route

# Vt swaps on the failing setup paths
# A cell and its twins of the other threshold voltages share one layout, so a swap needs no
# new routing. Detailed routing of the whole design again took more than 43 GB on the routed
# database of run r11 and was stopped by the kernel, so no cell is added, moved or resized
# here. Each round takes the data cells of the failing paths at the slow corner to the next
# faster threshold voltage, until no path fails or no cell on them can be swapped.
set ::faster {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}

proc faster_master {master} {
  set name [$master getName]
  foreach {from to} $::faster {
    if {[string match *$from $name]} {
      set twin [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
      if {$twin ne "NULL" && [$twin getWidth] == [$master getWidth]
          && [$twin getHeight] == [$master getHeight]} {
        return $twin
      }
    }
  }
  return NULL
}

set swapped 0
for {set round 1} {$round <= $::env(POST_ROUTE_VT_ROUNDS)} {incr round} {
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 0] {
    foreach point [lrange [get_property $path_end points] 1 end] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      if {[get_property $pin is_port]} continue
      dict set candidates [[[sta::sta_to_db_pin $pin] getInst] getName] 1
    }
  }
  set count 0
  foreach name [dict keys $candidates] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]]} continue
    set twin [faster_master [$inst getMaster]]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    incr count
  }
  incr swapped $count
  puts "post_route: Vt round $round, [dict size $candidates] cells on failing paths, $count swapped"
  report_worst_slack -max
  if {$count == 0} break
}
puts "post_route: $swapped cells swapped to a faster threshold voltage"

# Vt swaps on the failing hold paths
# Each round takes, on every path short of hold at either corner, the one data cell with the
# most setup slack through it to the next slower threshold voltage, provided that slack is at
# least 30 ps. Timing is updated between rounds, so a cell that the
# earlier swaps have brought under the floor is not taken again. Flops, latches and clock
# gates are not swapped.
set ::slower {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}

proc slower_master {master} {
  set name [$master getName]
  foreach {from to} $::slower {
    if {[string match *$from $name]} {
      set twin [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
      if {$twin ne "NULL" && [$twin getWidth] == [$master getWidth]
          && [$twin getHeight] == [$master getHeight]} {
        return $twin
      }
    }
  }
  return NULL
}

set hold_target $::env(HOLD_PIN_MARGIN)
set setup_floor 30
set slowed 0
for {set round 1} {$round <= $::env(POST_ROUTE_VT_ROUNDS)} {incr round} {
  set paths [find_timing_paths -path_delay min -group_path_count 100000 \
               -endpoint_path_count 1 -slack_max $hold_target]
  # The cells of each path are listed before any setup slack is asked for, since that query
  # updates the timing and frees the paths (a crash in PathExpanded on the first try).
  set path_cells {}
  foreach path_end $paths {
    set cells {}
    foreach point [lrange [get_property $path_end points] 1 end] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      if {[get_property $pin is_port]} continue
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]]} continue
      if {[slower_master [$inst getMaster]] eq "NULL"} continue
      lappend cells [list [$inst getName] [get_full_name $pin]]
    }
    lappend path_cells $cells
  }
  set chosen {}
  foreach cells $path_cells {
    set best ""
    set best_slack $setup_floor
    foreach cell $cells {
      lassign $cell name pin_name
      set slack [get_property [get_pins $pin_name] slack_max]
      if {$slack >= $best_slack} {
        set best $name
        set best_slack $slack
      }
    }
    if {$best ne ""} { dict set chosen $best 1 }
  }
  set count 0
  foreach name [dict keys $chosen] {
    set inst [$block findInst $name]
    $inst swapMaster [slower_master [$inst getMaster]]
    incr count
  }
  incr slowed $count
  puts "post_route: hold Vt round $round, [llength $paths] paths under $hold_target ps, $count cells swapped"
  report_worst_slack -min
  if {$count == 0} break
}
puts "post_route: $slowed cells swapped to a slower threshold voltage"
orfs_write_db $results/5_2_post_route.odb

puts "post_route: timing after the swaps"
source $::env(PROJECT_ROOT)/flow/timing_report.tcl
report_electrical 5_2_post_route
