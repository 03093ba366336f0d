#!/usr/bin/env tclsh
# Runs the floorplan check on a broken settings file or unit report, which must fail with the
# expected line, while the same check on the placed block's own files must not print it.
# usage: tclsh tests/cases/check_fails.tcl NAME EXPECTED FLOW_FOLDER SETTINGS.tcl UNITS.rpt

lassign $argv name expected flow settings_file units_file
set check [file dirname [info script]]/../../flow/check_floorplan.tcl

proc run_check {settings units} {
  global check flow
  set status [catch {exec tclsh $check $flow/place/place.def $settings $flow/rules/rules.tcl \
    $flow/place/scan_chains.txt $units} output]
  return [list $status $output]
}
proc expected_lines {output} {
  global expected
  return [lsearch -all -inline -glob [split $output \n] "$expected*"]
}

lassign [run_check $flow/floorplan/floorplan_settings.tcl $flow/report/units.rpt] status output
if {[llength [expected_lines $output]] > 0} {
  puts "case $name: the check prints '$expected' on the placed block's own files too"
  exit 1
}

lassign [run_check $settings_file $units_file] status output
set found [expected_lines $output]
if {$status == 0 || [llength $found] == 0} {
  puts "case $name: the check did not fail with '$expected'"
  puts $output
  exit 1
}
puts "case $name: the check fails as it should"
puts [lindex $found 0]
