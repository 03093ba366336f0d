# Units of the block's cells, as the floorplan's regions take them (doc/plan.rst, "Floorplan")
#
# A named cell belongs to the unit of its instance name: the first level of the hierarchy, except
# in the candidate accumulation, whose slice logic (gen_slice[i]) and table macros (u_table_ai,
# u_table_bi) make slice i. The accumulation's read and add stages carry each sum's terms to the
# slice that holds the sum, so their registers are not named into a unit and go by connection,
# like the cells that synthesis names _N_ and the cells that the flow adds (buffers, tree and tie
# cells). Spare cells feed nothing, so they take the unit that their cluster serves in the spare
# table, where one is given.

proc unit_of_name {name} {
  set name [string map {\\ {}} $name]
  set parts [split $name .]
  set top [lindex $parts 0]
  if {$top eq "u_cand_accum"} {
    set second [lindex $parts 1]
    if {[regexp {^gen_slice\[(\d+)\]} $second -> slice]} {
      return accum_s$slice
    }
    if {[regexp {^u_table_[ab](\d+)} $second -> slice]} {
      return accum_s$slice
    }
    return ""
  }
  if {[regexp {^gen_engine\[(\d+)\]} $top -> engine]} {
    return engine$engine
  }
  switch -- $top {
    u_seg_in - u_seg_fit { return seg }
    u_map_link { return map }
    u_refit_drain { return drain }
    u_trk_out { return trk_out }
    u_ahb_regs - u_cdc_cfg - u_cdc_stat - u_core_reset_sync - u_fabric_reset_sync { return ahb }
  }
  if {[string match u_*reset* $top] || [string match u_sync* $top]} {
    return ahb
  }
  return other
}

# Dictionary of instance name to unit for every instance of the block; spare_table is the spare
# clusters' table (flow/spare_clusters.tsv) or empty
proc units_assign {block {spare_table ""}} {
  # Seeds: named cells, by name
  set units {}
  set seed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match _* $name] && ![string match spare_* $name]} {
      set unit [unit_of_name $name]
      if {$unit ni {"" other}} {
        dict set seed $name $unit
        if {$unit ni $units} {
          lappend units $unit
        }
      }
    }
  }
  set bit [dict create]
  foreach unit $units {
    dict set bit $unit [expr {1 << [lsearch $units $unit]}]
  }

  # Every other cell: the units of the named cells that it feeds, through any other cells
  set loads [dict create]
  set drivers [dict create]
  set seed_drivers [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $seed $name]} {
      set driver_names {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} {
          continue
        }
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            lappend driver_names [[$other getInst] getName]
          }
        }
      }
      dict set seed_drivers $name $driver_names
      continue
    }
    set load_names {}
    set driver_names {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {$other_name eq $name} {
          continue
        }
        if {[$iterm isOutputSignal] && [$other isInputSignal]} {
          lappend load_names $other_name
        } elseif {[$iterm isInputSignal] && [$other isOutputSignal]} {
          lappend driver_names $other_name
        }
      }
    }
    dict set loads $name $load_names
    dict set drivers $name $driver_names
  }
  set fed [dict create]
  dict for {name load_names} $loads {
    dict set fed $name 0
  }
  set changed 1
  while {$changed} {
    set changed 0
    dict for {name load_names} $loads {
      set mask [dict get $fed $name]
      foreach load $load_names {
        if {[dict exists $seed $load]} {
          set mask [expr {$mask | [dict get $bit [dict get $seed $load]]}]
        } else {
          set mask [expr {$mask | [dict get $fed $load]}]
        }
      }
      if {$mask != [dict get $fed $name]} {
        dict set fed $name $mask
        set changed 1
      }
    }
  }

  # Each other cell joins the unit of the first named cell that it feeds, found breadth-first
  # backwards from the named cells, and one that feeds none the unit of the first owned cell that
  # drives it. The exception is the drain's distribution to the engines: synthesis shares decode
  # logic between the five engines, and a cell that feeds more than one engine joins the drain,
  # so that it sits between the drain and all five rather than inside one engine's region.
  set owner $seed
  set frontier [dict keys $seed]
  while {[llength $frontier] > 0} {
    set next {}
    foreach name $frontier {
      set unit [dict get $owner $name]
      foreach driver [expr {[dict exists $drivers $name] ? [dict get $drivers $name] : [dict get $seed_drivers $name]}] {
        if {![dict exists $owner $driver]} {
          dict set owner $driver $unit
          lappend next $driver
        }
      }
    }
    set frontier $next
  }
  set changed 1
  while {$changed} {
    set changed 0
    dict for {name driver_names} $drivers {
      if {[dict exists $owner $name]} {
        continue
      }
      foreach driver $driver_names {
        if {[dict exists $owner $driver]} {
          dict set owner $name [dict get $owner $driver]
          set changed 1
          break
        }
      }
    }
  }
  set engine_mask 0
  foreach unit $units {
    if {[string match engine* $unit]} {
      set engine_mask [expr {$engine_mask | [dict get $bit $unit]}]
    }
  }
  dict for {name mask} $fed {
    set engines [expr {$mask & $engine_mask}]
    if {$engines != 0 && ($engines & ($engines - 1)) != 0 && [dict exists $bit drain]} {
      dict set owner $name drain
    }
  }
  # Spare cells by their cluster's row in the table
  if {$spare_table ne ""} {
    set served [dict create]
    set handle [open $spare_table]
    while {[gets $handle line] >= 0} {
      set fields [regexp -all -inline {\S+} $line]
      if {[llength $fields] >= 6 && [string index [lindex $fields 0] 0] ne "#"} {
        dict set served [lindex $fields 0] [unit_of_name [lindex [split [lindex $fields 5] ,] 0]]
      }
    }
    close $handle
    foreach inst [$block getInsts] {
      if {[regexp {^spare_(c\d+)_} [$inst getName] -> cluster] && [dict exists $served $cluster]} {
        dict set owner [$inst getName] [dict get $served $cluster]
      }
    }
  }

  foreach inst [$block getInsts] {
    if {![dict exists $owner [$inst getName]]} {
      dict set owner [$inst getName] other
    }
  }
  return $owner
}
