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

# Program table: both macros turned a quarter and side by side in the west
# of the band, flush with its north edge, so that their pins face south to
# the slot decoder. The rows below them are the lane of the request bus.
set program {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram7_64x256" } {
    lappend program $inst
  }
}
set x $core_x0
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $program] {
  set master [$inst getMaster]
  set long_side [expr {[$master getHeight] / double($dbu)}]
  set short_side [expr {[$master getWidth] / double($dbu)}]
  set x [expr {ceil($x / $pitch - 1e-6) * $pitch}]
  place $inst $x [expr {$core_y1 - $short_side}] MXR90
  set x [expr {$x + $long_side}]
}
