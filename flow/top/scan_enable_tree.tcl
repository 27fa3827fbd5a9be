# The top's scan-enable tree, built again after the common tree script.
#
# The common script groups loads level by level, each level in strips by
# location with the same fanout. At the top that failed sign-off's slew
# limit at SS in two ways. Its upper levels spanned half the die: a
# third-level buffer drove 21 second-level buffers spread over 158 x 316 um,
# and their inputs read up to 0.87 ns against the cells' 0.32 ns (layout R).
# And its first level took flops from both sides of a bank into one group:
# in a strip that crosses bank 0, the flops next in order of y after those
# in the channel below it stand in the band, 115 um away, and a buffer
# legalized at either end drove the other over the bank (layouts T and U,
# up to 0.45 ns). In the flow scan_en is held by case analysis in the
# functional SDC, so no repair sees these nets.
#
# Here all of that tree is taken out and built again by recursive
# bisection: a set of loads is split at the median of its longer side until
# a part has at most a level's fanout within a level's span (half-perimeter
# of the loads' box). Loads in a fenced group (the channels between the bank
# rows) are partitioned apart from all others. The first level is one
# buffer for each part of the flops and bank pins (SCAN_ENABLE_FANOUT,
# SCAN_ENABLE_LEAF_SPAN); above it, one buffer for each cluster of
# first-level buffers (SCAN_ENABLE_UPPER_FANOUT, SCAN_ENABLE_UPPER_SPAN) and
# one for each pair of parts, so that a net above the first level drives
# two buffers or one small cluster and its length halves at each level
# down. The port's net is cut by repeaters every SCAN_ENABLE_UPPER_SPAN um.
# A buffer whose loads all stand in one fenced group joins that group; any
# other is never located over a macro, a bank, a fenced region or a
# blockage, where legalization would move it far from its loads.

# boxes (dbu) where a buffer outside a fenced group can't stand: macros and
# banks with a margin, exclusive regions and placement blockages
proc se_blocked_boxes { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round(2.0 * $dbu)}]
  set boxes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  foreach region [$block getRegions] {
    if { [$region getRegionType] eq "EXCLUSIVE" } {
      foreach box [$region getBoundaries] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc se_inside { x y box } {
  lassign $box x0 y0 x1 y1
  return [expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}]
}

# a location (dbu) kept where it is if free, else moved to the nearest point
# just outside the boxes that is free and inside the core
proc se_free_location { x y } {
  set core [[ord::get_db_block] getCoreArea]
  set candidates [list [list $x $y]]
  foreach box $::se_boxes {
    lassign $box x0 y0 x1 y1
    set cx [expr {min(max($x, $x0), $x1)}]
    set cy [expr {min(max($y, $y0), $y1)}]
    lappend candidates [list [expr {$x0 - 1}] $cy] [list [expr {$x1 + 1}] $cy] \
      [list $cx [expr {$y0 - 1}]] [list $cx [expr {$y1 + 1}]]
  }
  set best ""
  foreach candidate $candidates {
    lassign $candidate px py
    if { $px < [$core xMin] || $px > [$core xMax] || $py < [$core yMin] || $py > [$core yMax] } {
      continue
    }
    set free 1
    foreach box $::se_boxes {
      if { [se_inside $px $py $box] } {
        set free 0
        break
      }
    }
    if { !$free } {
      continue
    }
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if { $best eq "" || $distance < [lindex $best 0] } {
      set best [list $distance $px $py]
    }
  }
  if { $best eq "" } {
    utl::error FLW 937 "no free place for a scan-enable buffer near $x $y"
  }
  return [lrange $best 1 2]
}

# the exclusive group that holds every cell among the instances, or "" if
# they are not all in one; banks and macros don't count
proc se_common_group { insts } {
  set groups [dict create]
  foreach inst $insts {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set group [$inst getGroup]
    if { $group eq "NULL" || [$group getRegion] eq "NULL"
         || [[$group getRegion] getRegionType] ne "EXCLUSIVE" } {
      dict set groups "" 1
    } else {
      dict set groups $group 1
    }
  }
  if { [dict size $groups] == 1 && [lindex [dict keys $groups] 0] ne "" } {
    return [lindex [dict keys $groups] 0]
  }
  return ""
}

# a point (dbu) moved into the group's region, a cell's size inside its edge
proc se_into_group { group x y } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set inset [expr {round(1.5 * $dbu)}]
  set best ""
  foreach box [[$group getRegion] getBoundaries] {
    set px [expr {min(max($x, [$box xMin] + $inset), [$box xMax] - $inset)}]
    set py [expr {min(max($y, [$box yMin] + $inset), [$box yMax] - $inset)}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if { $best eq "" || $distance < [lindex $best 0] } {
      set best [list $distance $px $py]
    }
  }
  return [lrange $best 1 2]
}

# A buffer whose loads are all in one fenced group joins it, and is marked
# as the floorplan marks the group's members, so that the repeater rules of
# region_members.tcl leave it there; legalization would otherwise push it
# out of the region to the nearest free row, which for a channel between
# the bank rows is in the band, over 100 um from its loads.
proc se_join { inst group } {
  $group addInst $inst
  if { [odb::dbBoolProperty_find $inst fenced] eq "NULL" } {
    odb::dbBoolProperty_create $inst fenced 1
  }
  incr ::se_joined
}

# a buffer in front of the pins, in the group given ("" for none)
proc se_insert { pins x y name group } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if { $group ne "" } {
    lassign [se_into_group $group $x $y] x y
  } else {
    lassign [se_free_location $x $y] x y
  }
  set buffer [insert_buffer -buffer_cell $::env(SCAN_ENABLE_BUFFER) -load_pins $pins \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name $name -net_name $name]
  if { $group ne "" } {
    se_join [[ord::get_db_block] findInst [get_full_name $buffer]] $group
  }
  incr ::se_count
  return [list [get_pins -of_objects $buffer -filter "direction == input"] $x $y]
}

# The parts of a set of items ({pin x y group}, dbu) by bisection: each
# part has at most fanout members within span um.
proc se_partition { items fanout span } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if { [llength $items] == 1
       || ([llength $items] <= $fanout && ($width + $height) / double($dbu) <= $span) } {
    return [list $items]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [se_partition [lrange $sorted 0 [expr {$half - 1}]] $fanout $span] \
    [se_partition [lrange $sorted $half end] $fanout $span]]
}

# items split by their fenced group, "" for none, and each bank pin apart
proc se_by_group { items } {
  set sets [dict create]
  foreach item $items {
    dict lappend sets [lrange $item 3 4] $item
  }
  return $sets
}

# A bank's pin counts as in a fenced group when it lies on the group's
# region: banks 2 and 3 face the channel above them with their scan_en pins,
# and a buffer outside the channel would stand in the band, 115 um away.
# A bank's scan_en gets a first-level buffer of its own, because its view
# allows 0.195 ns of transition there, against the flops' 0.32 ns: shared
# with flops, bank 0's pin took 0.206 ns at SS.
proc se_item { pin } {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set location [pin_location $pin]
  set apart ""
  if { [[$inst getMaster] isBlock] } {
    set apart [$inst getName]
    lassign $location x y
    set reach [expr {[[ord::get_db_block] getDbUnitsPerMicron]}]
    set group ""
    foreach region [[ord::get_db_block] getRegions] {
      if { [$region getRegionType] ne "EXCLUSIVE" || [llength [$region getGroups]] != 1 } {
        continue
      }
      foreach box [$region getBoundaries] {
        if { $x >= [$box xMin] - $reach && $x <= [$box xMax] + $reach
             && $y >= [$box yMin] - $reach && $y <= [$box yMax] + $reach } {
          set group [lindex [$region getGroups] 0]
        }
      }
    }
  } else {
    set group [se_common_group [list $inst]]
  }
  return [list $pin {*}$location $group $apart]
}

# one buffer for each part; returns the buffers' inputs as items
proc se_level { items fanout span prefix } {
  set result {}
  dict for {key members} [se_by_group $items] {
    set group [lindex $key 0]
    foreach part [se_partition $members $fanout $span] {
      set xs [lmap item $part { lindex $item 1 }]
      set ys [lmap item $part { lindex $item 2 }]
      set sum_x 0
      set sum_y 0
      foreach x $xs y $ys {
        incr sum_x $x
        incr sum_y $y
      }
      set count [llength $part]
      lassign [se_insert [lmap item $part { lindex $item 0 }] [expr {$sum_x / $count}] \
        [expr {$sum_y / $count}] ${prefix}_[incr ::se_index] $group] pin
      lappend result [se_item $pin]
    }
  }
  return $result
}

# a binary tree over items: returns the item of its root
proc se_pairs { items prefix } {
  if { [llength $items] == 1 } {
    return [lindex $items 0]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  set first [se_pairs [lrange $sorted 0 [expr {$half - 1}]] $prefix]
  set second [se_pairs [lrange $sorted $half end] $prefix]
  set x [expr {([lindex $first 1] + [lindex $second 1]) / 2}]
  set y [expr {([lindex $first 2] + [lindex $second 2]) / 2}]
  set group [expr {[lindex $first 3] eq [lindex $second 3] ? [lindex $first 3] : ""}]
  lassign [se_insert [list [lindex $first 0] [lindex $second 0]] $x $y ${prefix}_[incr ::se_index] $group] pin
  return [se_item $pin]
}

proc rebuild_scan_enable_tree { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set root [[$block findBTerm scan_en] getNet]

  # the common tree goes; every load is hung on the port's net again
  set old {}
  foreach inst [$block getInsts] {
    if { [string match scan_en_tree_* [$inst getName]] } {
      lappend old $inst
    }
  }
  foreach inst $old {
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        foreach load [[$iterm getNet] getITerms] {
          if { [$load isInputSignal] && ![string match scan_en_tree_* [[$load getInst] getName]] } {
            $load disconnect
            $load connect $root
          }
        }
      }
    }
  }
  foreach inst $old {
    set outputs {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        lappend outputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach net $outputs {
      odb::dbNet_destroy $net
    }
  }

  set ::se_boxes [se_blocked_boxes]
  set ::se_count 0
  set ::se_joined 0
  set ::se_index 0
  set loads [lmap pin [get_pins -of_objects [get_nets -of_objects [get_ports scan_en]] \
    -filter "direction == input"] { se_item $pin }]
  set fenced [llength [lsearch -all -not -index 3 -exact $loads ""]]
  utl::info FLW 935 "scan enable: [llength $old] buffers of the common tree taken out,\
    [llength $loads] loads, $fenced of them in fenced groups"

  set firsts [se_level $loads $::env(SCAN_ENABLE_FANOUT) $::env(SCAN_ENABLE_LEAF_SPAN) scan_en_tree_1]
  set level_one $::se_count
  set clusters [se_level $firsts $::env(SCAN_ENABLE_UPPER_FANOUT) $::env(SCAN_ENABLE_UPPER_SPAN) scan_en_tree_2]
  set roots {}
  set free {}
  dict for {group members} [se_by_group $clusters] {
    if { $group eq "" } {
      lappend free {*}$members
    } else {
      lappend roots [se_pairs $members scan_en_tree_g]
    }
  }
  lassign [se_pairs [concat $free $roots] scan_en_tree_u] head x y

  # repeaters from the tree's root to the port
  set bterm [$block findBTerm scan_en]
  set box [$bterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set step [expr {$::env(SCAN_ENABLE_UPPER_SPAN) * $dbu}]
  set distance [expr {abs($px - $x) + abs($py - $y)}]
  set repeaters [expr {int(ceil($distance / double($step))) - 1}]
  for {set k 1} {$k <= $repeaters} {incr k} {
    set fraction [expr {$k / double($repeaters + 1)}]
    set rx [expr {round($x + ($px - $x) * $fraction)}]
    set ry [expr {round($y + ($py - $y) * $fraction)}]
    lassign [se_insert [list $head] $rx $ry scan_en_tree_p_$k ""] head
  }
  utl::info FLW 936 "scan enable tree: $level_one first-level buffers, [expr {$::se_count - $level_one}] above them,\
    $repeaters of those toward the port; $::se_joined joined the fenced group of their loads"
}

rebuild_scan_enable_tree
