# hard placement blockage and routing obstructions over a box
proc reserve_box { box layers } {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1

  odb::dbBlockage_create $block $x0 $y0 $x1 $y1

  foreach name $layers {
    odb::dbObstruction_create $block [$tech findLayer $name] $x0 $y0 $x1 $y1
  }

  # rows are cut too, or taps and follow-pin rails would land inside
  foreach row [$block getRows] {
    set bbox [$row getBBox]
    if { [$bbox yMax] <= $y0 || [$bbox yMin] >= $y1 || [$bbox xMax] <= $x0 || [$bbox xMin] >= $x1 } {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_y [$bbox yMin]
    set row_x0 [$bbox xMin]
    set row_x1 [$bbox xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($x0 - $row_x0) / $site_width}]
    if { $west_sites > 0 } {
      odb::dbRow_create $block ${name}_west $site $row_x0 $row_y $orient HORIZONTAL \
        $west_sites $site_width
    }
    set east_x [expr {$row_x0 + (($x1 - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
    set east_sites [expr {($row_x1 - $east_x) / $site_width}]
    if { $east_sites > 0 } {
      odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL \
        $east_sites $site_width
    }
  }
}
