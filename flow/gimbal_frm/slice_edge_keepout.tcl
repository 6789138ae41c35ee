# SLICE EDGE KEEP-OUT
# Under each slice the rows end 1.152 um short of its south edge, and M2 runs in that strip. A via from the
# strip's top M2 track (y = 7.605 um) lands on M3 13 nm under the slice's M3 obstruction, against a spacing
# of 18 nm, and the base's detailed route of runs T31, T33 and T34 held such a marker to its last iteration.
# M3 is obstructed in the strip between each slice and its nearest rows, south and north, so that the router
# puts no via there. It is not part of the flow: on run T34b, added to T34's global route ahead of the detailed
# route, it left 548 violations after 9 iterations where T34's base had 56, most of them M3 shorts in the
# strips, which the global route's guides still cross.
set block [ord::get_db_block]
set m3 [[ord::get_db_tech] findLayer M3]
set keepouts 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "frm_slice"} {
    continue
  }
  set box [$inst getBBox]
  set below [$box yMin]
  set above [$box yMax]
  set row_top 0
  set row_bottom [[$block getDieArea] yMax]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
      continue
    }
    if {[$row_box yMax] <= $below && [$row_box yMax] > $row_top} {
      set row_top [$row_box yMax]
    }
    if {[$row_box yMin] >= $above && [$row_box yMin] < $row_bottom} {
      set row_bottom [$row_box yMin]
    }
  }
  if {$row_top > 0 && $row_top < $below} {
    odb::dbObstruction_create $block $m3 [$box xMin] $row_top [$box xMax] $below
    incr keepouts
  }
  if {$row_bottom < [[$block getDieArea] yMax] && $row_bottom > $above} {
    odb::dbObstruction_create $block $m3 [$box xMin] $above [$box xMax] $row_bottom
    incr keepouts
  }
}
utl::info FLW 1133 "$keepouts M3 keep-outs between the slices and their nearest rows"
