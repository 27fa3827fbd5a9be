# Buffers that placement and repair add join no group, and legalization
# pushes them out of exclusive regions, so that a net into a fenced group can
# cross the fence several times. A repeater whose loads are all in one group
# belongs in it. One that a group drives, with no other group among its
# loads, belongs beside the fence.
#
# After global placement ("follow") the first kind joins its group and is
# moved to its loads. After repair ("nearest") it joins only where its
# region is nearer than any free row, and is not moved, since the repair put
# it where its timing wants it. The second kind is moved to the nearest free
# row straight across from its driver in both, so that each net leaves the
# fence once and at right angles. Joined to the lower channel's group
# instead, such repeaters drew bank 2's return paths along the channel.

proc region_group_of { inst } {
  set group [$inst getGroup]
  if { $group eq "NULL" || [$group getRegion] eq "NULL"
       || [[$group getRegion] getRegionType] ne "EXCLUSIVE" } {
    return ""
  }
  return $group
}

proc box_distance { x y box } {
  lassign $box x0 y0 x1 y1
  return [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
}

# lower-left corner for an instance nearest to a point within one of the
# boxes, with moves along x weighted
proc nearest_place { inst x y boxes x_weight } {
  set master [$inst getMaster]
  set x [expr {$x - [$master getWidth] / 2}]
  set y [expr {$y - [$master getHeight] / 2}]
  set best ""
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set new_x [expr {min(max($x, $x0), $x1 - [$master getWidth])}]
    set new_y [expr {min(max($y, $y0), $y1 - [$master getHeight])}]
    set distance [expr {$x_weight * abs($new_x - $x) + abs($new_y - $y)}]
    if { $best eq "" || $distance < [lindex $best 0] } {
      set best [list $distance $new_x $new_y]
    }
  }
  return [lrange $best 1 2]
}

proc center_of { inst } {
  set bbox [$inst getBBox]
  return [list [expr {([$bbox xMin] + [$bbox xMax]) / 2}] [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]
}

# rows outside every exclusive region, stacked into boxes
proc free_row_boxes { region_boxes } {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set bbox [$row getBBox]
    set fenced 0
    foreach region_box $region_boxes {
      lassign $region_box rx0 ry0 rx1 ry1
      if { [$bbox xMin] < $rx1 && $rx0 < [$bbox xMax] && [$bbox yMin] < $ry1 && $ry0 < [$bbox yMax] } {
        set fenced 1
      }
    }
    if { !$fenced } {
      lappend rows [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    }
  }
  set stacked {}
  foreach box [lsort -integer -index 1 [lsort -integer -index 2 [lsort -integer -index 0 $rows]]] {
    set last [lindex $stacked end]
    if { $last ne "" && [lindex $last 0] == [lindex $box 0] && [lindex $last 2] == [lindex $box 2]
         && [lindex $last 3] == [lindex $box 1] } {
      lset stacked end 3 [lindex $box 3]
    } else {
      lappend stacked $box
    }
  }
  return $stacked
}

proc join_region_groups { mode } {
  set block [ord::get_db_block]
  set boxes [dict create]
  set all_boxes {}
  foreach region [$block getRegions] {
    if { [$region getRegionType] ne "EXCLUSIVE" } {
      continue
    }
    foreach group [$region getGroups] {
      foreach box [$region getBoundaries] {
        dict lappend boxes [$group getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend all_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if { [dict size $boxes] == 0 } {
    return
  }
  set free_boxes [free_row_boxes $all_boxes]

  # every repeater that the floorplan did not fence is judged again, since
  # repair changes the loads of those that joined before
  set repeaters {}
  foreach inst [$block getInsts] {
    if { ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] || [$inst isFixed]
         || [odb::dbBoolProperty_find $inst fenced] ne "NULL" } {
      continue
    }
    if { [$inst getGroup] ne "NULL" } {
      [$inst getGroup] removeInst $inst
    }
    lappend repeaters $inst
  }

  set joined {}
  set exits {}
  set changed 1
  while { $changed } {
    set changed 0
    set waiting {}
    foreach inst $repeaters {
      set driver ""
      set driver_group ""
      set loads {}
      set load_groups [dict create]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net eq "NULL" || !([$iterm isInputSignal] || [$iterm isOutputSignal]) } {
          continue
        }
        foreach other [$net getITerms] {
          if { [$other getInst] eq $inst } {
            continue
          }
          if { [$iterm isInputSignal] && [$other isOutputSignal] } {
            set driver [$other getInst]
            set driver_group [region_group_of $driver]
          } elseif { [$iterm isOutputSignal] && [$other isInputSignal] } {
            lappend loads [$other getInst]
            dict set load_groups [region_group_of [$other getInst]] 1
          }
        }
        if { [$iterm isOutputSignal] && [llength [$net getBTerms]] > 0 } {
          dict set load_groups "" 1
        }
      }
      set groups [dict keys $load_groups]
      set fenced [lsearch -all -inline -not -exact $groups ""]
      set target ""
      set side loads
      if { [llength $groups] == 1 && [llength $fenced] == 1 } {
        set target [lindex $fenced 0]
      } elseif { $driver_group ne "" && ([llength $fenced] == 0 || $fenced eq [list $driver_group]) } {
        set target $driver_group
        set side driver
      }
      if { $target ne "" && $mode eq "nearest" } {
        lassign [center_of $inst] x y
        set inside [lmap box [dict get $boxes [$target getName]] { box_distance $x $y $box }]
        set outside [lmap box $free_boxes { box_distance $x $y $box }]
        if { [tcl::mathfunc::min {*}$inside] > [tcl::mathfunc::min {*}$outside] } {
          set target ""
        }
      }
      if { $target eq "" } {
        lappend waiting $inst
        continue
      }
      set changed 1
      if { $side eq "driver" } {
        lappend exits [list $inst $driver]
        continue
      }
      $target addInst $inst
      lappend joined [list $inst $loads]
    }
    set repeaters $waiting
  }
  # Joined ones are moved in the order they joined, so that a repeater
  # that drives another follows it to its final place.
  if { $mode ne "follow" } {
    set joined_moves {}
  } else {
    set joined_moves $joined
  }
  foreach entry $joined_moves {
    lassign $entry inst loads
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign [center_of $load] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $loads]
    $inst setLocation {*}[nearest_place $inst [expr {$sum_x / $count}] [expr {$sum_y / $count}] \
      [dict get $boxes [[$inst getGroup] getName]] 1]
  }

  # straight across from the driver: moves along the fence cost more
  foreach entry $exits {
    lassign $entry inst driver
    $inst setLocation {*}[nearest_place $inst {*}[center_of $driver] $free_boxes 4]
  }
  utl::info FLW 951 "[llength $joined] repeaters joined the groups of fenced regions,\
    [llength $exits] stand outside across from their drivers"
}
