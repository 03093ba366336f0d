# Gcell edges near their capacity on the global routes in memory, by routing layer

# The gcell grid holds, per layer and gcell, the tracks of the edge to the next gcell along the
# layer's direction (capacity) and the tracks taken there (usage). That usage counts the tracks
# lost to blockages and layer adjustments as well as the wires, so we count the wires from the
# route guides, and the capacity that the router routes against is the tracks less that loss.
# The router counts a net with a non-default rule (the clock tree's wide spacing) as three tracks
# on every layer, as measured on the global routes of layout r78.
proc report_congestion_margin {file {share 0.9}} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "congestion margin: the block has no gcell grid"
  }
  set columns [llength [$grid getGridX]]
  set rows [llength [$grid getGridY]]
  if {$columns < 2 || $rows < 2} {
    error "congestion margin: gcell grid of $columns x $rows"
  }

  # Routing layers and the grid's figures
  set layers {}
  foreach layer [[$block getTech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < [$block getMinRoutingLayer]
        || [$layer getRoutingLevel] > [$block getMaxRoutingLayer]} {
      continue
    }
    set name [$layer getName]
    lappend layers $name
    set direction($name) [expr {[$layer getDirection] eq "HORIZONTAL" ? "horizontal" : "vertical"}]
    set tracks($name) {}
    set taken($name) {}
    for {set x 0} {$x < $columns} {incr x} {
      for {set y 0} {$y < $rows} {incr y} {
        lappend tracks($name) [$grid getCapacity $layer $x $y]
        lappend taken($name) [$grid getUsage $layer $x $y]
      }
    }
    set wires($name) [lrepeat [expr {$columns * $rows}] 0]
  }
  if {$layers eq ""} {
    error "congestion margin: no routing layers between levels [$block getMinRoutingLayer] and [$block getMaxRoutingLayer]"
  }

  # Wires by edge from the guides, each net once per edge
  set guides 0
  foreach net [$block getNets] {
    set weight [expr {[$net getNonDefaultRule] eq "NULL" ? 1 : 3}]
    set crossed [dict create]
    foreach guide [$net getGuides] {
      incr guides
      set name [[$guide getLayer] getName]
      if {![info exists direction($name)]} {
        error "congestion margin: net [$net getName] has a guide on $name, outside the routing layers"
      }
      set box [$guide getBox]
      set left [$grid getXIdx [$box xMin]]
      set right [$grid getXIdx [expr {[$box xMax] - 1}]]
      set bottom [$grid getYIdx [$box yMin]]
      set top [$grid getYIdx [expr {[$box yMax] - 1}]]
      if {$direction($name) eq "horizontal"} {
        incr right -1
      } else {
        incr top -1
      }
      for {set x $left} {$x <= $right} {incr x} {
        for {set y $bottom} {$y <= $top} {incr y} {
          set index [expr {$x * $rows + $y}]
          if {![dict exists $crossed $name,$index]} {
            dict set crossed $name,$index 1
            lset wires($name) $index [expr {[lindex $wires($name) $index] + $weight}]
          }
        }
      }
    }
  }
  if {$guides == 0} {
    error "congestion margin: no net has route guides"
  }

  # Edges by layer
  set layer_overs {}
  foreach name $layers {
    set along $direction($name)
    set last_column [expr {$along eq "horizontal" ? $columns - 2 : $columns - 1}]
    set last_row [expr {$along eq "horizontal" ? $rows - 1 : $rows - 2}]
    if {![info exists sum_capacity($along)]} {
      set sum_capacity($along) [lrepeat [expr {$columns * $rows}] 0]
      set sum_usage($along) [lrepeat [expr {$columns * $rows}] 0]
    }
    for {set x 0} {$x <= $last_column} {incr x} {
      for {set y 0} {$y <= $last_row} {incr y} {
        set index [expr {$x * $rows + $y}]
        set usage [lindex $wires($name) $index]
        set loss [expr {[lindex $taken($name) $index] - $usage}]
        if {$loss < 0} {
          error "congestion margin: $name gcell ($x, $y) has $usage tracks of guides against a usage of [lindex $taken($name) $index] in the grid"
        }
        set capacity [expr {[lindex $tracks($name) $index] - $loss}]
        set counted($along,$index) 1
        lset sum_capacity($along) $index [expr {[lindex $sum_capacity($along) $index] + $capacity}]
        lset sum_usage($along) $index [expr {[lindex $sum_usage($along) $index] + $usage}]
        count_margin_edge $name $capacity $usage $share
        if {$usage > $capacity} {
          lappend layer_overs [list $name $x $y $usage $capacity]
        }
      }
    }
  }

  # Edges by direction, the layers' capacity and usage added as the router's congestion report does
  set fullest {}
  foreach key [array names counted] {
    lassign [split $key ,] along index
    set capacity [lindex $sum_capacity($along) $index]
    set usage [lindex $sum_usage($along) $index]
    if {[count_margin_edge $along $capacity $usage $share] && $capacity > 0} {
      lappend fullest [list [expr {double($usage) / $capacity}] $usage $along $index $capacity]
    }
  }

  # Table
  set percent [format %.0f [expr {$share * 100}]]
  set handle [open $file w]
  puts $handle "Gcell edges at $percent% of their capacity or more on the global routes"
  puts $handle "Capacity in tracks after blockages and layer adjustments, usage in tracks of the route guides"
  puts $handle ""
  puts $handle [format "%-10s  %-10s  %7s  %7s  %7s  %7s  %9s" layer direction edges ">=$percent%" ">=100%" over "max usage"]
  set table {}
  foreach name $layers {
    lappend table [list $name $direction($name) $name]
  }
  foreach along {horizontal vertical} {
    if {[info exists sum_capacity($along)]} {
      lappend table [list all $along $along]
    }
  }
  foreach line $table {
    lassign $line label along key
    puts $handle [format "%-10s  %-10s  %7d  %7d  %7d  %7d  %9.2f" $label $along \
      $edges($key) $near($key) $full($key) $over($key) $ratio($key)]
  }
  foreach line $table {
    lassign $line label along key
    if {$bare($key) > 0} {
      puts $handle "$label $along: $bare($key) edges with wires and no capacity left, counted as over"
    }
  }

  # Locations, lower left corner of the gcell in um
  set units [$block getDbUnitsPerMicron]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  puts $handle "\nEdges over their capacity on one layer"
  if {$layer_overs eq ""} {
    puts $handle "  none"
  }
  foreach edge $layer_overs {
    lassign $edge name x y usage capacity
    puts $handle [format "  %-8s  (%.1f, %.1f)  %g of %g tracks" $name \
      [expr {[lindex $grid_x $x] / double($units)}] [expr {[lindex $grid_y $y] / double($units)}] $usage $capacity]
  }
  puts $handle "\nFullest edges over all layers of a direction"
  foreach edge [lrange [lsort -real -decreasing -index 0 [lsort -real -decreasing -index 1 $fullest]] 0 19] {
    lassign $edge fill usage along index capacity
    set x [expr {$index / $rows}]
    set y [expr {$index % $rows}]
    puts $handle [format "  %-10s  (%.1f, %.1f)  %g of %g tracks" $along \
      [expr {[lindex $grid_x $x] / double($units)}] [expr {[lindex $grid_y $y] / double($units)}] $usage $capacity]
  }
  close $handle

  set summary {}
  foreach line $table {
    lassign $line label along key
    lappend summary "[expr {$label eq "all" ? $along : $label}] $near($key)"
  }
  puts "congestion margin: gcell edges at $percent% of capacity or more, [join $summary {, }]; see $file"
}

# Counts one edge under key in the caller's tables; returns 1 if it is at the share or above
proc count_margin_edge {key capacity usage share} {
  upvar edges edges near near full full over over bare bare ratio ratio
  if {![info exists edges($key)]} {
    lassign {0 0 0 0 0 0.0} edges($key) near($key) full($key) over($key) bare($key) ratio($key)
  }
  if {$capacity <= 0 && $usage == 0} {
    return 0
  }
  incr edges($key)
  if {$capacity <= 0} {
    incr bare($key)
    incr near($key)
    incr full($key)
    incr over($key)
    return 1
  }
  set ratio($key) [expr {max($ratio($key), double($usage) / $capacity)}]
  if {$usage < $share * $capacity} {
    return 0
  }
  incr near($key)
  if {$usage >= $capacity} {
    incr full($key)
  }
  if {$usage > $capacity} {
    incr over($key)
  }
  return 1
}
