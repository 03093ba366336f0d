#!/usr/bin/env tclsh
# Routed block against CI's bars: no router violation and no negative slack on the
# extracted routes, unless signoff/pending lists the miss.

lassign $argv route_report timing_report pending_file

proc fail {message} {
    puts "route check: FAIL $message"
    exit 1
}

proc read_file {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# Listed misses
set listed {}
if {[file exists $pending_file]} {
    foreach line [split [read_file $pending_file] \n] {
        if {[regexp {^\s*(csl:\S+)} $line -> key]} {
            lappend listed $key
        }
    }
}
proc is_listed {key} {
    foreach pattern $::listed {
        if {[string match $pattern $key] || [string match "$pattern:*" $key]} {
            return 1
        }
    }
    return 0
}

# Router violations
if {![regexp -line {^router violations\s+(\d+)$} [read_file $route_report] -> violations]} {
    fail "no router violation count in $route_report"
}
set failed 0
if {$violations > 0} {
    if {[is_listed csl:routing]} {
        puts "route check: $violations router violations, listed in $pending_file"
    } else {
        puts "route check: $violations router violations"
        set failed 1
    }
}

# Slack of the last section, the extracted routes after repair
set timing [read_file $timing_report]
set start [string last "\nDetailed route, extracted\n" $timing]
if {$start < 0} {
    fail "no section 'Detailed route, extracted' in $timing_report"
}
set section [string range $timing $start end]
if {![regexp -line {^worst slack max (\S+)$} $section -> setup]
        || ![regexp -line {^worst slack min (\S+)$} $section -> hold]} {
    fail "no worst slack lines in the last section of $timing_report"
}
foreach {kind value key} [list setup $setup csl:slack:setup hold $hold csl:slack:hold] {
    if {![string is double -strict $value]} {
        fail "unreadable $kind slack '$value'"
    }
    if {$value < 0} {
        if {[is_listed $key]} {
            puts "route check: $kind slack $value ns, listed in $pending_file"
        } else {
            puts "route check: $kind slack $value ns"
            set failed 1
        }
    }
}

if {$failed} {
    fail "see $route_report and $timing_report"
}
puts "route check: pass ($violations router violations, setup $setup ns, hold $hold ns)"
