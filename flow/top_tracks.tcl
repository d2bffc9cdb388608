# One M7 track in three is kept free for the switch core's buses that cross the group.
# Each reserved track gets a routing obstruction of one wire width.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set layer [$tech findLayer M7]
set die [$block getDieArea]
set track_grid [$block findTrackGrid $layer]
set half_width [expr {[$layer getWidth] / 2}]
set spacing [$layer getSpacing]

set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M7"} {
        lappend straps [list [$wire xMin] [$wire xMax]]
      }
    }
  }
}

# Every third track is reserved, counted over all tracks. A track that a strap covers passes its turn to
# the next free one, so the count stays one in three.
set reserved 0
set index 0
foreach x [$track_grid getGridX] {
  incr index
  if {3 * $reserved >= $index} {
    continue
  }
  set left [expr {$x - $half_width}]
  set right [expr {$x + $half_width}]
  set clear [expr {$left >= [$die xMin] && $right <= [$die xMax]}]
  foreach strap $straps {
    lassign $strap strap_left strap_right
    if {$right + $spacing > $strap_left && $left - $spacing < $strap_right} {
      set clear 0
      break
    }
  }
  if {$clear} {
    odb::dbObstruction_create $block $layer $left [$die yMin] $right [$die yMax]
    incr reserved
  }
}
utl::info FLW 910 "reserved $reserved of $index M7 tracks for the top's buses"
