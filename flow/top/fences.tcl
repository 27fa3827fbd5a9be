set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_register { inst } {
  return [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]
}

proc is_logic { inst } {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE" && ![is_register $inst]}]
}

proc is_repeater { inst } {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc output_nets { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc input_nets { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL"
         && [[$iterm getMTerm] getName] ni {CLK SI SE} } {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

proc loads_of { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

# bank outlines at their planned origins, which the macro step keeps to
# within a track
set outlines [dict create]
foreach {name x y orient} $::env(BANK_ORIGINS) {
  set master [[$block findInst $name] getMaster]
  dict set outlines $name [list $x $y [expr {$x + [$master getWidth] / double($dbu)}] \
    [expr {$y + [$master getHeight] / double($dbu)}]]
}

# Edge registers of a bank: those that drive its inputs or take its
# outputs, through repeaters at most. Nets of ports (clock, scan, test) are
# left out.
set edge_registers [dict create]
dict for {name outline} $outlines {
  set bank [$block findInst $name]
  set found {}
  foreach iterm [$bank getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [llength [$net getBTerms]] > 0 } {
      continue
    }
    set pending [list $net]
    while { [llength $pending] > 0 } {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if { [$iterm isInputSignal] } {
        set others [list [driver_of $net]]
      } else {
        set others [loads_of $net]
      }
      foreach other $others {
        if { $other eq "" || $other eq $bank } {
          continue
        }
        if { [is_register $other] } {
          dict set found $other 1
        } elseif { [is_repeater $other] } {
          lappend pending {*}[expr {[$iterm isInputSignal] ? [input_nets $other] : [output_nets $other]}]
        }
      }
    }
  }
  dict set edge_registers $name $found
}

# the channel north of a bank, where another bank stands over it
set channels [dict create]
dict for {name outline} $outlines {
  lassign $outline x0 y0 x1 y1
  dict for {other other_outline} $outlines {
    lassign $other_outline ox0 oy0 ox1 oy1
    if { $oy0 > $y1 && $ox0 < $x1 && $x0 < $ox1 } {
      dict set channels $name [list $x0 $y1 $x1 $oy0]
    }
  }
}

# A group holds the edge registers of its bank. The return select's first
# stage stays out and is placed in the band: from the channel under the
# band, its wires to the band's east end ran along the channel before they
# rose, and crowded it to 133% of its tracks.
set member_of [dict create]
dict for {name box} $channels {
  dict for {inst one} [dict get $edge_registers $name] {
    dict set member_of $inst $name
  }
}

# clock gates whose every load is in one group
foreach inst [$block getInsts] {
  if { ![string match "ICG*" [[$inst getMaster] getName]] } {
    continue
  }
  set groups [dict create]
  foreach net [output_nets $inst] {
    foreach load [loads_of $net] {
      dict set groups [expr {[dict exists $member_of $load] ? [dict get $member_of $load] : ""}] 1
    }
  }
  if { [dict size $groups] == 1 && [lindex [dict keys $groups] 0] ne "" } {
    dict set member_of $inst [lindex [dict keys $groups] 0]
  }
}

# Logic between a group's registers and its bank's pins: every output
# load is in the group or on the bank, and some input comes from them.
dict for {name box} $channels {
  set bank [$block findInst $name]
  set inside [dict create $bank 1]
  dict for {inst group} $member_of {
    if { $group eq $name } {
      dict set inside $inst 1
    }
  }
  set candidates [dict create]
  set pending {}
  foreach inst [dict keys $inside] {
    lappend pending {*}[input_nets $inst]
  }
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver [driver_of $net]
    if { $driver eq "" || ![is_logic $driver] || [dict exists $candidates $driver]
         || [dict exists $member_of $driver] } {
      continue
    }
    set enclosed 1
    foreach out [output_nets $driver] {
      if { [llength [$out getBTerms]] > 0 } {
        set enclosed 0
      }
      foreach load [loads_of $out] {
        if { ![dict exists $inside $load] && ![dict exists $candidates $load] } {
          set enclosed 0
        }
      }
    }
    if { $enclosed } {
      dict set candidates $driver 1
      lappend pending {*}[input_nets $driver]
    }
  }
  set pending {}
  foreach inst [dict keys $inside] {
    lappend pending {*}[output_nets $inst]
  }
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [loads_of $net] {
      if { [dict exists $candidates $load] && ![dict exists $member_of $load] } {
        dict set member_of $load $name
        lappend pending {*}[output_nets $load]
      }
    }
  }
}

# one exclusive region over each channel, holding its bank's group
dict for {name box} $channels {
  lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
  set region [odb::dbRegion_create $block channel_$name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region channel_$name]
  set count 0
  set registers 0
  dict for {inst group_name} $member_of {
    if { $group_name eq $name } {
      $group addInst $inst
      odb::dbBoolProperty_create $inst fenced 1
      incr count
      incr registers [is_register $inst]
    }
  }
  utl::info FLW 941 [format "region channel_%s at %s: %d cells, %d of them registers and clock gates" \
    $name $box $count $registers]
}

# The north-south channel takes no cells, so that it stays free for the
# clock trunk and for wires. Buffers that repair would put there are
# legalized into the band or, where they join a group, into a channel
# region, and their nets then cross the banks on M7 straight down.
set west_edge 0
set east_edge [expr {[[$block getDieArea] xMax] / double($dbu)}]
set north_edge 0
set center [expr {$east_edge / 2}]
dict for {name outline} $outlines {
  lassign $outline x0 y0 x1 y1
  if { $x1 <= $center } {
    set west_edge [expr {max($west_edge, $x1)}]
  } else {
    set east_edge [expr {min($east_edge, $x0)}]
  }
  set north_edge [expr {max($north_edge, $y1)}]
}
set core [$block getCoreArea]
reserve_box [list $west_edge [expr {[$core yMin] / double($dbu)}] $east_edge $north_edge] {}
utl::info FLW 942 [format "placement blockage and no rows over the north-south channel, x %.3f to %.3f, up to y %.3f" \
  $west_edge $east_edge $north_edge]

# Where the north-south channel crosses the channel between the rows, the
# horizontal layers are closed over the crossing's east half. Wires between
# the two halves of that channel then rise over the banks on M7 and cross
# in the band, which has room for them, and placement and repair lead their
# estimates the same way. Open, the crossing took 381 such nets, and 9,024
# tracks of the channel went over capacity around it. Closing the whole
# north-south channel below the band as well crowded the corners of banks 2
# and 3 further (6,795 tracks over at global route against 448). Closed
# over its whole width, the crossing left bank 2's return wires no way into
# the north-south channel but a turn at bank 0's south-east corner, which
# went to 311% of capacity; with the west half open they enter the channel
# along its foot.
set rows_north 0
set rows_south 1e9
dict for {name outline} $outlines {
  lassign $outline x0 y0 x1 y1
  set rows_north [expr {max($rows_north, $y0)}]
  set rows_south [expr {min($rows_south, $y1)}]
}
set tech [[ord::get_db] getTech]
foreach layer_name {M2 M4 M6} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] \
    [expr {round(($east_edge + $west_edge) / 2 * $dbu)}] [expr {round($rows_south * $dbu)}] \
    [expr {round($east_edge * $dbu)}] [expr {round($rows_north * $dbu)}]
}
utl::info FLW 943 [format "horizontal layers closed where the channels cross, x %.3f to %.3f, y %.3f to %.3f" \
  [expr {($east_edge + $west_edge) / 2}] $east_edge $rows_south $rows_north]
