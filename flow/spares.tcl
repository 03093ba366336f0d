# Spare-cell clusters, made in the placement stage after global placement (doc/plan.rst, "Spare cells")
# Reads the kinds of flow/spare_kinds.tsv and the places of flow/spare_clusters.tsv. Every cluster
# gets the kinds of the table, named spare_<cluster>_<kind>_<n>, packed into three rows at its
# place, and tie cells of its own, spare_<cluster>_tielo_<n> and spare_<cluster>_tiehi_<n>, each
# driving at most eight inputs (the fanout limit) of cells in its own row, beside them. Outputs stay open. Flip-flop clock pins
# of an "ungated" cluster go on the core clock port's net, those of a "nearest" cluster on the
# clock net of the nearest core-clock register of the unit it serves, so that they are balanced
# sinks of their neighbours' branch when the tree is built. Every spare cell,
# tie cell and tie net is dont_touch, so that no repair sizes, buffers or removes them. The cells
# are set down at legal sites, and spares_fix makes them FIRM, so that no placement or
# legalization moves them.

set spare_dir [file dirname [info script]]

proc spare_read_table {path} {
  set rows {}
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lappend rows [regexp -all -inline {\S+} $line]
  }
  close $handle
  if {[llength $rows] == 0} {
    error "spares: no rows in $path"
  }
  return $rows
}

proc spares_make {} {
  global spare_dir
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set kinds [spare_read_table $spare_dir/spare_kinds.tsv]
  set clusters [spare_read_table $::env(SPARE_CLUSTERS)]

  # Core-clock registers and their clock nets before the tree: the port's net or a clock gate's
  # output. A "nearest" cluster's flip-flops take the net of its unit's register nearest the
  # cluster, so that they join the branch of their neighbours. Only the few "ungated" clusters,
  # planned next to ungated registers, go on the port's net. With every spare flip-flop there, those
  # in the gated engine zone (up to 630 um from any ungated register) made the whole tree 0.3 ns later.
  set clock_term [$block findBTerm core_clk]
  if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} {
    error "spares: no core_clk port net"
  }
  set root_net [$clock_term getNet]
  set core_nets [dict create [$root_net getName] 1]
  foreach inst [$block getInsts] {
    if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
      set input [[$inst findITerm CLK] getNet]
      set output [[$inst findITerm GCLK] getNet]
      if {$input eq $root_net && $output ne "NULL"} {
        dict set core_nets [$output getName] 1
      }
    }
  }
  # By unit, the instance name's first level
  set registers [dict create]
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$inst getMaster] getType] eq "BLOCK"} {
      continue
    }
    if {[string match spare_* [$inst getName]] || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      continue
    }
    if {[dict exists $core_nets [[$iterm getNet] getName]]} {
      set unit [lindex [split [string map {\\ {}} [$inst getName]] .] 0]
      lassign [$inst getLocation] x y
      dict lappend registers $unit [list $x $y [$iterm getNet]]
    }
  }
  if {[dict size $registers] == 0} {
    error "spares: no core-clock registers found"
  }
  set tie_masters [dict create 0 [$db findMaster sg13g2_tielo] 1 [$db findMaster sg13g2_tiehi]]
  set tie_pins [dict create 0 L_LO 1 L_HI]
  set tie_names [dict create 0 tielo 1 tiehi]

  # Rows of the core: y -> orientation, for cells set down at a row
  set rows [dict create]
  foreach row [$block getRows] {
    dict set rows [lindex [$row getOrigin] 1] [$row getOrient]
  }
  set row_ys [lsort -integer [dict keys $rows]]
  set row_height [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]

  set made 0
  set ties 0
  set clocked [dict create ungated 0 root 0 gated 0]
  foreach entry $clusters {
    if {[llength $entry] < 6} {
      error "spares: cluster row '$entry' has no place, clock kind or unit"
    }
    lassign $entry cluster x_um y_um served clock_kind unit
    if {$clock_kind eq "ungated"} {
      set clock_net $root_net
      dict incr clocked ungated
    } elseif {$clock_kind eq "nearest"} {
      # Clock net of the unit's nearest core-clock register
      set best ""
      set best_distance 0
      set cx [expr {round($x_um * $dbu)}]
      set cy [expr {round($y_um * $dbu)}]
      foreach prefix [split $unit ,] {
        if {![dict exists $registers $prefix]} {
          continue
        }
        foreach register [dict get $registers $prefix] {
          set distance [expr {abs([lindex $register 0] - $cx) + abs([lindex $register 1] - $cy)}]
          if {$best eq "" || $distance < $best_distance} {
            set best [lindex $register 2]
            set best_distance $distance
          }
        }
      }
      if {$best eq ""} {
        error "spares: no core-clock register of $unit for cluster $cluster"
      }
      set clock_net $best
      dict incr clocked [expr {$best eq $root_net ? "root" : "gated"}]
    } else {
      error "spares: cluster $cluster has clock kind '$clock_kind', not ungated or nearest"
    }
    # Cells of the cluster in table order, each with its pins to tie, parted into three rows of
    # about equal width
    set cells {}
    set width 0
    foreach kind $kinds {
      lassign $kind name master_name count
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "spares: no master $master_name"
      }
      for {set n 0} {$n < $count} {incr n} {
        set inst [odb::dbInst_create $block $master "spare_${cluster}_${name}_$n"]
        if {$inst eq "NULL"} {
          error "spares: no new cell spare_${cluster}_${name}_$n"
        }
        set tied {}
        foreach pin [lrange $kind 3 end] {
          if {![regexp {^(\w+)=(0|1|clock)$} $pin -> pin_name value]} {
            error "spares: pin entry '$pin' of $name"
          }
          set iterm [$inst findITerm $pin_name]
          if {$iterm eq "NULL"} {
            error "spares: $master_name has no pin $pin_name"
          }
          if {$value eq "clock"} {
            $iterm connect $clock_net
          } else {
            lappend tied $iterm $value
          }
        }
        lappend cells [list $inst $tied]
        incr width [$master getWidth]
        incr made
      }
    }
    set lines {{} {} {}}
    set line 0
    set used 0
    foreach cell $cells {
      set cell_width [[[lindex $cell 0] getMaster] getWidth]
      if {$used > 0 && $used + $cell_width / 2 > ($line + 1) * $width / 3 && $line < 2} {
        incr line
      }
      lset lines $line [concat [lindex $lines $line] [list $cell]]
      incr used $cell_width
    }

    # Tie cells of each row for the row's inputs, eight at most each, each set down in the middle
    # of the cells it ties, so that every tie net stays within its row
    set tie_index [dict create 0 0 1 0]
    set placed_lines {}
    foreach cells_of_line $lines {
      set order {}
      foreach value {0 1} {
        set pins {}
        set owners {}
        foreach cell $cells_of_line {
          foreach {iterm pin_value} [lindex $cell 1] {
            if {$pin_value == $value} {
              lappend pins $iterm
              lappend owners [lindex $cell 0]
            }
          }
        }
        for {set first 0} {$first < [llength $pins]} {incr first 8} {
          set index [dict get $tie_index $value]
          dict incr tie_index $value
          set name "spare_${cluster}_[dict get $tie_names $value]_$index"
          set tie [odb::dbInst_create $block [dict get $tie_masters $value] $name]
          set net [odb::dbNet_create $block "${name}_out"]
          if {$tie eq "NULL" || $net eq "NULL"} {
            error "spares: no new tie cell or net $name"
          }
          [$tie findITerm [dict get $tie_pins $value]] connect $net
          set group [lrange $pins $first [expr {$first + 7}]]
          foreach iterm $group {
            $iterm connect $net
          }
          $net setDoNotTouch 1
          # After the middle cell of those it ties
          set group_owners [lsort -unique [lmap iterm $group {$iterm getInst}]]
          set middle [lindex $group_owners [expr {[llength $group_owners] / 2}]]
          lappend order [list $tie $middle]
          incr ties
        }
      }
      set sequence [lmap cell $cells_of_line {lindex $cell 0}]
      foreach entry $order {
        lassign $entry tie middle
        set at [lsearch -exact $sequence $middle]
        set sequence [linsert $sequence [expr {$at < 0 ? [llength $sequence] : $at + 1}] $tie]
      }
      lappend placed_lines $sequence
    }

    # Three neighbouring rows at the cluster's place, two sites between cells for the placement
    # padding of the larger cells
    set gap [expr {2 * $site}]
    set row_width 0
    foreach sequence $placed_lines {
      set line_width 0
      foreach inst $sequence {
        incr line_width [expr {[[$inst getMaster] getWidth] + $gap}]
      }
      set row_width [expr {max($row_width, $line_width)}]
    }
    set x0 [expr {((round($x_um * $dbu) - $row_width / 2) / $site) * $site}]
    # The row nearest the place is the middle one, unless the core ends there
    set middle 0
    set target [expr {round($y_um * $dbu)}]
    for {set index 0} {$index < [llength $row_ys]} {incr index} {
      if {abs([lindex $row_ys $index] - $target) < abs([lindex $row_ys $middle] - $target)} {
        set middle $index
      }
    }
    set middle [expr {min(max($middle, 1), [llength $row_ys] - 2)}]
    set line 0
    foreach sequence $placed_lines {
      set row_y [lindex $row_ys [expr {$middle - 1 + $line}]]
      set x $x0
      foreach inst $sequence {
        $inst setOrient [dict get $rows $row_y]
        $inst setLocation $x $row_y
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
        incr x [expr {[[$inst getMaster] getWidth] + $gap}]
      }
      incr line
    }
  }
  puts "spares: [llength $clusters] clusters, $made spare cells and $ties tie cells"
  puts "spares: clusters on core_clk [dict get $clocked ungated] ungated and [dict get $clocked root] by the nearest\
    register, [dict get $clocked gated] on clock gates' nets"
}

# After legalization: no later stage moves a spare
proc spares_fix {} {
  set fixed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      incr fixed
    }
  }
  puts "spares: $fixed cells FIRM"
}
