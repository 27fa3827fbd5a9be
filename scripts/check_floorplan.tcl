set failures 0

proc verdict { ok name detail } {
  global failures
  if { $ok } {
    puts "PASS  $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    incr failures
  }
}

proc um { value } {
  global dbu_per_um
  if { ![info exists dbu_per_um] } {
    set dbu_per_um [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  }
  return [expr {$value / $dbu_per_um}]
}

proc box_um { box } {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlap { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc area { box } {
  lassign $box x0 y0 x1 y1
  return [expr {($x1 - $x0) * ($y1 - $y0)}]
}

proc matches_any { name patterns } {
  foreach pattern $patterns {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

proc layer_index { name } {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

# a point of a master, in the die frame of a placed instance
proc to_die { inst x y } {
  set master [$inst getMaster]
  set width [um [$master getWidth]]
  set height [um [$master getHeight]]
  lassign [box_um [$inst getBBox]] x0 y0
  switch [$inst getOrient] {
    R0 { return [list [expr {$x0 + $x}] [expr {$y0 + $y}]] }
    MY { return [list [expr {$x0 + $width - $x}] [expr {$y0 + $y}]] }
    MX { return [list [expr {$x0 + $x}] [expr {$y0 + $height - $y}]] }
    R180 { return [list [expr {$x0 + $width - $x}] [expr {$y0 + $height - $y}]] }
    R90 { return [list [expr {$x0 + $height - $y}] [expr {$y0 + $x}]] }
    R270 { return [list [expr {$x0 + $y}] [expr {$y0 + $width - $x}]] }
    MXR90 { return [list [expr {$x0 + $y}] [expr {$y0 + $x}]] }
    MYR90 { return [list [expr {$x0 + $height - $y}] [expr {$y0 + $width - $x}]] }
  }
}

proc box_to_die { inst box } {
  lassign $box x0 y0 x1 y1
  lassign [to_die $inst $x0 $y0] ax ay
  lassign [to_die $inst $x1 $y1] bx by
  return [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
}

# side of a box on the die edge, or "inside"
proc side_of { box die } {
  lassign $box x0 y0 x1 y1
  lassign $die dx0 dy0 dx1 dy1
  set tolerance 0.001
  if { abs($y1 - $dy1) < $tolerance } { return north }
  if { abs($y0 - $dy0) < $tolerance } { return south }
  if { abs($x0 - $dx0) < $tolerance } { return west }
  if { abs($x1 - $dx1) < $tolerance } { return east }
  return inside
}

# edge of a macro that holds its signal pins, in the die frame
proc pin_edge { inst } {
  set master [$inst getMaster]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ne "SIGNAL" } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        lassign [box_to_die $inst [box_um $geometry]] x0 y0 x1 y1
        set sum_x [expr {$sum_x + ($x0 + $x1) / 2}]
        set sum_y [expr {$sum_y + ($y0 + $y1) / 2}]
        incr count
      }
    }
  }
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set distances [list west [expr {$x - $x0}] east [expr {$x1 - $x}] \
    south [expr {$y - $y0}] north [expr {$y1 - $y}]]
  set best ""
  foreach {side distance} $distances {
    if { $best eq "" || $distance < $best_distance } {
      set best $side
      set best_distance $distance
    }
  }
  return $best
}

proc strip_in_front { box side depth } {
  lassign $box x0 y0 x1 y1
  switch $side {
    west { return [list [expr {$x0 - $depth}] $y0 $x0 $y1] }
    east { return [list $x1 $y0 [expr {$x1 + $depth}] $y1] }
    south { return [list $x0 [expr {$y0 - $depth}] $x1 $y0] }
    north { return [list $x0 $y1 $x1 [expr {$y1 + $depth}]] }
  }
}

proc inside { inner outer } {
  lassign $inner ax0 ay0 ax1 ay1
  lassign $outer bx0 by0 bx1 by1
  set tolerance 0.001
  return [expr {$ax0 >= $bx0 - $tolerance && $ay0 >= $by0 - $tolerance
    && $ax1 <= $bx1 + $tolerance && $ay1 <= $by1 + $tolerance}]
}

# is every point of a box, on a fine grid, inside one of the rectangles
proc covered { box rects } {
  lassign $box x0 y0 x1 y1
  set step 0.25
  for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {set x [expr {$x + $step}]} {
    for {set y [expr {$y0 + $step / 2}]} {$y < $y1} {set y [expr {$y + $step}]} {
      set hit 0
      foreach rect $rects {
        lassign $rect rx0 ry0 rx1 ry1
        if { $x >= $rx0 && $x <= $rx1 && $y >= $ry0 && $y <= $ry1 } {
          set hit 1
          break
        }
      }
      if { !$hit } {
        return 0
      }
    }
  }
  return 1
}

proc is_buffer { inst } {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc is_scan_flop { inst } {
  return [string match "SDF*" [[$inst getMaster] getName]]
}

# the routed shapes of a net, each as {layers box}; a via names both layers
proc wire_shapes { net } {
  global shape_cache
  if { [info exists shape_cache($net)] } {
    return $shape_cache($net)
  }
  set shapes {}
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while { [$paths getNextPath $path] } {
      while { [$paths getNextShape $path_shape] } {
        set shape [$path_shape cget -shape]
        if { [$shape isVia] } {
          set via [$shape getTechVia]
          if { $via eq "NULL" } {
            set via [$shape getVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$shape getTechLayer] getName]]
        }
        lappend shapes [list $layers [box_um $shape]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [$box getTechVia]
        if { $via eq "NULL" } {
          set via [$box getBlockVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      lappend shapes [list $layers [box_um $box]]
    }
  }
  set shape_cache($net) $shapes
  return $shapes
}

# follows a net through buffers to the input pins it reaches
proc reached_pins { net } {
  set pins {}
  set pending [list $net]
  set seen {}
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { $net eq "NULL" || [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" } {
        lappend pins [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_buffer $inst] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] } {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend pins [list iterm $iterm]
      }
    }
  }
  return $pins
}

proc clock_port { inst } {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        foreach input [[$iterm getInst] getITerms] {
          if { [$input isInputSignal] && [[$input getMTerm] getName] in {CLK A} } {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# inputs
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
source $::env(CHECK_VARS)
source $::env(CHECK_TARGETS)

# a routed layout is held to its wires, a placed one to its blockages
set signal_nets {}
set routed 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  lappend signal_nets $net
  if { [$net getWire] ne "NULL" } {
    set routed 1
  }
}
puts "floorplan check of $target(level) on $::env(CHECK_DEF) ([expr {$routed ? "routed" : "placed"}])"
set die [box_um [$block getDieArea]]
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set core [list $core_x0 $core_y0 $core_x1 $core_y1]

# keep-out and, where the level has one, its reserved area
set keepout $target(keepout)
if { [info exists target(reserved_margin)] } {
  set margin $target(reserved_margin)
  lassign $keepout x0 y0 x1 y1
  set reserved [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
    [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  lassign $::env(MONITOR_KEEPOUT) fx0 fy0 fx1 fy1
  set flow_margin $::env(RESERVED_MARGIN_UM)
  set flow_reserved [list [expr {$fx0 - $flow_margin}] [expr {$fy0 - $flow_margin}] \
    [expr {$fx1 + $flow_margin}] [expr {$fy1 + $flow_margin}]]
  verdict [inside $reserved $flow_reserved] "reserved area setting" \
    "flow reserves $flow_reserved, the target is $reserved"
} else {
  set reserved $keepout
}

set placement_blocks {}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    lappend placement_blocks [box_um [$blockage getBBox]]
  }
}
verdict [covered $reserved $placement_blocks] "placement blockage" "over $reserved"

set intruders {}
foreach inst [$block getInsts] {
  set class [[$inst getMaster] getType]
  if { $class eq "BLOCK" && [info exists target(partition)] && [[$inst getMaster] getName] eq $target(partition) } {
    continue
  }
  if { [overlap [box_um [$inst getBBox]] $reserved] } {
    lappend intruders [$inst getName]
  }
}
verdict [expr {[llength $intruders] == 0}] "keep-out free of cells" \
  "[llength $intruders] instances in $reserved [lrange $intruders 0 4]"

# routing obstructions over the keep-out, on a placed layout
foreach layer [expr {$routed ? {} : $target(keepout_layers)}] {
  set rects {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer } {
      lappend rects [box_um $box]
    }
  }
  foreach inst [$block getInsts] {
    if { ![overlap [box_um [$inst getBBox]] $keepout] } {
      continue
    }
    foreach obstruction [[$inst getMaster] getObstructions] {
      if { [$obstruction getTechLayer] ne "NULL" && [[$obstruction getTechLayer] getName] eq $layer } {
        lappend rects [box_to_die $inst [box_um $obstruction]]
      }
    }
  }
  verdict [covered $reserved $rects] "routing blockage on $layer" "over $reserved"
}

set wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [$box getTechVia]
        if { $via eq "NULL" } {
          set via [$box getBlockVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      if { $layer in $target(keepout_layers) && [overlap [box_um $box] $keepout] } {
        incr wires
      }
    }
  }
}
verdict [expr {$wires == 0}] "keep-out free of supply wiring" "$wires shapes on [join $target(keepout_layers) ,]"

# the final layout keeps no routing obstructions, so its wires stand in for them
if { $routed } {
  set in_keepout {}
  foreach net [$block getNets] {
    foreach shape [wire_shapes $net] {
      lassign $shape layers box
      if { ![overlap $box $keepout] } {
        continue
      }
      foreach layer $layers {
        if { $layer in $target(keepout_layers) } {
          dict lappend in_keepout $layer [$net getName]
        }
      }
    }
  }
  foreach layer $target(keepout_layers) {
    set nets [expr {[dict exists $in_keepout $layer] ? [lsort -unique [dict get $in_keepout $layer]] : {}}]
    verdict [expr {[llength $nets] == 0}] "keep-out free of routing on $layer" \
      "[llength $nets] nets in $keepout [lrange $nets 0 4]"
  }
}

# utilization as the plan defines it
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [string match "*FILL*" [$master getName]] || [string match "DECAP*" [$master getName]] } {
    continue
  }
  set used [expr {$used + [area [box_um [$inst getBBox]]]}]
}
set free [expr {[area $core] - [area $reserved]}]
set utilization [expr {100.0 * $used / $free}]
if { [info exists target(utilization_percent)] } {
  verdict [expr {abs($utilization - $target(utilization_percent)) <= $target(utilization_tolerance)}] \
    "utilization" [format "%.1f%% (cells, taps and macros %.0f um2 over %.0f um2), target %s%% within %s points" \
    $utilization $used $free $target(utilization_percent) $target(utilization_tolerance)]
} else {
  puts [format "INFO  utilization: %.1f%% of the core less the keep-out, no target at this level" $utilization]
}

# pins by interface
set pin_errors {}
set pin_layer_errors {}
set max_level [layer_index $target(max_routing_layer)]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set bpins [$bterm getBPins]
  if { [llength $bpins] == 0 } {
    lappend pin_errors "$name unplaced"
    continue
  }
  set box [box_um [$bterm getBBox]]
  set side [side_of $box $die]
  set expected ""
  foreach {wanted patterns} $target(pin_sides) {
    if { [matches_any $name $patterns] } {
      set expected $wanted
      break
    }
  }
  if { $expected eq "" } {
    lappend pin_errors "$name has no side in the targets"
  } elseif { $side ne $expected } {
    lappend pin_errors "$name on $side, not $expected"
  }
  foreach bpin $bpins {
    foreach pin_box [$bpin getBoxes] {
      if { [[$pin_box getTechLayer] getRoutingLevel] > $max_level } {
        lappend pin_layer_errors "$name on [[$pin_box getTechLayer] getName]"
      }
    }
  }
}
verdict [expr {[llength $pin_errors] == 0}] "pin sides" \
  "[llength $pin_errors] misplaced [lrange $pin_errors 0 4]"
verdict [expr {[llength $pin_layer_errors] == 0}] "pin layers" \
  "[llength $pin_layer_errors] above $target(max_routing_layer) [lrange $pin_layer_errors 0 4]"

if { [info exists target(corner_pins)] } {
  lassign $target(corner_pins) corner reach patterns
  lassign $die dx0 dy0 dx1 dy1
  set far {}
  foreach bterm [$block getBTerms] {
    if { ![matches_any [$bterm getName] $patterns] } {
      continue
    }
    lassign [box_um [$bterm getBBox]] x0 y0 x1 y1
    switch $corner {
      north-west { set distance [expr {max($x0 - $dx0, $dy1 - $y1)}] }
      north-east { set distance [expr {max($dx1 - $x1, $dy1 - $y1)}] }
    }
    if { $distance > $reach } {
      lappend far [$bterm getName]
    }
  }
  verdict [expr {[llength $far] == 0}] "corner pins" \
    "[llength $far] farther than $reach um from the $corner corner [lrange $far 0 4]"
}

# supply pins
set supply_layers {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      dict set supply_layers [[$pin_box getTechLayer] getName] 1
    }
  }
}
set supply_layers [dict keys $supply_layers]
verdict [expr {[llength $supply_layers] > 0 && [lsort $supply_layers] eq [lsort $target(supply_pin_layers)]}] \
  "supply pin layers" "[join $supply_layers ,], target [join $target(supply_pin_layers) ,]"

# routing layers in the flow's settings
verdict [expr {[layer_index $::env(MAX_ROUTING_LAYER)] <= $max_level}] "signal routing layers" \
  "flow routes $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), the level may use up to $target(max_routing_layer)"
set levels {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  dict set levels [$layer getName] [$layer getRoutingLevel]
}
set high_wires 0
set high_nets {}
foreach net $signal_nets {
  foreach shape [wire_shapes $net] {
    lassign $shape layers box
    if { [tcl::mathfunc::max {*}[lmap layer $layers { dict get $levels $layer }]] > $max_level } {
      incr high_wires
      lappend high_nets [$net getName]
    }
  }
}
verdict [expr {$high_wires == 0}] "signal wires" \
  "$high_wires shapes above $target(max_routing_layer) [lrange [lsort -unique $high_nets] 0 4]"

# over a partition the top routes only on its own layers; the stubs that
# reach a partition's pins are the exception
if { $routed && [info exists target(partition)] } {
  set covered {}
  set pin_bins {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne $target(partition) } {
      continue
    }
    lappend covered [list $inst [box_um [$inst getBBox]]]
    foreach iterm [$inst getITerms] {
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          set box [box_to_die $inst [box_um $geometry]]
          set layer [[$geometry getTechLayer] getName]
          for {set bin [expr {int(floor([lindex $box 0]))}]} {$bin <= int(floor([lindex $box 2]))} {incr bin} {
            dict lappend pin_bins "[$inst getName] $layer $bin" $box
          }
        }
      }
    }
  }
  set low_wires 0
  set low_nets {}
  foreach net $signal_nets {
    foreach shape [wire_shapes $net] {
      lassign $shape layers box
      set low [lmap layer $layers { expr {$layer in $target(partition_wire_layers) ? [continue] : $layer} }]
      if { [llength $low] == 0 } {
        continue
      }
      foreach entry $covered {
        lassign $entry inst partition_box
        if { ![overlap $box $partition_box] } {
          continue
        }
        set at_pin 0
        for {set bin [expr {int(floor([lindex $box 0]))}]} {!$at_pin && $bin <= int(floor([lindex $box 2]))} {incr bin} {
          foreach layer $low {
            set key "[$inst getName] $layer $bin"
            if { [dict exists $pin_bins $key] } {
              foreach pin_box [dict get $pin_bins $key] {
                if { [overlap $box $pin_box] } {
                  set at_pin 1
                }
              }
            }
          }
        }
        if { !$at_pin } {
          incr low_wires
          lappend low_nets [$net getName]
        }
      }
    }
  }
  verdict [expr {$low_wires == 0}] "wires over partitions" \
    "$low_wires shapes over a partition off [join $target(partition_wire_layers) ,] [lrange [lsort -unique $low_nets] 0 4]"
}

# macros: orientation, pin edge facing the logic, channels
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    lappend macros $inst
  }
}
foreach {master_name rule} $target(macros) {
  set count 0
  set bad {}
  foreach inst $macros {
    if { [[$inst getMaster] getName] ne $master_name } {
      continue
    }
    incr count
    set box [box_um [$inst getBBox]]
    if { [$inst getOrient] ni [dict get $rule orient] } {
      lappend bad "[$inst getName] is [$inst getOrient]"
      continue
    }
    if { ![inside $box $core] } {
      lappend bad "[$inst getName] leaves the core"
    }
    set side [pin_edge $inst]
    if { [dict exists $rule pins] && $side ne [dict get $rule pins] } {
      lappend bad "[$inst getName] has its pins $side"
    }
    set front [strip_in_front $box $side $target(macro_channel_min)]
    if { ![inside $front $core] } {
      lappend bad "[$inst getName] has its pins against the core edge"
    }
    foreach other $macros {
      if { $other ne $inst && [overlap $front [box_um [$other getBBox]]] } {
        lappend bad "[$inst getName] has its pins against [$other getName]"
      }
    }
  }
  verdict [expr {$count == [dict get $rule count] && [llength $bad] == 0}] "macros $master_name" \
    "$count placed, [dict get $rule count] expected, [llength $bad] faults [lrange $bad 0 3]"
}

set narrow {}
foreach inst $macros {
  lassign [box_um [$inst getBBox]] ax0 ay0 ax1 ay1
  foreach other $macros {
    if { $other eq $inst } {
      continue
    }
    lassign [box_um [$other getBBox]] bx0 by0 bx1 by1
    set gap ""
    if { $bx0 >= $ax1 && $ay0 < $by1 && $by0 < $ay1 } {
      set gap [expr {$bx0 - $ax1}]
    } elseif { $by0 >= $ay1 && $ax0 < $bx1 && $bx0 < $ax1 } {
      set gap [expr {$by0 - $ay1}]
    }
    if { $gap ne "" && $gap > 0.001 && $gap < $target(macro_channel_min) } {
      lappend narrow [format "%s to %s %.2f um" [$inst getName] [$other getName] $gap]
    }
  }
}
verdict [expr {[llength $narrow] == 0}] "channels between macros" \
  "[llength $narrow] narrower than $target(macro_channel_min) um but not closed [lrange $narrow 0 3]"

# macros legal: inside the die, on the manufacturing grid, fixed, no overlap
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set illegal {}
foreach inst $macros {
  set box [box_um [$inst getBBox]]
  lassign [$inst getLocation] x y
  if { ![inside $box $die] } {
    lappend illegal "[$inst getName] leaves the die"
  }
  if { $x % $grid != 0 || $y % $grid != 0 } {
    lappend illegal "[$inst getName] is off the grid"
  }
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend illegal "[$inst getName] is [$inst getPlacementStatus]"
  }
  foreach other $macros {
    if { [$other getId] > [$inst getId] && [overlap $box [box_um [$other getBBox]]] } {
      lappend illegal "[$inst getName] overlaps [$other getName]"
    }
  }
}
verdict [expr {[llength $illegal] == 0}] "macro placement" \
  "[llength $macros] macros, [llength $illegal] illegal [lrange $illegal 0 3]"

# every supply pin of every instance on a supply net
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType] } {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict [expr {[llength $open_supplies] == 0}] "supply connections" \
  "[llength $open_supplies] supply pins off their net [lrange $open_supplies 0 3]"

# gaps between partitions at the top
if { [info exists target(partition)] } {
  set partitions [lmap inst $macros {
    expr {[[$inst getMaster] getName] eq $target(partition) ? $inst : [continue]}
  }]
  set widest 0.0
  set pairs {}
  foreach inst $partitions {
    lassign [box_um [$inst getBBox]] ax0 ay0 ax1 ay1
    foreach other $partitions {
      lassign [box_um [$other getBBox]] bx0 by0 bx1 by1
      if { $bx0 >= $ax1 && $ay0 < $by1 && $by0 < $ay1 } {
        set gap [expr {$bx0 - $ax1}]
      } elseif { $by0 >= $ay1 && $ax0 < $bx1 && $bx0 < $ax1 } {
        set gap [expr {$by0 - $ay1}]
      } else {
        continue
      }
      lappend pairs [format "%s-%s %.3f" [$inst getName] [$other getName] $gap]
      set widest [expr {max($widest, $gap)}]
    }
  }
  verdict [expr {[llength $partitions] == $target(partition_count) && [llength $pairs] > 0
    && $widest <= $target(partition_channel_max) + 0.0005}] "channels between partitions" \
    [format "%d partitions, widest gap %.3f um, limit %s um: %s" [llength $partitions] $widest \
    $target(partition_channel_max) [join $pairs {, }]]
}

# scan chains
set chained {}
set chain_faults {}
set lengths {}
foreach index $target(scan_chains) {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  if { $scan_in eq "NULL" } {
    lappend chain_faults "no port scan_in\[$index\]"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set clocks {}
  set ended ""
  while { $ended eq "" } {
    set next ""
    foreach pin [reached_pins $net] {
      lassign $pin kind object
      if { $kind eq "port" && $object eq "scan_out\[$index\]" } {
        set ended $object
      } elseif { $kind eq "port" } {
        continue
      } elseif { [[$object getMTerm] getName] eq "SI" && [is_scan_flop [$object getInst]] } {
        set next [$object getInst]
      }
    }
    if { $ended ne "" } {
      break
    }
    if { $next eq "" || [dict exists $chained $next] } {
      set ended "a dead end after $length flops"
      break
    }
    dict set chained $next $index
    dict set clocks [clock_port $next] 1
    incr length
    set net [[$next findITerm QN] getNet]
  }
  lappend lengths $length
  if { $ended ne "scan_out\[$index\]" } {
    lappend chain_faults "chain $index ends at $ended"
  }
  if { $length > $target(scan_chain_limit) } {
    lappend chain_faults "chain $index holds $length flops"
  }
  if { [dict size $clocks] != 1 } {
    lappend chain_faults "chain $index spans clocks [dict keys $clocks]"
  }
}
set loose 0
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [is_scan_flop $inst] && ![dict exists $chained $inst] } {
    incr loose
  }
  if { [regexp {^DFF} $master_name] && ![matches_any [$inst getName] $::env(SCAN_EXCLUDE)] } {
    lappend plain [$inst getName]
  }
}
verdict [expr {[llength $chain_faults] == 0 && $loose == 0 && [llength $plain] == 0}] "scan chains" \
  "[llength $target(scan_chains)] chains of [join $lengths /] flops (limit $target(scan_chain_limit)),\
  $loose scan flops off the chains, [llength $plain] flops not swapped [lrange $chain_faults 0 3] [lrange $plain 0 3]"

if { [info exists target(partition_scan)] } {
  set missing {}
  foreach {index pin} $target(partition_scan) {
    set found 0
    foreach reached [reached_pins [[$block findBTerm "scan_in\[$index\]"] getNet]] {
      lassign $reached kind object
      if { $kind eq "iterm" && [$object getName] eq $pin } {
        set found 1
      }
    }
    if { !$found } {
      lappend missing "scan_in\[$index\] to $pin"
    }
  }
  verdict [expr {[llength $missing] == 0}] "partition scan ports" \
    "[llength $missing] not joined [lrange $missing 0 3]"
}

if { $failures > 0 } {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
