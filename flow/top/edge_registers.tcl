# Capture registers in their pins' order
#
# Global placement keeps each bank's edge registers inside its region, but
# orders them by their other nets: bank 2's capture register of
# rtn_value[53] stood 110 um east of its pin (layout W). Each register that
# takes one bank's outputs, through repeaters, goes to the mean x of those
# pins, at the depth that placement gave it. Legalization and the repairs
# then settle the cells around it. The registers that drive the banks'
# inputs stay where placement put them: moved under their pins as well,
# those of banks 2 and 3 drew the crossbar's wires from the band along the
# whole channel, 93 fF unbuffered on one (-765 ps after global routing).

proc edge_pin_loads { iterm } {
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
      if { $inst eq [$iterm getInst] } {
        continue
      }
      if { [$iterm isInputSignal] ? ![$other isOutputSignal] : ![$other isInputSignal] } {
        continue
      }
      set master [[$inst getMaster] getName]
      if { [regexp {^(SDF|DFF)} $master] } {
        lappend found $inst
      } elseif { [regexp {^(BUF|HB|INV)} $master] } {
        foreach next [$inst getITerms] {
          if { [$iterm isInputSignal] ? [$next isInputSignal] : [$next isOutputSignal] } {
            lappend pending [$next getNet]
          }
        }
      }
    }
  }
  return $found
}

set block [ord::get_db_block]

# pins of each register, by bank
set pins [dict create]
foreach bank [$block getInsts] {
  if { ![[$bank getMaster] isBlock] } {
    continue
  }
  foreach iterm [$bank getITerms] {
    if { [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL" || ![$iterm isOutputSignal] } {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach register [edge_pin_loads $iterm] {
      dict lappend pins $register [list [$bank getName] $x]
    }
  }
}

set moved [dict create]
set kept 0
dict for {register list} $pins {
  set group [$register getGroup]
  set banks [lsort -unique [lmap entry $list { lindex $entry 0 }]]
  if { $group eq "NULL" || [llength $banks] != 1 || [$group getName] ne "edge_[lindex $banks 0]" } {
    incr kept
    continue
  }
  set box [lindex [[$group getRegion] getBoundaries] 0]
  set width [[$register getMaster] getWidth]
  set height [[$register getMaster] getHeight]
  set sum 0
  foreach entry $list {
    incr sum [lindex $entry 1]
  }
  set x [expr {$sum / [llength $list] - $width / 2}]
  set x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
  lassign [$register getLocation] old_x y
  set y [expr {min(max($y, [$box yMin]), [$box yMax] - $height)}]
  $register setLocation $x $y
  dict incr moved [lindex $banks 0]
}
dict for {bank count} $moved {
  utl::info FLW 981 "$bank: $count capture registers moved to their pins' x"
}
utl::info FLW 982 "$kept registers on bank outputs left in place, outside a bank's group or on several banks"
