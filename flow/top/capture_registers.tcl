# Capture registers at the banks' output pins.
#
# The top's share of a return path ends at the register that takes the bank
# output, and its 259.2 ps leave about 140 um of wire. Placement weighs the
# wire to the pin and the wire on to the return select alike, and put these
# registers up to 239 um from their pins (release 1.0). Before the first
# global placement each register that takes one bank output, through
# buffers and inverters at most, is set in one of CAPTURE_ROWS rows just
# outside the bank's pin edge, at the site nearest its pin's x, and fixed
# there. Placement then builds the rest of the path around it, and every
# later repair sees the register at the pin.

proc capture_is_register { inst } {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc capture_is_repeater { inst } {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# registers behind an output pin, through buffers and inverters
proc capture_registers_of { iterm } {
  set found {}
  set pending [list [$iterm getNet]]
  set seen [dict create]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { $net eq "NULL" || [dict exists $seen $net] || [llength [$net getBTerms]] > 0 } {
      continue
    }
    dict set seen $net 1
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if { $inst eq [$iterm getInst] || ![$other isInputSignal]
           || [[$other getMTerm] getName] in {SI SE CLK} } {
        continue
      }
      if { [capture_is_register $inst] } {
        lappend found $inst
      } elseif { [capture_is_repeater $inst] } {
        foreach next [$inst getITerms] {
          if { [$next isOutputSignal] } {
            lappend pending [$next getNet]
          }
        }
      }
    }
  }
  return $found
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# register -> list of {bank pin_x}
set targets [dict create]
foreach {name x y orient} $::env(BANK_ORIGINS) {
  set bank [$block findInst $name]
  set edge [[$bank getBBox] yMax]
  foreach iterm [$bank getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set box [$iterm getBBox]
    if { abs([$box yMax] - $edge) > $dbu } {
      utl::error FLW 981 "[$bank getName]/[[$iterm getMTerm] getName] is not on the bank's north edge"
    }
    foreach register [capture_registers_of $iterm] {
      dict lappend targets $register [list $bank [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
}

# rows just outside each bank's pin edge, nearest first
set row_count $::env(CAPTURE_ROWS)
proc capture_rows { bank row_count } {
  set edge [[$bank getBBox] yMax]
  set x0 [[$bank getBBox] xMin]
  set x1 [[$bank getBBox] xMax]
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if { [$box yMin] >= $edge && [$box xMin] < $x1 && [$box xMax] > $x0 } {
      lappend rows [list [$box yMin] $row]
    }
  }
  set levels [lsort -unique -integer [lmap entry $rows { lindex $entry 0 }]]
  set levels [lrange $levels 0 [expr {$row_count - 1}]]
  set nearest {}
  foreach entry $rows {
    if { [lindex $entry 0] in $levels } {
      lappend nearest [lindex $entry 1]
    }
  }
  return $nearest
}

# occupied spans of a row, from the cells that stand there already
proc row_spans { row } {
  set box [$row getBBox]
  set spans {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![$inst isPlaced] } {
      continue
    }
    set inst_box [$inst getBBox]
    if { [$inst_box yMin] < [$box yMax] && [$inst_box yMax] > [$box yMin]
         && [$inst_box xMin] < [$box xMax] && [$inst_box xMax] > [$box xMin] } {
      lappend spans [list [$inst_box xMin] [$inst_box xMax]]
    }
  }
  return $spans
}

proc span_free { spans x0 x1 } {
  foreach span $spans {
    if { $x0 < [lindex $span 1] && [lindex $span 0] < $x1 } {
      return 0
    }
  }
  return 1
}

# Registers go in order of their pins, each to the free place nearest its
# pin over the rows, with CAPTURE_GAP sites kept free beside it for the
# buffers that the repairs put at its inputs.
set gap [expr {$::env(CAPTURE_GAP) * 54}]
set shared 0
set by_bank [dict create]
dict for {register entries} $targets {
  set banks [lsort -unique [lmap entry $entries { lindex $entry 0 }]]
  if { [llength $banks] != 1 } {
    incr shared
    continue
  }
  set sum 0
  foreach entry $entries {
    incr sum [lindex $entry 1]
  }
  dict lappend by_bank [lindex $banks 0] [list $register [expr {$sum / [llength $entries]}]]
}

dict for {bank registers} $by_bank {
  set rows [capture_rows $bank $row_count]
  set spans [dict create]
  foreach row $rows {
    dict set spans $row [row_spans $row]
  }
  set worst 0
  foreach entry [lsort -integer -index 1 $registers] {
    lassign $entry register pin_x
    set width [[$register getMaster] getWidth]
    set best ""
    foreach row $rows {
      set box [$row getBBox]
      set site [[$row getSite] getWidth]
      set start [expr {[$box xMin] + (($pin_x - $width / 2 - [$box xMin]) / $site) * $site}]
      for {set step 0} {$step < 2000} {incr step} {
        set found ""
        foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
          if { $x >= [$box xMin] && $x + $width <= [$box xMax]
               && [span_free [dict get $spans $row] [expr {$x - $gap}] [expr {$x + $width + $gap}]] } {
            set found $x
            break
          }
        }
        if { $found ne "" } {
          set distance [expr {abs($found + $width / 2 - $pin_x) + ([$box yMin] - [[$bank getBBox] yMax])}]
          if { $best eq "" || $distance < [lindex $best 0] } {
            set best [list $distance $row $found]
          }
          break
        }
      }
    }
    if { $best eq "" } {
      utl::error FLW 982 "no room for [$register getName] at the pins of [$bank getName]"
    }
    lassign $best distance row x
    $register setOrient [$row getOrient]
    $register setLocation $x [[$row getBBox] yMin]
    $register setPlacementStatus FIRM
    dict lappend spans $row [list $x [expr {$x + $width}]]
    set worst [expr {max($worst, $distance)}]
  }
  utl::info FLW 983 [format "%s: %d capture registers fixed at its pins, at most %.1f um away" \
    [$bank getName] [llength $registers] [expr {$worst / double($dbu)}]]
}
utl::info FLW 984 "$shared registers on the outputs of several banks left to placement"
