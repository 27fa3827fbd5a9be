set block [ord::get_db_block]
set width [expr {[[$block getDieArea] xMax] / double([$block getDbUnitsPerMicron])}]

proc ports_matching { patterns } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if { [string match $pattern [$bterm getName]] } {
        lappend names [$bterm getName]
      }
    }
  }
  return $names
}

# clock, reset, commit and conditions at the north-west corner
set_io_pin_constraint -pin_names [ports_matching {clk rst_n cmt_commit rtn_cond*}] -region top:2-8

# test ports beside them
set_io_pin_constraint -pin_names [ports_matching {scan_en test_mode scan_in* scan_out*}] \
  -region top:8-14

# issue controls next to them
set_io_pin_constraint -pin_names [ports_matching {iss_op[[]* iss_index* iss_enable*}] -region top:14-28

# The data buses take the rest of the edge in bit slices: bit i of every
# operand, every immediate and every return value side by side. The top's
# per-bit logic (crossbar and return select) then finds its inputs together
# in a channel with few horizontal tracks, and the transposition to arrays
# is routed inside the bank, which has room for it. The pin placer keeps no
# given order within a region, so these pins are placed here, spread evenly
# over the M5 tracks of their stretch.
set arrays [llength [ports_matching {rtn_cond*}]]
set data_bits [expr {[llength [ports_matching {rtn_value*}]] / $arrays}]
set operands [expr {[llength [ports_matching {iss_operand*}]] / $data_bits}]
set slices {}
for {set bit 0} {$bit < $data_bits} {incr bit} {
  for {set word 0} {$word < $operands} {incr word} {
    lappend slices "iss_operand\[[expr {$word * $data_bits + $bit}]\]"
  }
  foreach bus {iss_immediate rtn_value} {
    for {set word 0} {$word < $arrays} {incr word} {
      lappend slices "$bus\[[expr {$word * $data_bits + $bit}]\]"
    }
  }
}

set height [expr {[[$block getDieArea] yMax] / double([$block getDbUnitsPerMicron])}]
set pitch 0.048
set offset 0.012
set first_track [expr {int(ceil((28 - $offset) / $pitch))}]
set last_track [expr {int(floor(($width - 2 - $offset) / $pitch))}]
set step [expr {($last_track - $first_track) / double([llength $slices] - 1)}]
if { $step < 2 } {
  utl::error FLW 961 "[llength $slices] bus pins do not fit every second track of the pin edge"
}
set index 0
foreach name $slices {
  set x [expr {$offset + $pitch * ($first_track + round($index * $step))}]
  place_pin -pin_name $name -layer M5 -location [list $x [expr {$height - 0.042}]] \
    -pin_size {0.024 0.084}
  incr index
}
