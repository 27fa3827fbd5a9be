# clock port behind a clock pin, through clock gates and buffers
proc clock_source { iterm } {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if { $net eq "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach input [$inst getITerms] {
      if { [$input isInputSignal] && [[$input getMTerm] getName] in {CLK A} } {
        set next $input
      }
    }
    if { $next eq "" } {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc inst_x { inst } {
  return [lindex [$inst getLocation] 0]
}

proc inst_y { inst } {
  return [lindex [$inst getLocation] 1]
}

# drops a constant driver left without loads, with its buffers and ties
proc remove_dead_driver { net } {
  while { $net ne "NULL" && [llength [$net getBTerms]] == 0 } {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if { $loads > 0 || $driver eq "" } {
      return
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

proc stitch_chain { index flops } {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if { $scan_in eq "NULL" || $scan_out eq "NULL" } {
    utl::error FLW 921 "no scan ports for chain $index"
  }

  set previous [$scan_in getNet]
  if { $previous eq "NULL" } {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous
  }
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if { $previous eq "NULL" } {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_q"]
      $output connect $previous
    }
  }

  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if { $old ne "NULL" && $old ne $previous } {
    remove_dead_driver $old
  }
}

# Each clock's flops are split into vertical strips of equal count, one a
# chain. A chain runs down the west half of its strip and back up the east
# half, so that both of its ends lie near the scan ports on the north edge.
proc stitch_scan_chains { } {
  set block [ord::get_db_block]
  set first $::env(SCAN_FIRST_CHAIN)
  set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
  set limit $::env(SCAN_CHAIN_LIMIT)

  set domains [dict create]
  foreach inst [$block getInsts] {
    if { ![string match "SDF*" [[$inst getMaster] getName]] } {
      continue
    }
    set clock [clock_source [$inst findITerm CLK]]
    if { $clock ni $chain_clocks } {
      utl::error FLW 922 "scan flop [$inst getName] is clocked from '$clock', which has no chain"
    }
    dict lappend domains $clock $inst
  }

  set order {}
  foreach clock $chain_clocks {
    if { $clock ni $order } {
      lappend order $clock
    }
  }
  foreach clock $order {
    set positions [lsearch -all -exact $chain_clocks $clock]
    set chains [llength $positions]
    set flops [lsort -command {apply {{a b} { expr {[inst_x $a] - [inst_x $b]} }}} \
      [dict get $domains $clock]]
    set count [llength $flops]
    for {set chain 0} {$chain < $chains} {incr chain} {
      set strip [lrange $flops [expr {$chain * $count / $chains}] \
        [expr {($chain + 1) * $count / $chains - 1}]]
      set half [expr {[llength $strip] / 2}]
      set down [lsort -decreasing -command {apply {{a b} { expr {[inst_y $a] - [inst_y $b]} }}} \
        [lrange $strip 0 [expr {$half - 1}]]]
      set up [lsort -command {apply {{a b} { expr {[inst_y $a] - [inst_y $b]} }}} \
        [lrange $strip $half end]]
      set ordered [concat $down $up]
      set index [expr {$first + [lindex $positions $chain]}]
      if { [llength $ordered] > $limit } {
        utl::error FLW 923 "chain $index would hold [llength $ordered] flops, over $limit"
      }
      stitch_chain $index $ordered
      utl::info FLW 924 "scan chain $index on $clock: [llength $ordered] flops"
    }
  }
}

stitch_scan_chains
