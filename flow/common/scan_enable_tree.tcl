proc pin_location { pin } {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc group_by_location { items locations size } {
  set count [llength $items]
  set groups [expr {($count + $size - 1) / $size}]
  set strips [expr {max(1, int(ceil(sqrt($groups))))}]
  set by_x [lsort -integer -index 1 [lmap item $items location $locations {
    list $item [lindex $location 0] [lindex $location 1]
  }]]
  set result {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set members [lrange $by_x [expr {$strip * $count / $strips}] \
      [expr {($strip + 1) * $count / $strips - 1}]]
    set members [lsort -integer -index 2 $members]
    set per_strip [llength $members]
    set strip_groups [expr {max(1, ($per_strip + $size - 1) / $size)}]
    for {set group 0} {$group < $strip_groups} {incr group} {
      set chunk [lrange $members [expr {$group * $per_strip / $strip_groups}] \
        [expr {($group + 1) * $per_strip / $strip_groups - 1}]]
      if { [llength $chunk] > 0 } {
        lappend result $chunk
      }
    }
  }
  return $result
}

# the placer's repair has already buffered scan_en with buffers and
# inverter pairs: they go, and every load is hung on the port's net again
proc flatten_buffers { root } {
  set pending [list $root 0]
  set sinks {}
  set cells {}
  while { [llength $pending] > 0 } {
    lassign $pending net parity
    set pending [lrange $pending 2 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { ![regexp {^(BUF|HB|INV)} $master] } {
        if { $parity } {
          utl::error FLW 933 "[$iterm getName] takes scan_en inverted"
        }
        lappend sinks $iterm
        continue
      }
      foreach candidate [$inst getITerms] {
        if { [$candidate isOutputSignal] && [$candidate getNet] ne "NULL" } {
          lappend pending [$candidate getNet] [expr {[string match INV* $master] ? !$parity : $parity}]
        }
      }
      lappend cells $inst
    }
  }
  foreach inst $cells {
    set outputs {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        lappend outputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach net $outputs {
      if { [$net getITermCount] == 0 || [llength [$net getBTerms]] == 0 } {
        foreach iterm [$net getITerms] {
          $iterm disconnect
        }
        odb::dbNet_destroy $net
      }
    }
  }
  foreach iterm $sinks {
    if { [$iterm getNet] ne $root } {
      $iterm disconnect
      $iterm connect $root
    }
  }
}

# scan_en has no timing of its own in the functional mode, so its tree is
# built by location: groups of at most SCAN_ENABLE_FANOUT loads, each behind
# a buffer at its centre, level after level until the port drives one group
proc build_scan_enable_tree { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set size $::env(SCAN_ENABLE_FANOUT)
  set cell $::env(SCAN_ENABLE_BUFFER)

  set root [[$block findBTerm scan_en] getNet]
  flatten_buffers $root
  set loads [get_pins -of_objects [get_nets -of_objects [get_ports scan_en]] -filter "direction == input"]
  utl::info FLW 931 "scan enable: [llength $loads] loads"

  set level 0
  while { [llength $loads] > $size } {
    incr level
    set locations [lmap pin $loads { pin_location $pin }]
    set next {}
    set index 0
    foreach group [group_by_location $loads $locations $size] {
      set pins [lmap member $group { lindex $member 0 }]
      set sum_x 0
      set sum_y 0
      foreach member $group {
        set sum_x [expr {$sum_x + [lindex $member 1]}]
        set sum_y [expr {$sum_y + [lindex $member 2]}]
      }
      set x [expr {$sum_x / double([llength $group]) / $dbu}]
      set y [expr {$sum_y / double([llength $group]) / $dbu}]
      set name scan_en_tree_${level}_$index
      set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
        -buffer_name $name -net_name $name]
      lappend next [get_pins -of_objects $buffer -filter "direction == input"]
      incr index
    }
    utl::info FLW 932 "scan enable tree level $level: $index buffers"
    set loads $next
  }
}

# The repairs after the clock tree size every cell for slack and area
# together, and took the tree's BUFx6f down to BUFx2 and BUFx3 of the
# regular Vt at the top, and hung an INVx1 with nine INVx4 on a net of the
# bank's tree: the scan-enable pins then came out over the slew limit in
# sign-off at the slow corner. The tree keeps the cells it was built with.
proc keep_scan_enable_tree { } {
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match scan_en_tree_* [$inst getName]] } {
      $inst setDoNotTouch 1
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
          [$iterm getNet] setDoNotTouch 1
        }
      }
      incr kept
    }
  }
  utl::info FLW 934 "scan enable tree: $kept buffers and their nets kept as built"
}

build_scan_enable_tree
