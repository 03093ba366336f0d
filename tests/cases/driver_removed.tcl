# Channel budget case: the floorplan database with the driver of one net between two units taken off
# Writes driver_removed.odb, and the net's name in driver_removed.planted (the budget must fail on the copy)

source [file dirname [info script]]/../../flow/units.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]

# First net in the database from a named cell to named cells of another unit. A net with a
# synthesis cell among its loads is passed over, since that cell would then belong to no unit and
# stop the budget before it reports the net.
set planted ""
foreach net [$block getNets] {
  set driver ""
  set load_units {}
  set unnamed 0
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[string match _* $name]} {
      set unnamed 1
      break
    }
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend load_units [unit_of_name $name]
    }
  }
  if {!$unnamed && $driver ne "" && [llength [lsearch -all -inline -not -exact $load_units [unit_of_name [[$driver getInst] getName]]]] > 0} {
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
