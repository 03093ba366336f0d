#!/usr/bin/env tclsh
# Scan shift case: the chain order file with two neighbours of chain 3 swapped
# usage: tclsh tests/cases/scan_order_swapped.tcl CHAINS_FILE CASE_FOLDER (the check must fail on the copy)

lassign $argv chains_file folder
set broken $folder/scan_chains.txt
file mkdir $folder

set input [open $chains_file]
set lines [split [string trimright [read $input] \n] \n]
close $input
set header [lsearch -regexp $lines {^chain 3 }]
if {$header < 0} {
  puts "case scan_order_swapped: no chain 3 in $chains_file"
  exit 1
}
set first [expr {$header + 10}]
set lines [lreplace $lines $first [expr {$first + 1}] [lindex $lines [expr {$first + 1}]] [lindex $lines $first]]
set output [open $broken w]
puts $output [join $lines \n]
close $output

set status [catch {exec make --no-print-directory scan-shift SCAN_CHAINS=$broken CHECKS=$folder 2>@1} result]
if {$status == 0 || [string first "chain 3 position 9 holds" $result] < 0} {
  puts "case scan_order_swapped: the check did not see the swapped flops"
  puts $result
  exit 1
}
puts "case scan_order_swapped: the check fails as it should"
puts [lindex [split $result \n] [lsearch -glob [split $result \n] "*chain 3 position*"]]
