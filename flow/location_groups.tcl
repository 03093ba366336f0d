# Groups of nearby pins for the reset tree and the tie cells

proc iterm_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Groups of at most $size sinks, each a list of {iterm x y}
proc split_sinks {sinks size} {
  if {[llength $sinks] <= $size} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]

  # Halves that are whole multiples of the group size, so that groups come out full
  set groups [expr {([llength $sorted] + $size - 1) / $size}]
  set half [expr {($groups / 2) * $size}]
  return [concat [split_sinks [lrange $sorted 0 $half-1] $size] [split_sinks [lrange $sorted $half end] $size]]
}
