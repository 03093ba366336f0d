# Antenna check of the nets that a metal-only change routed, for flow/metal_eco.tcl and its case

# Checks each named net, writes the counts and the violations' details to report, and returns the
# nets with a violation. A check that gives no count stops the caller.
proc changed_antennas {names report} {
  set violating {}
  set details [file rootname $report]_net.rpt
  set handle [open $report w]
  foreach name [lsort $names] {
    set found [check_antennas -net $name -verbose -report_file $details]
    if {![string is integer -strict $found]} {
      close $handle
      error "antenna check of $name gave no count: '$found'"
    }
    puts $handle "$name  $found"
    if {$found > 0} {
      lappend violating $name
      set net_report [open $details]
      puts $handle [read $net_report]
      close $net_report
    }
  }
  close $handle
  file delete $details
  return $violating
}
