# Late clock branches at the port registers
#
# Sign-off holds every port register's clock within 50 ps of their mean arrival at each corner.
# On run r19, 95 of the 106 port registers over that limit at SS hung below one buffer of the
# register tree, clkbuf_5_6_0_core_clk_regs: the memory port's pin registers and the crossbar 0
# response registers at the south-west, 64 to 112 ps late. That buffer stands east of the block's
# middle, its two children further east, and their nets run 119 and 159 um back west to the
# repeaters that drive the leaves, so the branch spends a tree level and about 270 um of wire on a
# detour. The same branch launches the crossbar 0 response outputs, which missed setup by 14.4 ps.
#
# fix_late_branches finds such a branch by measurement: a buffer of the tree that drives only
# other buffers of the tree, whose port registers all arrive later than the mean by more than
# the given share of the limit, and whose parent does not qualify. The buffer is removed, so that
# its children hang on its parent's net, and each buffer of the branch that drives another buffer
# is moved halfway between its driver and the centre of its loads. The port registers are kept in
# ::clock_branch_regs for the caller's report after the repair, and every net that the step
# changes in ::clock_branch_nets: the caller removes their wires, extracts the design again and
# estimates those nets from placement (the estimator stops the resizer with EST-0104 on nets
# edited outside it), and routes them again. Gated branches, clock gates and the tree's root and
# delay buffers are left alone.

# Port registers: flops with a path from an input (other than a clock) or to an output
# (scan_en, held in both modes at sign-off and free in the flow, is left out)
proc port_registers {} {
  set regs {}
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ne "scan_en"} { lappend inputs $port }
  }
  foreach path_end [find_timing_paths -from $inputs -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    if {[get_property $pin is_port]} continue
    dict set regs [get_full_name [$pin instance]] 1
  }
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    set pin [get_property $path_end startpoint]
    if {[get_property $pin is_port]} continue
    dict set regs [get_full_name [$pin instance]] 1
  }
  set flops {}
  foreach name [dict keys $regs] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { set inst [sta::sta_to_db_inst [get_cells $name]] }
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} { lappend flops $name }
  }
  return $flops
}

# Clock arrival (ps) at each port register's clock pin, worst of the corners, for one clock
proc port_arrivals {regs clock} {
  set arrivals {}
  foreach name $regs {
    set pin [get_pins $name/CLK]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_full_name [lindex $clocks 0]] ne $clock} continue
    dict set arrivals $name [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

proc report_port_skew {label arrivals limit} {
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  set over 0
  set worst 0
  foreach value $values {
    set skew [expr {abs($value - $mean)}]
    if {$skew > $limit} { incr over }
    if {$skew > $worst} { set worst $skew }
  }
  puts [format "clock_branch: %s: %d port registers, mean %.1f ps, worst %.1f ps from it, %d over %.0f ps" \
          $label [llength $values] $mean $worst $over $limit]
  return $mean
}

# The instance that drives an instance's clock pin (a flop or clock gate) or its input (a
# buffer), or "" at a port
proc clock_driver {inst} {
  set pin "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
    set name [[$iterm getMTerm] getName]
    if {$name eq "CLK" || $pin eq "NULL"} { set pin $iterm }
  }
  if {$pin eq "NULL"} { return "" }
  foreach other [[$pin getNet] getITerms] {
    if {[$other getIoType] eq "OUTPUT"} { return [$other getInst] }
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return "NULL"
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      return $iterm
    }
  }
  return "NULL"
}

proc is_tree_buffer {inst} {
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master]} { return 0 }
  # the root's own buffers and the tree builder's delay chain stay
  set name [$inst getName]
  if {[string match delaybuf_* $name] || [string match clkbuf_regs_* $name]
      || [string match clkbuf_0_* $name]} { return 0 }
  return 1
}

proc fix_late_branches {clock limit share} {
  set block [ord::get_db_block]
  set ::clock_branch_regs [port_registers]
  set ::clock_branch_nets {}
  set arrivals [port_arrivals $::clock_branch_regs $clock]
  set mean [report_port_skew "$clock before" $arrivals $limit]
  set threshold [expr {$share * $limit}]

  # Count, for each buffer above a port register, its port registers and the late ones
  set total {}
  set late {}
  dict for {name arrival} $arrivals {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    set is_late [expr {$arrival - $mean > $threshold}]
    set driver [clock_driver $inst]
    while {$driver ne ""} {
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} break
      set key [$driver getName]
      dict incr total $key
      if {$is_late} { dict incr late $key }
      set driver [clock_driver $driver]
    }
  }
  # Heads: tree buffers whose port registers are all late and whose driver is not such a buffer
  set heads {}
  dict for {key count} $total {
    if {![dict exists $late $key] || [dict get $late $key] != $count} continue
    set inst [$block findInst $key]
    if {![is_tree_buffer $inst]} continue
    set parent [clock_driver $inst]
    if {$parent eq ""} continue
    set parent_key [$parent getName]
    if {[dict exists $total $parent_key] && [dict exists $late $parent_key]
        && [dict get $late $parent_key] == [dict get $total $parent_key]
        && [is_tree_buffer $parent]} continue
    # a head drives only buffers of the tree, so that no register hangs on its parent's net
    set only_buffers 1
    foreach iterm [[output_net $inst] getITerms] {
      if {[$iterm getIoType] eq "INPUT" && ![is_tree_buffer [$iterm getInst]]} { set only_buffers 0 }
    }
    if {!$only_buffers} continue
    lappend heads $inst
  }
  if {![llength $heads]} {
    puts "clock_branch: no late branch"
    return 0
  }

  foreach head $heads {
    set head_name [$head getName]
    set in_net [[input_iterm $head] getNet]
    set out_net [output_net $head]
    lappend ::clock_branch_nets [$in_net getName]
    puts "clock_branch: $head_name heads [dict get $total $head_name] late port registers"
    # The branch's buffers below the head that drive other buffers, top down
    set level [list]
    foreach iterm [$out_net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} { lappend level [$iterm getInst] }
    }
    # Hang the head's loads on its input net and remove it
    foreach iterm [$out_net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      $iterm disconnect
      $iterm connect $in_net
    }
    odb::dbInst_destroy $head
    odb::dbNet_destroy $out_net
    puts "clock_branch: removed $head_name"
    # Move each buffer that drives buffers halfway between its driver and its loads' centre
    while {[llength $level]} {
      set next {}
      foreach inst $level {
        if {![is_tree_buffer $inst]} continue
        set net [output_net $inst]
        set loads {}
        foreach iterm [$net getITerms] {
          if {[$iterm getIoType] eq "INPUT"} { lappend loads [$iterm getInst] }
        }
        set buffers_below 0
        foreach load $loads {
          if {[is_tree_buffer $load]} { incr buffers_below }
        }
        if {$buffers_below == 0} continue
        set driver [clock_driver $inst]
        set sum_x 0
        set sum_y 0
        foreach load $loads {
          lassign [$load getLocation] lx ly
          set sum_x [expr {$sum_x + $lx}]
          set sum_y [expr {$sum_y + $ly}]
        }
        set cx [expr {$sum_x / [llength $loads]}]
        set cy [expr {$sum_y / [llength $loads]}]
        lassign [$driver getLocation] dx dy
        lassign [$inst getLocation] ox oy
        set nx [expr {($dx + $cx) / 2}]
        set ny [expr {($dy + $cy) / 2}]
        $inst setLocation $nx $ny
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend ::clock_branch_nets [[$iterm getNet] getName] }
        }
        puts [format "clock_branch: moved %s from (%.1f, %.1f) to (%.1f, %.1f)" [$inst getName] \
                [ord::dbu_to_microns $ox] [ord::dbu_to_microns $oy] [ord::dbu_to_microns $nx] [ord::dbu_to_microns $ny]]
        lappend next {*}$loads
      }
      set level $next
    }
  }
  return [llength $heads]
}

# Slow leaf nets
#
# Sign-off holds the clock slew at register clock pins to 60 ps at TT. On run r19 four pins
# missed it, at up to 183 ps: a BUFx12 of pipe 0's fill group drove ten registers over 149 um
# of wire. buffer_slow_leaves puts a tree buffer at the centre of the loads of each clock net
# whose worst load slew (the worst corner's) is over the given limit, so that the old driver
# drives only the new buffer.
proc buffer_slow_leaves {limit master} {
  set nets {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] <= $limit} continue
    set net [get_nets -of_objects $pin]
    dict set nets [get_full_name $net] 1
  }
  set count 0
  foreach name [dict keys $nets] {
    set loads [get_pins -of_objects [get_nets $name] -filter "direction == input"]
    set sum_x 0
    set sum_y 0
    set worst 0
    foreach pin $loads {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    set x [ord::dbu_to_microns [expr {$sum_x / [llength $loads]}]]
    set y [ord::dbu_to_microns [expr {$sum_y / [llength $loads]}]]
    insert_buffer -buffer_cell $master -load_pins $loads -location [list $x $y] \
      -buffer_name clock_leaf_$count -net_name clock_leaf_net_$count
    puts [format "clock_branch: %s (%d loads, worst slew %.1f ps) gets a buffer at (%.1f, %.1f)" \
            $name [llength $loads] $worst $x $y]
    incr count
  }
  return $count
}
