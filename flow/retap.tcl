# Loads at the far end of a detour
#
# On run r19 the worst setup path at SS (-38.7 ps) ended at the enable of the memory port's skid
# clock gate. Its last cell, an inverter that drives only that enable, took its input from the end
# of a chain of three buffers that carries the same signal east to the shared queue (x = 82 um to
# 270 um), and stood there, at x = 264 um, 138 um from the clock gate, which sits at x = 174 um:
# the signal went east and came back. Placement had put the inverter beside the chain's other
# loads.
#
# retap_far_drivers takes each failing setup endpoint whose net has one driver and one load, the
# driver a buffer or an inverter, and follows the driver's input back through the buffers in
# front of it. Where that chain of buffers runs further than the straight way from its start to
# the endpoint by more than the given detour, the driver takes its input from the chain's start
# (the buffers pass the signal unchanged, so the logic is kept) and moves halfway between that
# start and the endpoint. The other loads of the chain keep it. The nets that change are kept in
# ::retap_nets, for the caller to remove their wires, extract the design again, estimate them
# from placement and route them again, as for flow/clock_branch.tcl.

proc retap_inst_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      return $iterm
    }
  }
  return "NULL"
}

proc retap_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return [$iterm getInst] }
  }
  return "NULL"
}

proc retap_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc retap_far_drivers {detour_um} {
  set detour [ord::microns_to_dbu $detour_um]
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 0] {
    set pin [get_property $path_end endpoint]
    if {[get_property $pin is_port]} continue
    lappend ends [get_full_name $pin]
  }
  set count 0
  set done {}
  set ::retap_nets {}
  foreach name $ends {
    set end_iterm [sta::sta_to_db_pin [get_pins $name]]
    set end_inst [$end_iterm getInst]
    set net [$end_iterm getNet]
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} continue
    set driver [retap_net_driver $net]
    if {$driver eq "NULL" || [dict exists $done [$driver getName]]} continue
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} continue
    # Follow the buffers in front of the driver
    set input [retap_inst_input $driver]
    set chain {}
    set source [retap_net_driver [$input getNet]]
    while {$source ne "NULL" && [string match BUF* [[$source getMaster] getName]] && [llength $chain] < 8} {
      lappend chain $source
      set source [retap_net_driver [[retap_inst_input $source] getNet]]
    }
    if {$source eq "NULL" || [llength $chain] < 2} continue
    # The chain's length from its start to the driver, against the straight way to the endpoint
    set length 0
    set previous $source
    foreach buffer [lreverse $chain] {
      set length [expr {$length + [retap_distance $previous $buffer]}]
      set previous $buffer
    }
    set length [expr {$length + [retap_distance $previous $driver] + [retap_distance $driver $end_inst]}]
    set straight [retap_distance $source $end_inst]
    if {$length - $straight < $detour} continue
    # Take the driver's input from the chain's start, and move it halfway to the endpoint
    set start_net [[retap_inst_input [lindex $chain end]] getNet]
    set old_net [$input getNet]
    $input disconnect
    $input connect $start_net
    lassign [$source getLocation] sx sy
    lassign [$end_inst getLocation] ex ey
    $driver setLocation [expr {($sx + $ex) / 2}] [expr {($sy + $ey) / 2}]
    lappend ::retap_nets [$start_net getName] [$old_net getName] [$net getName]
    dict set done [$driver getName] 1
    puts [format "retap: %s drives %s from %s, past %d buffers; %.1f um of detour" [$driver getName] \
            $name [$start_net getName] [llength $chain] [ord::dbu_to_microns [expr {$length - $straight}]]]
    incr count
  }
  return $count
}
