set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set die_center [expr {([[$block getDieArea] xMax] + [[$block getDieArea] xMin]) / 2.0 / $dbu}]

# M5 tracks carry the banks' pins and the program table's turned pins
set pitch 0.048
set track_offset 0.012

proc place { inst x y orient } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "%s at %.3f %.3f %s" [$inst getName] $x $y $orient]
}

# x of a signal pin of a master, from its west edge
proc pin_x { master } {
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] eq "SIGNAL" } {
      set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
      return [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
    }
  }
}

# Banks stand at their planned origins, moved by less than a track toward
# the vertical center line so that every pin of a copy, mirrored or not,
# lands on a track of the top and no channel grows past its plan.
foreach {name x y orient} $::env(BANK_ORIGINS) {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  if { $orient eq "MY" } {
    set offset [expr {$track_offset - $width + [pin_x $master]}]
  } else {
    set offset [expr {$track_offset - [pin_x $master]}]
  }
  set steps [expr {($x - $offset) / $pitch}]
  set steps [expr {$x < $die_center ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  place $inst [expr {$offset + $steps * $pitch}] $y $orient
}

# Program table: one macro at each end of the band, flush with its north
# edge, with the pin edges facing each other across the slot decoder. The
# M4 pins then leave on the tracks of M4. Turned a quarter, the pins left M4
# only upward, between the tracks of M5, and had no access; side by side in
# the west, one macro's wires or the decoder's crowded the rows under the
# other. The rows below each end are the lanes of the request and result
# buses.
set m4_pitch 0.048
set program {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram7_64x256" } {
    lappend program $inst
  }
}
set core_x1 [expr {[$core xMax] / double($dbu)}]
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $program] \
    end {west east} {
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set y [expr {floor(($core_y1 - $height) / $m4_pitch + 1e-6) * $m4_pitch}]
  if { $end eq "west" } {
    place $inst [expr {ceil($core_x0 / $pitch - 1e-6) * $pitch}] $y MY
  } else {
    place $inst [expr {floor(($core_x1 - $width) / $pitch + 1e-6) * $pitch}] $y R0
  }
}
