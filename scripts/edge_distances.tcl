# Worst distance between a partition's pins and the registers behind them,
# through buffers and inverters, on each side of every port direction.
# DISTANCE_DB: a routed database; DISTANCE_BLOCKS: instances to measure at
# (empty: the design's own ports).

proc registers_behind { iterm_or_bterm is_input } {
  set found {}
  set pending [list [$iterm_or_bterm getNet]]
  set seen [dict create]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { $net eq "NULL" || [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    foreach other [$net getITerms] {
      if { $is_input ? ![$other isInputSignal] : ![$other isOutputSignal] } {
        continue
      }
      set inst [$other getInst]
      if { [[$inst getMaster] isBlock] } {
        continue
      }
      set master [[$inst getMaster] getName]
      if { [regexp {^(SDF|DFF|fake)} $master] } {
        lappend found $inst
      } elseif { [regexp {^(BUF|HB|INV)} $master] } {
        foreach next [$inst getITerms] {
          if { $is_input ? [$next isOutputSignal] : [$next isInputSignal] } {
            lappend pending [$next getNet]
          }
        }
      }
    }
  }
  return $found
}

proc distance { box inst } {
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set bbox [$inst getBBox]
  set ix [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
  set iy [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
  return [expr {(abs($x - $ix) + abs($y - $iy)) / 1000.0}]
}

read_db $::env(DISTANCE_DB)
set block [ord::get_db_block]
set patterns $::env(DISTANCE_PORTS)

if { $::env(DISTANCE_BLOCKS) eq "" } {
  # the level's own ports: inputs lead to the first registers, outputs come from the last
  foreach direction {INPUT OUTPUT} {
    set worst {0 none}
    foreach bterm [$block getBTerms] {
      if { [$bterm getIoType] ne $direction || [$bterm getSigType] ne "SIGNAL" } {
        continue
      }
      set matched 0
      foreach pattern $patterns {
        if { [string match $pattern [$bterm getName]] } {
          set matched 1
        }
      }
      if { !$matched } {
        continue
      }
      foreach register [registers_behind $bterm [expr {$direction eq "INPUT"}]] {
        set d [distance [$bterm getBBox] $register]
        if { $d > [lindex $worst 0] } {
          set worst [list $d [$bterm getName] [$register getName]]
        }
      }
    }
    puts [format "own %s: worst %.1f um, %s" [string tolower $direction] [lindex $worst 0] [lrange $worst 1 end]]
  }
} else {
  foreach name $::env(DISTANCE_BLOCKS) {
    set bank [$block findInst $name]
    foreach direction {input output} {
      set worst {0 none}
      foreach iterm [$bank getITerms] {
        set net [$iterm getNet]
        if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0 } {
          continue
        }
        if { ($direction eq "input") != [$iterm isInputSignal] } {
          continue
        }
        # the top's side: the launch register of a bank input, the capture register of an output
        foreach register [registers_behind $iterm [expr {$direction eq "output"}]] {
          set d [distance [$iterm getBBox] $register]
          if { $d > [lindex $worst 0] } {
            set worst [list $d [[$iterm getMTerm] getName] [$register getName]]
          }
        }
      }
      puts [format "%s %s: worst %.1f um, %s" $name $direction [lindex $worst 0] [lrange $worst 1 end]]
    }
  }
}
