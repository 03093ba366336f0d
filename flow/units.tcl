# Units of the block's cells, as the floorplan's regions take them (doc/plan.rst, "Floorplan")
#
# A named cell belongs to the unit of its instance name: the first level of the hierarchy, except
# in the candidate accumulation, whose slice logic (gen_slice[i]) and table macros (u_table_ai,
# u_table_bi) make slice i, and whose shared read and add stages make "accum_shared". An unnamed
# cell (synthesis names it _N_) joins the unit of the first named register or macro that it feeds,
# found breadth-first backwards from the named cells; a cell that feeds none is "other".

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
    return accum_shared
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

# Dictionary of instance name to unit for every instance of the block
proc units_assign {block} {
  set owner [dict create]
  set frontier {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match _* $name] && ![string match spare_* $name]} {
      dict set owner $name [unit_of_name $name]
      lappend frontier $inst
    }
  }
  while {[llength $frontier] > 0} {
    set next {}
    foreach inst $frontier {
      set unit [dict get $owner [$inst getName]]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal]} {
            set source [$driver getInst]
            set source_name [$source getName]
            if {![dict exists $owner $source_name]} {
              dict set owner $source_name $unit
              lappend next $source
            }
          }
        }
      }
    }
    set frontier $next
  }
  # Cells that feed no named register or macro (drivers of output ports, tie cells) join the unit
  # of the first owned cell that drives one of their inputs, forwards
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[dict exists $owner [$inst getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} {
          continue
        }
        foreach driver [$net getITerms] {
          set source_name [[$driver getInst] getName]
          if {[$driver isOutputSignal] && [dict exists $owner $source_name]} {
            dict set owner [$inst getName] [dict get $owner $source_name]
            set changed 1
            break
          }
        }
        if {[dict exists $owner [$inst getName]]} {
          break
        }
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
