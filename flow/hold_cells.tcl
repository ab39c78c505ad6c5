# Delay cells at the pins that miss hold
#
# The resizer's hold repair puts its delay cells on the driver's net, so a cell that would mend
# one load also slows the driver's other loads, and it stops where one of them has too little
# setup slack (RSZ-0064). Most endpoints left so are scan inputs and request entry words whose
# driver also feeds logic. put_hold_cells gives each such endpoint a delay cell of its own at
# its pin, so that only that pin is slowed. It is used at global routing (flow/hold_pins.tcl)
# and in the repair round on a routed database (flow/routed_repair.tcl); the caller legalizes
# and routes the new cells.

set ::hold_cell_masters {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Return the cell that now drives a pin
proc hold_cell_driver {pin} {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  return [get_full_name [$driver instance]]
}

# Put the smallest cell at each endpoint (pin name) that misses the hold target and has setup
# room for it, beside the pin, and step the new cells up together while their pins miss hold,
# one step back for good where setup falls below its floor. A pin still short with the largest
# cell gets another cell in front of the first, up to three; scan inputs between clock groups
# needed over 100 ps at global routing in a probe of the step. A macro pin can lie far from the
# macro's origin, so the cell goes to the pin's own box. The cells are named cell_stem and
# net_stem followed by a count that starts at first.
#
# Returns a dict: next (the count after the last cell), pins (each pin that got cells, with the
# index of its last cell's master), counts (cells of each master), short (pins still under the
# target), no_room (pins left without a cell for want of setup slack).
proc put_hold_cells {endpoints hold_target setup_floor cell_stem net_stem first} {
  set masters $::hold_cell_masters
  set max_stages 3
  set last_index [expr {[llength $masters] - 1}]
  set added $first
  set size {}
  set counts [lrepeat [llength $masters] 0]
  set no_room 0
  for {set stage 1} {$stage <= $max_stages} {incr stage} {
    set fresh {}
    foreach name $endpoints {
      set pin [get_pins $name]
      if {[get_property $pin slack_min] >= $hold_target} continue
      if {$stage > 1 && (![dict exists $size $name] || [dict get $size $name] != $last_index)} continue
      if {[get_property $pin slack_max] < 2 * $setup_floor} {
        if {$stage == 1} { incr no_room }
        continue
      }
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      insert_buffer -buffer_cell [lindex $masters 0] -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $cell_stem$added -net_name $net_stem$added
      incr added
      dict set size $name 0
      lappend fresh $name
    }
    if {![llength $fresh]} break
    set settled {}
    for {set round 1} {$round <= $last_index} {incr round} {
      set stepped {}
      foreach name $fresh {
        if {[dict exists $settled $name]} continue
        set index [dict get $size $name]
        set pin [get_pins $name]
        if {$index < $last_index && [get_property $pin slack_min] < $hold_target} {
          dict set size $name [incr index]
          replace_cell [hold_cell_driver $pin] [lindex $masters $index]
          lappend stepped $name
        }
      }
      if {![llength $stepped]} break
      set back 0
      foreach name $stepped {
        set pin [get_pins $name]
        if {[get_property $pin slack_max] < $setup_floor} {
          set index [expr {[dict get $size $name] - 1}]
          dict set size $name $index
          dict set settled $name 1
          replace_cell [hold_cell_driver $pin] [lindex $masters $index]
          incr back
        }
      }
      puts "hold_cells: cell $stage, round $round, [llength $stepped] cells stepped up, $back stepped back"
    }
    foreach name $fresh {
      set index [dict get $size $name]
      lset counts $index [expr {[lindex $counts $index] + 1}]
    }
    puts "hold_cells: cell $stage in front of [llength $fresh] pins"
  }
  set short 0
  foreach name [dict keys $size] {
    if {[get_property [get_pins $name] slack_min] < $hold_target} { incr short }
  }
  return [dict create next $added pins $size counts $counts short $short no_room $no_room]
}
