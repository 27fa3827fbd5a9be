set title "flat timing $::env(FLAT_MODE) $::env(FLAT_CORNER)"
source [file join [file dirname [info script]] flat_load.tcl]

set reports $::env(FLAT_REPORTS)
file mkdir $reports

proc write_report { file command } {
  with_output_to_variable text { uplevel #0 $command }
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}

proc short_path { path_end } {
  format "%+.1f ps %s -> %s" [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]
}

# worst paths of a search, over all path groups
proc worst_paths { count args } {
  set ends [find_timing_paths {*}$args -group_path_count $count -endpoint_path_count 1]
  set ranked [lsort -real -index 0 [lmap path_end $ends { list [get_property $path_end slack] $path_end }]]
  return [lmap entry [lrange $ranked 0 [expr {$count - 1}]] { lindex $entry 1 }]
}

# parasitics on every net that has a load
lassign [unannotated_loads] bare unconnected
set detail [string trim "[llength $bare] loaded nets without extracted wires [join [lrange $bare 0 3]]"]
append detail [format "; %d output pins with no net" $unconnected]
verdict [expr {[llength $bare] == 0}] "parasitics $mode $corner" $detail

# setup and hold over the whole unit
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  if { ![string is double -strict $worst] || abs($worst) > 1e9 } {
    verdict 0 "$check $mode $corner" "no timed path"
    continue
  }
  verdict [expr {$worst >= 0}] "$check $mode $corner" [format "WNS %+.1f ps, TNS %.1f ps, %d failing endpoints" \
    $worst [total_negative_slack -$side] [sta::endpoint_violation_count $side]]
  foreach path_end [worst_paths 5 -path_delay $side] {
    puts "      [short_path $path_end]"
  }
  write_report $reports/$check.rpt [list report_checks -path_delay $side -group_path_count 20 \
    -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1]
}

# paths across each bank's boundary, both ways
set top_cells [get_cells -filter "is_hierarchical == false" *]
foreach check {setup hold} {
  file delete $reports/boundary_$check.rpt
}
foreach bank $banks {
  set cells [get_cells $bank/*]
  foreach {direction from to} [list inputs [concat $top_cells [all_inputs]] $cells \
      outputs $cells [concat $top_cells [all_outputs]]] {
    set ok 1
    set parts {}
    foreach {check side} {setup max hold min} {
      set worst [worst_paths 1 -path_delay $side -from $from -to $to]
      if { [llength $worst] == 0 } {
        set ok 0
        lappend parts "$check no timed path"
        continue
      }
      set path_end [lindex $worst 0]
      if { [get_property $path_end slack] < 0 } {
        set ok 0
      }
      lappend parts "$check [short_path $path_end]"
      with_output_to_variable text { report_checks -path_delay $side -from $from -to $to \
        -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded -digits 1 }
      set channel [open $reports/boundary_$check.rpt a]
      puts $channel "$bank $direction\n$text"
      close $channel
    }
    verdict $ok "$bank $direction $mode $corner" [join $parts {, }]
  }
}

finish $title
