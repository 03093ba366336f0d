#!/usr/bin/env tclsh
# Floorplan check case: the die made 15.12 um taller, as release 3.0's margins made it
# usage: tclsh tests/cases/die_aspect_changed.tcl FLOW_FOLDER (the check must fail on the copy)

set flow [lindex $argv 0]
set placed $flow/place/place.def
set broken $flow/cases/die_aspect_changed.def
file mkdir [file dirname $broken]

set input [open $placed]
set output [open $broken w]
set changed 0
while {[gets $input line] >= 0} {
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $line -> x0 y0 x1 y1]} {
    set line "DIEAREA ( $x0 $y0 ) ( $x1 [expr {$y1 + 15120}] ) ;"
    incr changed
  }
  puts $output $line
}
close $input
close $output
if {$changed != 1} {
  puts "case die_aspect_changed: no DIEAREA line in $placed"
  exit 1
}

set status [catch {exec tclsh [file dirname [info script]]/../../flow/check_floorplan.tcl $broken \
  $flow/floorplan/floorplan_settings.tcl $flow/rules/rules.tcl $flow/place/scan_chains.txt \
  $flow/report/units.rpt} result]
set expected {FAIL die width over height}
if {$status == 0 || [string first $expected $result] < 0} {
  puts "case die_aspect_changed: the check did not catch the die's aspect"
  puts $result
  exit 1
}
puts "case die_aspect_changed: the check fails as it should"
puts [lindex [split $result \n] [lsearch -glob [split $result \n] "*$expected*"]]
