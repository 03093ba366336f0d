#!/usr/bin/env tclsh
# Floorplan check case: table macro A0 turned to R0, its pins away from channel C2
# usage: tclsh tests/cases/macro_flipped.tcl FLOW_FOLDER (the check must fail on the copy)

set flow [lindex $argv 0]
set placed $flow/place/place.def
set broken $flow/cases/macro_flipped.def
file mkdir [file dirname $broken]

set input [open $placed]
set output [open $broken w]
set turned 0
while {[gets $input line] >= 0} {
  if {[regsub {^(\s*- u_cand_accum\.u_table_a0\.u_macro RM_\S+ \+ FIXED \( -?\d+ -?\d+ \)) FS ;} $line {\1 N ;} line]} {
    incr turned
  }
  puts $output $line
}
close $input
close $output
if {$turned != 1} {
  puts "case macro_flipped: table A0 not found as MX in $placed"
  exit 1
}

set status [catch {exec tclsh [file dirname [info script]]/../../flow/check_floorplan.tcl $broken \
  $flow/floorplan/floorplan_settings.tcl $flow/rules/rules.tcl $flow/place/scan_chains.txt \
  $flow/report/units.rpt} result]
set expected {FAIL macro u_cand_accum.u_table_a0.u_macro in row R3 is N}
if {$status == 0 || [string first $expected $result] < 0} {
  puts "case macro_flipped: the check did not catch the turned macro"
  puts $result
  exit 1
}
puts "case macro_flipped: the check fails as it should"
puts [lindex [split $result \n] [lsearch -glob [split $result \n] "*u_table_a0*"]]
