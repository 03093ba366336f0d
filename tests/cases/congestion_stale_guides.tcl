# Congestion margin case: the route stage's database with Metal3 guides over one gcell edge added
# to 60 nets, which the gcell grid's usage does not count, as when guides and grid come from two
# different routes. Writes stale_guides.odb, and the gcell in stale_guides.planted (the report must fail).

read_db $::env(DATABASE)
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "congestion case: $::env(DATABASE) has no gcell grid"
}
set metal3 [[$block getTech] findLayer Metal3]

# Edge of the first Metal3 guide over two gcells or more
set box ""
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set bounds [$guide getBox]
    if {[$guide getLayer] eq $metal3
        && [$grid getXIdx [expr {[$bounds xMax] - 1}]] > [$grid getXIdx [$bounds xMin]]} {
      set x [$grid getXIdx [$bounds xMin]]
      set y [$grid getYIdx [$bounds yMin]]
      set box [odb::new_Rect [lindex [$grid getGridX] $x] [lindex [$grid getGridY] $y] \
        [lindex [$grid getGridX] [expr {$x + 2}]] [lindex [$grid getGridY] [expr {$y + 1}]]]
      break
    }
  }
  if {$box ne ""} {
    break
  }
}
if {$box eq ""} {
  error "congestion case: no Metal3 guide over two gcells"
}

# The same two gcells on Metal3 for 60 more nets
set added 0
foreach net [$block getNets] {
  if {$added == 60} {
    break
  }
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getGuides]] == 0} {
    continue
  }
  odb::dbGuide_create $net $metal3 $metal3 $box 0
  incr added
}

write_db $::env(STAGE_OUT)/stale_guides.odb
set handle [open $::env(STAGE_OUT)/stale_guides.planted w]
puts $handle "Metal3 gcell ($x, $y)"
close $handle
puts "congestion case: Metal3 guides added over gcell ($x, $y) to $added nets"
