# Channel budget case: the floorplan database with the driver of one net between two units taken off
# Writes driver_removed.odb, and the net's name in driver_removed.planted (the budget must fail on the copy)

source [file dirname [info script]]/../../flow/units.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]

# First net in the database from a named cell to a named cell of another unit
set planted ""
foreach net [$block getNets] {
  set driver ""
  set load_units {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[string match _* $name]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend load_units [unit_of_name $name]
    }
  }
  if {$driver ne "" && [llength [lsearch -all -inline -not -exact $load_units [unit_of_name [[$driver getInst] getName]]]] > 0} {
    set planted $net
    break
  }
}
if {$planted eq ""} {
  error "driver removed: no net between two units"
}
puts "driver removed: [$planted getName], driven by [[$driver getInst] getName]"
$driver disconnect

write_db $::env(STAGE_OUT)/driver_removed.odb
set handle [open $::env(STAGE_OUT)/driver_removed.planted w]
puts -nonewline $handle [$planted getName]
close $handle
