# Pin table of the block from its LEF abstract: tclsh scripts/pin_table.tcl LEF OUTPUT

if {[llength $argv] != 2} {
  puts stderr "usage: tclsh scripts/pin_table.tcl LEF OUTPUT"
  exit 1
}
lassign $argv lef_file output

# Read the macro
# Every line of a pin must be understood, so a changed abstract stops the table instead of
# leaving a pin out.
set macro ""
set width 0
set height 0
set pins [dict create]
set pin ""
set layer ""
set in_macro 0
set in_obstruction 0
set line_number 0
set handle [open $lef_file]
while {[gets $handle line] >= 0} {
  incr line_number
  set text [string trim $line]
  if {$text eq "" || [string index $text 0] eq "#"} {
    continue
  }
  if {!$in_macro} {
    if {[regexp {^MACRO (\S+)$} $text -> macro]} {
      set in_macro 1
    }
    continue
  }
  if {$in_obstruction} {
    if {$text eq "END"} {
      set in_obstruction 0
    }
    continue
  }
  if {$pin eq ""} {
    if {[regexp {^SIZE ([0-9.]+) BY ([0-9.]+) ;$} $text -> width height]} {
      continue
    }
    if {[regexp {^PIN (\S+)$} $text -> pin]} {
      dict set pins $pin [dict create direction "" use SIGNAL shapes {}]
      continue
    }
    if {$text eq "OBS"} {
      set in_obstruction 1
      continue
    }
    if {$text eq "END $macro"} {
      set in_macro 0
      break
    }
    if {[regexp {^(CLASS|FOREIGN|ORIGIN|SYMMETRY|SITE) } $text]} {
      continue
    }
    error "$lef_file:$line_number: cannot read '$text'"
  }
  if {[regexp {^DIRECTION (\S+) ;$} $text -> direction]} {
    dict set pins $pin direction [string tolower $direction]
  } elseif {[regexp {^USE (\S+) ;$} $text -> use]} {
    dict set pins $pin use $use
  } elseif {[regexp {^LAYER (\S+) ;$} $text -> layer]} {
  } elseif {[regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $text -> x1 y1 x2 y2]} {
    if {$layer eq ""} {
      error "$lef_file:$line_number: shape of $pin without a layer"
    }
    dict with pins $pin {
      lappend shapes [list $layer $x1 $y1 $x2 $y2]
    }
  } elseif {[regexp {^(ANTENNA\S+ .*|SHAPE \S+) ;$} $text] || $text in {PORT END}} {
  } elseif {$text eq "END $pin"} {
    set pin ""
    set layer ""
  } else {
    error "$lef_file:$line_number: cannot read '$text' in pin $pin"
  }
}
close $handle

if {$macro eq "" || $in_macro} {
  error "$lef_file: no complete MACRO"
}
if {$width <= 0 || $height <= 0} {
  error "$lef_file: macro $macro has no SIZE"
}

# Sort the signal pins by edge
# A signal pin is one rectangle that touches exactly one edge of the outline.
proc on {a b} {
  expr {abs($a - $b) < 0.0005}
}
set edges {south east north west}
foreach edge $edges {
  set by_edge($edge) {}
}
set supplies {}
dict for {name pin} $pins {
  set shapes [dict get $pin shapes]
  if {[llength $shapes] == 0} {
    error "$lef_file: pin $name has no shape"
  }
  if {[dict get $pin use] in {POWER GROUND}} {
    foreach shape $shapes {
      lappend supplies [list $name {*}$shape]
    }
    continue
  }
  if {[llength $shapes] != 1} {
    error "$lef_file: signal pin $name has [llength $shapes] shapes, the table takes one"
  }
  lassign [lindex $shapes 0] layer x1 y1 x2 y2
  set touched {}
  if {[on $y1 0]} {
    lappend touched south [expr {($x1 + $x2) / 2.0}]
  }
  if {[on $x2 $width]} {
    lappend touched east [expr {($y1 + $y2) / 2.0}]
  }
  if {[on $y2 $height]} {
    lappend touched north [expr {($x1 + $x2) / 2.0}]
  }
  if {[on $x1 0]} {
    lappend touched west [expr {($y1 + $y2) / 2.0}]
  }
  if {[llength $touched] != 2} {
    error "$lef_file: signal pin $name at ($x1, $y1) ($x2, $y2) is not on exactly one edge"
  }
  lassign $touched edge position
  lappend by_edge($edge) [list $position $name [dict get $pin direction] $layer $x1 $y1 $x2 $y2]
}
set signal_count 0
foreach edge $edges {
  incr signal_count [llength $by_edge($edge)]
}
if {$signal_count == 0} {
  error "$lef_file: no signal pins"
}

# Simple tables
proc number {value} {
  format %.2f $value
}
proc table {rows} {
  set widths {}
  foreach row $rows {
    set column 0
    foreach cell $row {
      set length [string length $cell]
      if {$column >= [llength $widths]} {
        lappend widths $length
      } elseif {$length > [lindex $widths $column]} {
        lset widths $column $length
      }
      incr column
    }
  }
  set rule {}
  foreach width $widths {
    lappend rule [string repeat = $width]
  }
  set lines [list [join $rule "  "]]
  set row_number 0
  foreach row $rows {
    set cells {}
    set column 0
    foreach cell $row {
      lappend cells [format %-*s [lindex $widths $column] $cell]
      incr column
    }
    lappend lines [string trimright [join $cells "  "]]
    if {$row_number == 0} {
      lappend lines [join $rule "  "]
    }
    incr row_number
  }
  lappend lines [join $rule "  "]
  join $lines \n
}
proc paragraph {text} {
  set lines {}
  set current ""
  foreach word [split $text " "] {
    if {$word eq ""} {
      continue
    }
    if {$current ne "" && [string length "$current $word"] > 100} {
      lappend lines $current
      set current $word
    } elseif {$current eq ""} {
      set current $word
    } else {
      append current " " $word
    }
  }
  lappend lines $current
  join $lines \n
}
proc heading {text character} {
  return "$text\n[string repeat $character [string length $text]]"
}

# Write the document
set lines {}
lappend lines ".. Generated by scripts/pin_table.tcl from views/csl.lef (make pin-table). Do not edit."
lappend lines ""
set title "Moonbow-CSL pins"
lappend lines [string repeat = [string length $title]] $title [string repeat = [string length $title]] ""
lappend lines [paragraph "These are the pins of ``$macro`` as its LEF abstract places them, in um from the lower left\
  corner of the outline, which is [number $width] x [number $height] um. Each signal pin is one\
  rectangle on the outline's edge, and the pins of an edge are listed in order along it (west\
  to east on the south and north edges, south to north on the east and west edges)."] ""

set summary [list {edge pins layers "first (um)" "last (um)"}]
foreach edge $edges {
  set pins_here [lsort -real -index 0 $by_edge($edge)]
  set by_edge($edge) $pins_here
  if {[llength $pins_here] == 0} {
    lappend summary [list $edge 0 - - -]
    continue
  }
  set layers [lsort -unique [lmap entry $pins_here {lindex $entry 3}]]
  lappend summary [list $edge [llength $pins_here] [join $layers ", "] \
    [number [lindex $pins_here 0 0]] [number [lindex $pins_here end 0]]]
}
lappend summary [list all $signal_count "" "" ""]
lappend lines [table $summary] ""

foreach edge $edges {
  if {[llength $by_edge($edge)] == 0} {
    continue
  }
  lappend lines [heading "[string totitle $edge] edge" =] ""
  set rows [list {pin direction layer "lower left (um)" "upper right (um)"}]
  foreach entry $by_edge($edge) {
    lassign $entry position name direction layer x1 y1 x2 y2
    lappend rows [list "``$name``" $direction $layer "[number $x1], [number $y1]" "[number $x2], [number $y2]"]
  }
  lappend lines [table $rows] ""
}

if {[llength $supplies] > 0} {
  lappend lines [heading "Supply pins" =] ""
  lappend lines [paragraph "The supply pins are listed from west to east, one row per shape."] ""
  set rows [list {pin layer "lower left (um)" "upper right (um)"}]
  foreach shape [lsort -real -index 2 [lsort -real -index 3 $supplies]] {
    lassign $shape name layer x1 y1 x2 y2
    lappend rows [list "``$name``" $layer "[number $x1], [number $y1]" "[number $x2], [number $y2]"]
  }
  lappend lines [table $rows] ""
}

# Write through a temporary file, so that a failed run leaves no partial table
set temporary $output.new
set writer [open $temporary w]
puts -nonewline $writer [join $lines \n]
close $writer
file rename -force $temporary $output
puts "pin table: $signal_count signal pins and [llength $supplies] supply shapes of $macro written to $output"
