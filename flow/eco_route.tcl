# RXLL ECO detailed routing, with another try where a pin has no access point
#
# An ECO's detailed_route on the routed block can stop with DRT-1231 (a pin without an access
# point) on a net that the ECO did not touch. Run14's tree session stopped so two minutes into its
# first pass, on the SE pin of u_eb_b.entry[5].data[60], 83 um from the nearest moved cell. The
# remedy is to take up the wires of the nets that hold such pins as well and route again. The
# router names the pins only in its log, which the flow writes as the session runs, so they are
# read from there; a stop that names no new pin, or a fifth stop, ends the session.

proc eco_detailed_route {report} {
  set block [ord::get_db_block]
  set log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
  set handled {}
  for {set attempt 1} {$attempt <= 5} {incr attempt} {
    if {![catch {detailed_route -output_drc $report -droute_end_iter 64 -verbose 1} message]} {
      return
    }
    if {![string match *DRT-1231* $message]} { error $message }
    if {[catch {open $log} file]} { error "ECO route: DRT-1231, and the log $log cannot be read: $file" }
    set text [read $file]
    close $file
    set pins {}
    foreach {match pin} [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text] {
      if {$pin ni $handled && $pin ni $pins} { lappend pins $pin }
    }
    if {![llength $pins]} { error "ECO route: detailed routing stopped on DRT-1231 and the log names no new pin" }
    set nets {}
    foreach pin $pins {
      lappend handled $pin
      set cut [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
      if {$cut < 1 || $inst eq "NULL"} { error "ECO route: no instance for the pin $pin" }
      set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "ECO route: the pin $pin has no net" }
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      lappend nets [$net getName]
    }
    puts "ECO route: try $attempt stopped on DRT-1231 at [join $pins {, }]; the wires of [join $nets {, }] are taken up"
  }
  error "ECO route: detailed routing stopped on DRT-1231 five times"
}
