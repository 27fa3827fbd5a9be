# Scan order by clock branch.
#
# The chains are stitched by location before the tree exists, so that
# neighbours in a chain often hang on different leaves of the tree. A link
# from one flop's QN straight to the next flop's SI is the shortest path
# there is, and every link across leaves needs hold buffers for the skew
# and the derates on the branches apart. Once the tree stands, each chain
# keeps its flops and its ports, but takes them leaf by leaf: leaves in the
# order of their flops' mean place in the chain, and flops within a leaf in
# their old order.

# repairs may put buffers or inverter pairs on a link
proc reorder_is_buffer { inst } {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

proc reorder_leaf { flop } {
  set net [[$flop findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# the next scan input or the scan output behind a net, through buffers:
# {flop ""} or {"" iterm_or_bterm}, where the second is what the net itself
# feeds on the way to the scan output
proc reorder_next { net scan_out } {
  set pending [list [list $net ""]]
  while { [llength $pending] > 0 } {
    lassign [lindex $pending 0] current entry
    set pending [lrange $pending 1 end]
    if { [lsearch -exact [$current getBTerms] $scan_out] >= 0 } {
      return [list "" [expr {$entry eq "" ? $scan_out : $entry}]]
    }
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [string match "SDF*" [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI" } {
        return [list $inst ""]
      }
      if { [reorder_is_buffer $inst] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend pending [list [$output getNet] [expr {$entry eq "" ? $iterm : $entry}]]
          }
        }
      }
    }
  }
  return ""
}

# The pin that moves to the new last flop's output: the input of the port's
# own buffer, or the port itself. A buffer further up the path may also
# drive functional loads, and moving it moved them with it: the program
# table's write data came from a request buffer register in the first
# release candidate of 1.1, and sign-off's equivalence and gate-level
# runs failed.
proc reorder_tail { scan_out } {
  set net [$scan_out getNet]
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $driver eq "" || $loads > 0 || [llength [$net getBTerms]] != 1 || ![reorder_is_buffer $driver] } {
    return $scan_out
  }
  foreach iterm [$driver getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
  return $scan_out
}

# the flops of a chain in order, and what takes the last flop's output on
# the way to the scan output
proc reorder_walk { index } {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if { $scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL" } {
    return ""
  }
  set flops {}
  set net [$scan_in getNet]
  while { [llength $flops] < 100000 } {
    set next [reorder_next $net $scan_out]
    if { $next eq "" } {
      return ""
    }
    lassign $next flop tail
    if { $flop eq "" } {
      return [list $flops [reorder_tail $scan_out]]
    }
    if { $flop in $flops } {
      utl::error FLW 953 "scan chain $index loops at [$flop getName]"
    }
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  return ""
}

# drops buffers left without loads
proc reorder_remove_dead { net } {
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
    if { $loads > 0 || $driver eq "" || ![reorder_is_buffer $driver] } {
      return
    }
    set input "NULL"
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

proc reorder_scan_chains { } {
  set block [ord::get_db_block]
  set total_before 0
  set total_after 0
  foreach bterm [$block getBTerms] {
    if { ![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index] } {
      continue
    }
    set walk [reorder_walk $index]
    if { $walk eq "" } {
      continue
    }
    lassign $walk flops tail
    if { [llength $flops] < 2 || [lindex $flops 0] eq "" } {
      continue
    }

    # leaves by their flops' mean place in the chain
    set position 0
    set members [dict create]
    foreach flop $flops {
      dict lappend members [reorder_leaf $flop] [list $position $flop]
      incr position
    }
    set leaves {}
    dict for {leaf entries} $members {
      set sum 0
      foreach entry $entries {
        incr sum [lindex $entry 0]
      }
      lappend leaves [list [expr {double($sum) / [llength $entries]}] $leaf]
    }
    set ordered {}
    foreach entry [lsort -real -index 0 $leaves] {
      foreach member [dict get $members [lindex $entry 1]] {
        lappend ordered [lindex $member 1]
      }
    }

    set crossings_before 0
    set crossings_after 0
    for {set i 1} {$i < [llength $flops]} {incr i} {
      incr crossings_before [expr {[reorder_leaf [lindex $flops $i]] ne [reorder_leaf [lindex $flops [expr {$i - 1}]]]}]
      incr crossings_after [expr {[reorder_leaf [lindex $ordered $i]] ne [reorder_leaf [lindex $ordered [expr {$i - 1}]]]}]
    }
    incr total_before $crossings_before
    incr total_after $crossings_after

    # the first flop keeps the chain's input net; every other SI and the
    # scan output move to the QN net of their new neighbour
    set first_net [[[lindex $flops 0] findITerm SI] getNet]
    set old_nets {}
    foreach flop $flops {
      set scan_input [$flop findITerm SI]
      lappend old_nets [$scan_input getNet]
      $scan_input disconnect
    }
    set previous $first_net
    foreach flop $ordered {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    set tail_net [$tail getNet]
    if { $tail_net ne $previous } {
      $tail disconnect
      $tail connect $previous
      lappend old_nets $tail_net
    }
    foreach net [lsort -unique $old_nets] {
      reorder_remove_dead $net
    }
    utl::info FLW 951 [format "scan chain %d: %d flops, %d links across clock leaves, %d before" \
      $index [llength $ordered] $crossings_after $crossings_before]
  }
  utl::info FLW 952 "scan links across clock leaves: $total_after, $total_before before"
}

reorder_scan_chains
