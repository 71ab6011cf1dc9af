# The number of violations in a detailed router's report (detailed_route -output_drc): one entry per
# "violation type" line. A report that can't be read is an error, never a count of 0.
proc route_violations {report} {
  if {![file readable $report]} {
    error "route violations: no report at $report"
  }
  set channel [open $report]
  set count 0
  while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $channel
  return $count
}

# The last pin that a stopped router named without an access point (DRT-1231) and its net, as a list
# {NET PIN}, from the error and the session's log: the error names only its code, the pin is in the log. Returns "" when
# neither names such a pin; an error when the pin is not in the design. The database keeps the
# escapes of the netlist's names, as the router prints them.
proc stopped_pin_net {block message log} {
  set text $message
  if {$log ne "" && [file exists $log]} {
    set channel [open $log]
    append text \n [read $channel]
    close $channel
  }
  set found [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {[llength $found] == 0} {
    return ""
  }
  set pin [lindex $found end]
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr {$slash - 1}]]]]
  }
  if {$inst eq "NULL"} {
    error "the router stopped on $pin, which is not in the design: $message"
  }
  return [list [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet] $pin]
}

# The detailed router's arguments from the flow's environment (process node, seed, via-in-pin
# layers), as the flow passes them; its layers come from the database.
proc router_args {} {
  set args {}
  foreach {var flag} {dbProcessNode -db_process_node OR_SEED -or_seed OR_K -or_k
                      VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
    if {[info exists ::env($var)] && $::env($var) ne ""} {
      lappend args $flag $::env($var)
    }
  }
  return $args
}

# tclsh flow/common/route_violations.tcl REPORT: prints the count, exits 1 when it is not 0.
if {[info exists ::argv0] && [file tail $::argv0] eq "route_violations.tcl"} {
  set count [route_violations [lindex $::argv 0]]
  puts "$count violations in [lindex $::argv 0]"
  exit [expr {$count > 0}]
}
