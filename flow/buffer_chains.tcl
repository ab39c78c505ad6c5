# Removal of stacked buffer chains
#
# Setup repair after the tree can leave a run of buffers that stand next to each other, each
# driving only the next one: on run r18 a chain of seven (rebuffer34968 to rebuffer30537,
# links of 0.3 to 2.3 um, six BUFx6f and a BUFx12f) lay on every failing path into
# u_mem.u_share1.head_word and added about 95 ps to each. Such a run drives one load from one
# place, so all but its last buffer are removed (remove_buffers), and the last one keeps the
# load. Buffers of the clock tree, of the hold steps and of the scan ports are left alone, as
# are chains whose buffers stand farther apart, which carry long wires.
#
# remove_buffer_chains MAX_LINK_UM MIN_RUN returns the number of buffers removed, and leaves in
# ::buffer_chain_nets the names of the nets that were on them, whose wires and guides no longer
# fit and must be routed again.

proc buffer_chain_candidate {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match BUF* [$master getName]]} { return 0 }
  if {[regexp {^(clkbuf|clkload|delaybuf|hold|cts|scan_)} [$inst getName]]} { return 0 }
  if {[$inst isDoNotTouch]} { return 0 }
  return 1
}

proc buffer_chain_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc remove_buffer_chains {max_link_um min_run} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set next {}
  set has_previous {}
  foreach inst [$block getInsts] {
    if {![buffer_chain_candidate $inst]} continue
    set net [buffer_chain_output $inst]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend sinks $iterm }
    }
    if {[llength $sinks] != 1} continue
    set load [[lindex $sinks 0] getInst]
    if {![buffer_chain_candidate $load]} continue
    lassign [$inst getLocation] x0 y0
    lassign [$load getLocation] x1 y1
    if {abs($x1 - $x0) + abs($y1 - $y0) > $max_link_um * $dbu} continue
    dict set next [$inst getName] [$load getName]
    dict set has_previous [$load getName] 1
  }
  set remove {}
  set ::buffer_chain_nets {}
  dict for {head load} $next {
    if {[dict exists $has_previous $head]} continue
    set run [list $head]
    set name $head
    while {[dict exists $next $name]} {
      set name [dict get $next $name]
      lappend run $name
    }
    if {[llength $run] < $min_run} continue
    puts "buffer_chains: [llength $run] buffers in a row from $head to [lindex $run end]; keeping the last"
    foreach name [lrange $run 0 end-1] {
      lappend remove $name
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend ::buffer_chain_nets [$net getName] }
      }
    }
  }
  if {[llength $remove]} {
    # remove_buffers with no argument would strip every buffer of the design
    remove_buffers {*}$remove
  }
  foreach name $remove {
    if {[$block findInst $name] ne "NULL"} { utl::error FLW 980 "buffer_chains: $name was not removed" }
  }
  set ::buffer_chain_nets [lsort -unique $::buffer_chain_nets]
  puts "buffer_chains: removed [llength $remove] buffers"
  return [llength $remove]
}
