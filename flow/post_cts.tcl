# Clock tree completion and timing repair

set block [ord::get_db_block]

# Where POST_CTS_SAVE names a folder, save the database after each step that changes the
# netlist, so that the logic of each step can be checked on its own.
proc checkpoint {name} {
  if {![info exists ::env(POST_CTS_SAVE)]} return
  file mkdir $::env(POST_CTS_SAVE)
  write_db $::env(POST_CTS_SAVE)/$name.odb
  puts "post_cts: saved $::env(POST_CTS_SAVE)/$name.odb"
}

# register tree leaves
set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pins [[sta::sta_to_db_pin $pin] getId] 1
}
set buffer_masters {}
foreach cell [get_lib_cells -filter "is_buffer == 1" */*] {
  dict set buffer_masters [get_name $cell] 1
}

# Walk each clock from its root net through buffers alone, so that no macro is hung behind
# a clock gate, and keep the buffers that drive register clock pins.
set leaves {}
set nets [lsort -unique [lmap entry $::macro_clock_pins {lindex $entry 1}]]
set nets [lmap name $nets {$block findNet $name}]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT"} continue
    if {![dict exists $buffer_masters [[$inst getMaster] getName]]} continue
    set output [[$inst getFirstOutput] getNet]
    if {$output eq "NULL"} continue
    lappend nets $output
    foreach load [$output getITerms] {
      if {[dict exists $register_clock_pins [$load getId]]} {
        lappend leaves $inst
        break
      }
    }
  }
}
puts "post_cts: [llength $leaves] register tree leaves"

# macro clock pins
# Give each macro a buffer of its own, a twin of the nearest leaf fed from the same net and
# placed at the macro's clock pin, so that the macro sees the registers' insertion delay.
foreach entry $::macro_clock_pins {
  set iterm [lindex $entry 0]
  set macro [$iterm getInst]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  # Find the nearest leaf.
  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  foreach term [$nearest getITerms] {
    if {[$term isInputSignal]} { set feed [$term getNet] }
  }

  # Put the buffer just outside the macro's halo, on the side of its clock pin.
  set outline [$macro getBBox]
  set clearance [ord::microns_to_dbu 3.0]
  if {$pin_x - [$outline xMin] < [$outline xMax] - $pin_x} {
    set x [expr {[$outline xMin] - $clearance}]
  } else {
    set x [expr {[$outline xMax] + $clearance}]
  }

  set name [string map {. _ / _} [$macro getName]]_clock
  set master [$nearest getMaster]
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  foreach term [$buffer getITerms] {
    if {[$term isInputSignal]} { $term connect $feed }
    if {[$term isOutputSignal]} { $term connect $net }
  }
  $iterm connect $net
  $buffer setLocation $x [expr {$pin_y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "post_cts: %-24s on %-24s from leaf %s, %.1f um away" [$macro getName] [$feed getName] \
    [$nearest getName] [ord::dbu_to_microns $best]]
}

# Legalize the macro clock buffers before the port budgets are measured.
detailed_placement
estimate_parasitics -placement

# scan chain order by clock leaf
# Placement stitched each chain by location before the tree existed, so most hops joined
# flops on different leaf nets, and hold repair then put a delay cell on 11,221 scan hops
# (run r10). Keep each chain's flops, and order them leaf net by leaf net, so that a hop
# crosses leaves only where its chain moves on to the next leaf.
proc scan_next {net} {
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name] && [[$load getMTerm] getName] eq "SI"} { return [list flop $inst] }
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set found [scan_next [[$inst getFirstOutput] getNet]]
      if {[lindex $found 0] eq "flop"} { return $found }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { return [list end $net] }
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set found [scan_next [[$inst getFirstOutput] getNet]]
      if {[lindex $found 0] eq "end"} { return [list end $net] }
    }
  }
  return {}
}

# Walk back from a scan_out port through buffers while each net carries only the scan path,
# and return the input pin of the first buffer of that path, or nothing when the port itself
# sits on a net with other loads or on the flop's output.
proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}
proc scan_tail {bterm} {
  set net [$bterm getNet]
  set tail ""
  while 1 {
    set loads [input_loads $net]
    if {$tail eq ""} {
      if {[llength $loads] || [llength [$net getBTerms]] != 1} break
    } elseif {[llength $loads] != 1 || [llength [$net getBTerms]]} {
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set tail [$driver findITerm A]
    set net [$tail getNet]
  }
  return $tail
}

proc leaf_order {flops} {
  # Group the flops by the net at their clock pin.
  set groups {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $inst $x $y]
  }

  # Visit the groups in a serpentine of their centres, in 10 um bands from south to north.
  set keyed {}
  dict for {leaf members} $groups {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      set sum_x [expr {$sum_x + [lindex $member 1]}]
      set sum_y [expr {$sum_y + [lindex $member 2]}]
    }
    set centre_x [expr {$sum_x / [llength $members]}]
    set band [expr {int($sum_y / [llength $members] / [ord::microns_to_dbu 10.0])}]
    lappend keyed [list $band [expr {$band % 2 ? -$centre_x : $centre_x}] $members]
  }

  # Within a group, go to the nearest flop that is left.
  set ordered {}
  set last_x 0
  set last_y 0
  foreach entry [lsort -real -index 1 [lsort -integer -index 0 $keyed]] {
    set left [lindex $entry 2]
    while {[llength $left]} {
      set best 0
      set best_distance -1
      for {set i 0} {$i < [llength $left]} {incr i} {
        lassign [lindex $left $i] inst x y
        set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
      }
      lassign [lindex $left $best] inst last_x last_y
      lappend ordered $inst
      set left [lreplace $left $best $best]
    }
  }
  return $ordered
}

set hops_before 0
set hops_after 0
for {set chain 0} {$chain < 17} {incr chain} {
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set found [scan_next $in_net]
  set start_net ""
  set flops {}
  set net $in_net
  while {[lindex $found 0] eq "flop"} {
    set inst [lindex $found 1]
    if {$start_net eq ""} { set start_net [[$inst findITerm SI] getNet] }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    set found [scan_next $net]
  }
  if {[lindex $found 0] ne "end"} {
    utl::error FLW 941 "chain $chain does not reach scan_out after [llength $flops] flops"
  }
  set end_net [lindex $found 1]

  # A synchronizer's first stage stays just ahead of the flop that follows it now.
  set kept {}
  set ahead {}
  for {set i 0} {$i < [llength $flops]} {incr i} {
    set inst [lindex $flops $i]
    if {[regexp {[./]stage1\$?[^./]*$} [$inst getName]] && $i + 1 < [llength $flops]} {
      dict set ahead [[lindex $flops [expr {$i + 1}]] getName] $inst
    } else {
      lappend kept $inst
    }
  }
  set order {}
  foreach inst [leaf_order $kept] {
    if {[dict exists $ahead [$inst getName]]} { lappend order [dict get $ahead [$inst getName]] }
    lappend order $inst
  }

  # Count the hops between leaves, and connect each SI to the QN before it.
  set previous_leaf ""
  foreach inst $flops {
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} { incr hops_before }
    set previous_leaf $leaf
  }
  set previous $start_net
  set previous_leaf ""
  foreach inst $order {
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} { incr hops_after }
    set previous_leaf $leaf
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # Move the scan_out side from the old last flop to the new one.
  set last_net [[[lindex $flops end] findITerm QN] getNet]
  if {$end_net ne $last_net} {
    utl::error FLW 942 "chain $chain ends through buffers that this step does not move"
  }
  # Only the part of the path to scan_out that carries nothing else moves. In run r16 the
  # old last flop of chain 5 drove a slew buffer that fed both that path and an XOR gate of
  # pipe 0, and moving that buffer's input gave the gate another flop (178 registers of
  # pipe 0 and crossbar port 0 then differed from the synthesised netlist).
  set tail [scan_tail [$block findBTerm "scan_out\[$chain\]"]]
  if {$tail eq ""} {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    $bterm disconnect
    $bterm connect $previous
  } else {
    $tail disconnect
    $tail connect $previous
  }
}
puts "post_cts: scan hops between clock leaves, $hops_before before and $hops_after after ordering"

# Remove buffers left without loads. The resizer needs parasitics of the new connections
# first, and remove_buffers strips every buffer when it is given no names.
set unloaded {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [[$inst getFirstOutput] getNet]
  if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
    lappend unloaded [$inst getName]
  }
}
puts "post_cts: [llength $unloaded] buffers left without loads"
estimate_parasitics -placement
if {[llength $unloaded]} { remove_buffers {*}$unloaded }
checkpoint 1_scan_order

# port budgets
# Read the constraints again now that the tree is built, so that every port budget counts
# from the registers' mean clock arrival at each corner.
set ::clock_tree_built 1
puts "post_cts: reading $::env(CLOCK_TREE_SDC)"
source $::env(CLOCK_TREE_SDC)

# gated group balance
# The tree builder takes each clock gate as a sink of a tree of its own, in clusters of up to
# four gates, and builds each gate's group below the gate. After the tree the groups' mean
# arrivals ran from 117 ps before to 50 ps after the ungated registers at the slow corner
# (run r11), and hold repair pays for that spread on every path between groups. The gates are
# sized, late gates are fed from earlier tree nets, and early gates are delayed with buffers,
# until every group's mean is close to the ungated registers' mean at the slow corner.
set balance_corner [lindex $::env(CORNERS) 0]
set balance_cell BUFx4_ASAP7_75t_L
set balance_tolerance 8.0
set late_tolerance 20.0

# Find each gate's registers, through buffers.
set gate_groups {}
set gate_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *]] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[$iterm getMTerm] getName] ne "CLK"} continue
  set inst [$iterm getInst]
  set group {}
  set nets [list [[$inst findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      if {[dict exists $register_clock_pins [$load getId]]} {
        lappend group [$load getId]
      } elseif {[dict exists $buffer_masters [[[$load getInst] getMaster] getName]]} {
        lappend nets [[[$load getInst] getFirstOutput] getNet]
      }
    }
  }
  if {![llength $group]} continue
  dict set gate_groups [$inst getName] $group
  dict set gate_pins [$inst getName] $pin
}
puts "post_cts: [dict size $gate_groups] clock gates drive registers"

# Return {gates {gate {clock mean}} ungated {clock mean}} in ps at one corner.
proc group_latencies {gate_groups corner} {
  set found {}
  foreach clock [all_clocks] {
    lassign [::clock_arrival::measure $clock] name pins means
    set latency {}
    dict for {pin corners} $pins {
      if {[dict exists $corners $corner]} {
        dict set latency [[sta::sta_to_db_pin $pin] getId] [expr {1e12 * [dict get $corners $corner]}]
      }
    }
    set gated {}
    dict for {gate group} $gate_groups {
      set times {}
      foreach id $group {
        if {[dict exists $latency $id]} { lappend times [dict get $latency $id] }
      }
      if {![llength $times]} continue
      dict set found gates $gate [list $name [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
      foreach id $group { dict set gated $id 1 }
    }
    set times {}
    dict for {id time} $latency {
      if {![dict exists $gated $id]} { lappend times $time }
    }
    if {[llength $times]} {
      dict set found ungated $name [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
  }
  return $found
}

proc report_groups {found added refed} {
  dict for {clock mean} [dict get $found ungated] {
    set means {}
    dict for {gate entry} [dict get $found gates] {
      if {[lindex $entry 0] eq $clock} { lappend means [lindex $entry 1] }
    }
    if {![llength $means]} continue
    puts [format "post_cts: %s ungated mean %.1f ps, gated group means %.1f to %.1f ps, %d buffers added, %d gates fed again" \
      $clock $mean [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $added $refed]
  }
}

# clock gate sizing
# The tree builder puts a gate's root buffer at the centre of the gate's registers, which can
# lie far from the gate. The write-back slots of pipe 1 had 72 um of wire behind an ICGx1, with
# a 207 ps slew after the tree and 311 ps once routed (run r11). Give each gate the smallest
# size that keeps its output slew within the limit, or the largest, ICGx5.
set gate_sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
set gate_slew_limit 40.0
dict for {gate pin} $gate_pins {
  set inst [$pin instance]
  set output [get_pins -of_objects $inst -filter "direction == output"]
  regexp {^(ICGx[0-9]+)(_.*)$} [get_property $inst ref_name] -> size suffix
  set index [lsearch $gate_sizes $size]
  while {$index >= 0 && $index + 1 < [llength $gate_sizes] && [get_property $output slew_max] > $gate_slew_limit} {
    incr index
    replace_cell $inst [lindex $gate_sizes $index]$suffix
  }
  if {$index > 0} {
    puts [format "post_cts: %s sized to %s, output slew %.1f ps" $gate [lindex $gate_sizes $index] \
      [get_property $output slew_max]]
  }
}

# late groups
# The gates hang on a tree of their own, whose leaves feed up to four gates up to 87 um away and
# whose delay buffers make some groups late (pipe 1's request entries by 50 ps, run r11). Feed
# each late gate from a nearby net of the gates' tree whose clock arrives early enough for the
# group to meet the ungated mean at the slow corner, and let the balance buffers below take up
# the difference. Nets of the register tree are not used, because a gate's load on them made
# their registers late (the memory port's request registers by 5 ps, run r12c), and each net
# takes at most four gates.
set ::feed_margin 5.0
set ::feed_window 30.0
set ::feed_reach [ord::microns_to_dbu 40.0]
set ::feed_loads 4

# Return the latest arrival in ps at the loads of a net at the slow corner.
proc net_arrival {net} {
  set latest 0.0
  foreach term [$net getITerms] {
    if {[$term getIoType] ne "INPUT"} continue
    set pin [get_pins -quiet [[$term getInst] getName]/[[$term getMTerm] getName]]
    if {$pin ne ""} { set latest [expr {max($latest, [get_property $pin arrival_max_rise])}] }
  }
  return $latest
}

# Return 1 where a clock net reaches a register clock pin through buffers alone.
proc reaches_registers {net register_clock_pins buffer_masters} {
  foreach term [$net getITerms] {
    if {[$term getIoType] ne "INPUT"} continue
    if {[dict exists $register_clock_pins [$term getId]]} { return 1 }
    set inst [$term getInst]
    if {[dict exists $buffer_masters [[$inst getMaster] getName]]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"
          && [reaches_registers [$output getNet] $register_clock_pins $buffer_masters]} { return 1 }
    }
  }
  return 0
}

# nets of the gates' tree, through buffers
set ::feeds {}
foreach clock [all_clocks] {
  set nets {}
  foreach source [get_property $clock sources] { lappend nets [$block findNet [get_full_name $source]] }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[$load getIoType] ne "INPUT" || ![dict exists $buffer_masters [[$inst getMaster] getName]]} continue
      set output [$inst getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      lappend nets [$output getNet]
      if {[reaches_registers [$output getNet] $register_clock_pins $buffer_masters]} continue
      set points {}
      foreach term [[$output getNet] getITerms] {
        if {[[$term getInst] isBlock]} { set points {}; break }
        lappend points {*}[[$term getInst] getLocation]
      }
      if {[llength $points]} { lappend ::feeds [list [$output getNet] [net_arrival [$output getNet]] $points] }
    }
  }
}

# Move a pin that arrives late by the given time to the nearby feed net with the latest arrival
# that is early enough but not more than the window early, and return the new net's name, or
# nothing.
proc refeed {iterm late} {
  set inst [$iterm getInst]
  set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  set required [expr {[get_property $pin arrival_max_rise] - $late - $::feed_margin}]
  lassign [$inst getLocation] pin_x pin_y
  set best ""
  foreach feed $::feeds {
    lassign $feed net arrival points
    if {$arrival > $required || $arrival < $required - $::feed_window} continue
    if {$best ne "" && $arrival <= [lindex $best 1]} continue
    if {[dict exists $::feed_count [$net getId]] && [dict get $::feed_count [$net getId]] >= $::feed_loads} continue
    foreach {x y} $points {
      if {abs($x - $pin_x) + abs($y - $pin_y) <= $::feed_reach} {
        set best $feed
        break
      }
    }
  }
  if {$best eq ""} { return "" }
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [lindex $best 0]
  dict incr ::feed_count [[lindex $best 0] getId]
  if {[llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
    foreach term [$old getITerms] { lappend ::emptied [[$term getInst] getName] }
  }
  return [[lindex $best 0] getName]
}
set ::feed_count {}
set ::emptied {}

# Feed the late gates again.
set found [group_latencies $gate_groups $balance_corner]
set refed 0
dict for {gate entry} [dict get $found gates] {
  lassign $entry clock mean
  if {![dict exists $found ungated $clock]} continue
  set late [expr {$mean - [dict get $found ungated $clock]}]
  if {$late <= $late_tolerance} continue
  set net [refeed [sta::sta_to_db_pin [dict get $gate_pins $gate]] $late]
  if {$net ne ""} {
    incr refed
    puts [format "post_cts: %s %.1f ps late, fed from %s" $gate $late $net]
  }
}
puts "post_cts: $refed late gates fed from earlier tree nets"
estimate_parasitics -placement

# Add one buffer ahead of each early gate per round, and measure again.
set added 0
for {set round 1} {$round <= 16} {incr round} {
  set found [group_latencies $gate_groups $balance_corner]
  report_groups $found $added $refed
  set early {}
  dict for {gate entry} [dict get $found gates] {
    lassign $entry clock mean
    if {![dict exists $found ungated $clock]} continue
    if {$mean < [dict get $found ungated $clock] - $balance_tolerance} { lappend early $gate }
  }
  puts "post_cts: balance round $round, [llength $early] early gates"
  if {![llength $early]} break
  foreach gate $early {
    lassign [[$block findInst $gate] getLocation] x y
    incr added
    insert_buffer -buffer_cell $balance_cell -load_pins [dict get $gate_pins $gate] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clock_balance_$added -net_name clock_balance_net_$added
  }
  estimate_parasitics -placement
}
report_groups [group_latencies $gate_groups $balance_corner] $added $refed
puts "post_cts: [llength $::emptied] tree buffers left without loads"
if {[llength $::emptied]} { remove_buffers {*}$::emptied }

# Legalize the new buffers and read the budgets again from the new mean.
detailed_placement
checkpoint 2_gate_balance
estimate_parasitics -placement
source $::env(CLOCK_TREE_SDC)

# tree report
# Give insertion as the registers' mean arrival, the reference of every port budget.
foreach clock [all_clocks] {
  foreach corner $::env(CORNERS) {
    puts [format "post_cts: %s mean insertion delay at %s: %.1f ps" [get_name $clock] $corner \
      [mean_clock_arrival [get_name $clock] $corner]]
  }
}
foreach entry $::macro_clock_pins {
  set iterm [lindex $entry 0]
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  puts [format "post_cts: %-24s latest clock arrival %.1f ps" [[$iterm getInst] getName] \
    [get_property $pin arrival_max_rise]]
}
report_clock_latency -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_worst_slack -max
report_worst_slack -min
report_tns

# scan input branches
# A scan input shares its net with the logic that the flop before it drives, and hold repair
# puts its delay cells on the net that it finds at the failing pin, so in run r11 86 of them
# delayed the logic too (one of 177 ps ahead of a clock-gate enable). Give each scan input that
# misses hold and shares its net with logic a delay cell of its own, so that repair lengthens
# that branch alone.
set hold_margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0.0}]
set branch_cell HB1xp67_ASAP7_75t_L
set branched 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set scan_input [$inst findITerm SI]
  set net [$scan_input getNet]
  if {$net eq "NULL"} continue
  set logic 0
  foreach load [$net getITerms] {
    if {[$load getIoType] eq "INPUT" && [[$load getMTerm] getName] ne "SI"} { set logic 1 }
  }
  if {!$logic} continue
  set pin [get_pins [$inst getName]/SI]
  if {[get_property $pin slack_min] >= $hold_margin} continue
  lassign [$inst getLocation] x y
  incr branched
  insert_buffer -buffer_cell $branch_cell -load_pins $pin \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name scan_branch_$branched -net_name scan_branch_net_$branched
}
puts "post_cts: $branched scan inputs on nets with logic given a delay cell of their own"
estimate_parasitics -placement

# input port delay
# Workaround: the resizer's hold repair left every request data pin of the crossbar ports
# without a delay cell, although each had over 120 ps of setup slack, and stopped at -52.4 ps
# on them after 11,700 iterations (run r13). The input budgets count from the registers' mean
# arrival, and the request entries' gated groups arrive up to 35 ps after it, so these paths
# need 50 to 100 ps more delay. A delay cell goes between the pin and its input buffer, where
# it drives one pin nearby. A delay cell on the buffer's output drove the eight entries
# of its pipe and lost up to 245 ps at the slow corner.
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set input_hold_target [expr {$hold_margin + 10.0}]
set input_setup_floor 40.0
set delayed {}
foreach port [all_inputs -no_clocks] {
  set port_net [[$block findBTerm [get_full_name $port]] getNet]
  if {$port_net eq "NULL"} continue
  set iterms [$port_net getITerms]
  if {[llength $iterms] != 1 || ![[lindex $iterms 0] isInputSignal]} continue
  set buffer [get_cells -quiet [[[lindex $iterms 0] getInst] getName]]
  if {$buffer eq "" || ![dict exists $buffer_masters [get_property $buffer ref_name]]} continue

  # Delay the buffer where its loads miss hold and have room for it.
  set output [get_pins -of_objects $buffer -filter "direction == output"]
  set hold [get_property $output slack_min]
  if {$hold >= $input_hold_target} continue
  if {[get_property $output slack_max] - ($input_hold_target - $hold) < $input_setup_floor} continue
  set input [get_pins -of_objects $buffer -filter "direction == input"]
  lassign [[sta::sta_to_db_inst $buffer] getLocation] x y
  insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $input \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name input_delay_[llength $delayed] -net_name input_delay_net_[llength $delayed]
  lappend delayed [get_full_name $buffer]
}
estimate_parasitics -placement

# Step the delay cells up together while the buffers' loads miss hold, and step one back for
# good where setup falls below its floor.
proc delay_cell {buffer} {
  set input [get_pins -of_objects [get_cells $buffer] -filter "direction == input"]
  set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
  return [$driver instance]
}
set size {}
foreach buffer $delayed { dict set size $buffer 0 }
set settled {}
for {set round 1} {$round < [llength $delay_cells]} {incr round} {
  set stepped {}
  foreach buffer $delayed {
    if {[dict exists $settled $buffer]} continue
    set output [get_pins -of_objects [get_cells $buffer] -filter "direction == output"]
    set index [dict get $size $buffer]
    if {$index + 1 < [llength $delay_cells] && [get_property $output slack_min] < $input_hold_target} {
      dict set size $buffer [incr index]
      replace_cell [delay_cell $buffer] [lindex $delay_cells $index]
      lappend stepped $buffer
    }
  }
  if {![llength $stepped]} break
  estimate_parasitics -placement
  set back 0
  foreach buffer $stepped {
    set output [get_pins -of_objects [get_cells $buffer] -filter "direction == output"]
    if {[get_property $output slack_max] < $input_setup_floor} {
      set index [expr {[dict get $size $buffer] - 1}]
      dict set size $buffer $index
      dict set settled $buffer 1
      replace_cell [delay_cell $buffer] [lindex $delay_cells $index]
      incr back
    }
  }
  if {$back} { estimate_parasitics -placement }
  puts "post_cts: input delay round $round, [llength $stepped] cells stepped up, $back stepped back"
}
puts "post_cts: [llength $delayed] input pins given a delay cell ahead of their buffer"

# timing repair at both corners
checkpoint 3_hold_cells
set instances [llength [$block getInsts]]
repair_timing_helper
puts "post_cts: repair added [expr {[llength [$block getInsts]] - $instances}] instances"

detailed_placement
checkpoint 4_repair
check_placement -verbose
estimate_parasitics -placement

source $::env(PROJECT_ROOT)/flow/timing_report.tcl
