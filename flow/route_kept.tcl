# Detailed routing with kept wires
#
# route_kept TAG routes the nets without wires in detail, to the flow's last round, while
# the router leaves wired nets alone in its first rounds. On a routed block an ECO's route
# can stop with DRT-1231 (a pin without an access point) on a net that was not touched. The
# stage then reads the pin's name from its own log, removes the wires of every net on that
# pin's cell, and routes again, up to three times.

proc route_kept {tag} {
  set block [ord::get_db_block]
  set log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
  for {set try 1} {$try <= 3} {incr try} {
    set failed [catch {
      detailed_route -output_drc $::env(REPORTS_DIR)/${tag}_drc.rpt \
        -output_maze $::env(RESULTS_DIR)/${tag}_maze.log \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -drc_report_iter_step 5 -verbose 1
    } message]
    if {!$failed} return
    if {![string match *DRT-1231* $message] || ![file exists $log]} {
      utl::error FLW 970 "route_kept: detailed routing failed: $message"
    }
    set file [open $log]
    set pins {}
    foreach {match pin} [regexp -all -inline -line {Pin (\S+) does not have access point} [read $file]] {
      lappend pins $pin
    }
    close $file
    set freed 0
    foreach pin [lsort -unique $pins] {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr freed
      }
    }
    puts "route_kept: try $try stopped with DRT-1231; removed the wires of $freed nets on those pins' cells"
    if {!$freed} { utl::error FLW 971 "route_kept: DRT-1231 on pins whose nets have no wires left" }
  }
  utl::error FLW 972 "route_kept: detailed routing stopped with DRT-1231 three times"
}
