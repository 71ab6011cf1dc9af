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

# tclsh flow/common/route_violations.tcl REPORT: prints the count, exits 1 when it is not 0.
if {[info exists ::argv0] && [file tail $::argv0] eq "route_violations.tcl"} {
  set count [route_violations [lindex $::argv 0]]
  puts "$count violations in [lindex $::argv 0]"
  exit [expr {$count > 0}]
}
