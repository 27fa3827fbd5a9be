set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]

lassign $::env(MONITOR_KEEPOUT) keepout_x0 keepout_y0 keepout_x1 keepout_y1
set reserved_x0 [expr {$keepout_x0 - $::env(RESERVED_MARGIN_UM)}]
set reserved_y0 [expr {$keepout_y0 - $::env(RESERVED_MARGIN_UM)}]
set reserved_x1 [expr {$keepout_x1 + $::env(RESERVED_MARGIN_UM)}]
set channel $::env(MACRO_CHANNEL_UM)

# register file macros by array and by macro within the array
set arrays [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeregfile_128x64" } {
    continue
  }
  if { ![regexp {g_array\\?\[(\d+)\\?\].*g_macro\\?\[(\d+)\\?\]} [$inst getName] -> array macro] } {
    utl::error FLW 901 "register file [$inst getName] names no array and macro"
  }
  dict set arrays $array $macro $inst
  set master [$inst getMaster]
}
set array_count [dict size $arrays]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set pair_width [expr {2 * $width + $channel}]

# pin rows on M4 stay on track when the origin is on the M4 pitch
set row0_y [expr {ceil($core_y0 / 0.048 - 1e-6) * 0.048}]
set row1_y [expr {$row0_y + $height}]
if { $row1_y + $height <= $reserved_y0 || $row0_y + $height > $reserved_y0 } {
  utl::error FLW 902 "the reserved area starts at y $reserved_y0, which this arrangement does not expect"
}

# Every array is a pair of columns facing its own channel along the south
# edge: two macros high west and east of the reserved area, flush with the
# core's edges. Arrays left over stand below the reserved area one macro
# high, as two pairs side by side that close the gap between both groups.
set west_pairs [expr {int(($reserved_x0 - $core_x0) / $pair_width)}]
set east_pairs [expr {int(($core_x1 - $reserved_x1) / $pair_width)}]
set low_arrays [expr {max(0, $array_count - $west_pairs - $east_pairs)}]
set east_pairs [expr {min($east_pairs, $array_count - $low_arrays - min($west_pairs, $array_count))}]
set west_pairs [expr {$array_count - $low_arrays - $east_pairs}]

set west_end [expr {$core_x0 + $west_pairs * $pair_width}]
set east_start [expr {$core_x1 - $east_pairs * $pair_width}]
set low_pairs [expr {2 * $low_arrays}]
if { $low_pairs > 0 } {
  set low_channel [expr {($east_start - $west_end) / $low_pairs - 2 * $width}]
  if { $low_channel < $channel } {
    utl::error FLW 903 "$array_count arrays do not fit: below the reserved area a channel is $low_channel um"
  }
}

set slots {}
for {set pair 0} {$pair < $west_pairs} {incr pair} {
  set x [expr {$core_x0 + $pair * $pair_width}]
  lappend slots [list $x [expr {$x + $width + $channel}] $row0_y $x [expr {$x + $width + $channel}] $row1_y]
}
for {set pair 0} {$pair < $low_arrays} {incr pair} {
  set low_width [expr {2 * $width + $low_channel}]
  set x [expr {$west_end + 2 * $pair * $low_width}]
  lappend slots [list $x [expr {$x + $width + $low_channel}] $row0_y \
    [expr {$x + $low_width}] [expr {$x + $low_width + $width + $low_channel}] $row0_y]
}
for {set pair 0} {$pair < $east_pairs} {incr pair} {
  set x [expr {$east_start + $pair * $pair_width}]
  lappend slots [list $x [expr {$x + $width + $channel}] $row0_y $x [expr {$x + $width + $channel}] $row1_y]
}

# macros 0 and 2 of an array in its west columns (mirrored, pins east),
# macros 1 and 3 in its east columns (pins west)
set slot 0
foreach array [lsort -integer [dict keys $arrays]] {
  lassign [lindex $slots $slot] west_a east_a y_a west_b east_b y_b
  dict for {macro inst} [dict get $arrays $array] {
    set x [expr {$macro % 2 == 0 ? ($macro < 2 ? $west_a : $west_b) : ($macro < 2 ? $east_a : $east_b)}]
    set y [expr {$macro < 2 ? $y_a : $y_b}]
    set orient [expr {$macro % 2 == 0 ? "MY" : "R0"}]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "array %d macro %d %s at %.3f %.3f %s" $array $macro [$inst getName] $x $y $orient]
  }
  incr slot
}
