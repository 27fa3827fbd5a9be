set title "integration figures $::env(FLAT_CORNER)"
source [file join [file dirname [info script]] flat_load.tcl]

# parasitics on every net that has a load
set bare [lindex [unannotated_loads] 0]
verdict [expr {[llength $bare] == 0}] "parasitics $corner" \
  [string trim "[llength $bare] loaded nets without extracted wires [join [lrange $bare 0 3]]"]

# worst path between the clocks each way
foreach {from to} {clk axi_clk axi_clk clk} {
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
      -group_path_count 1 -endpoint_path_count 1]
    set ranked [lsort -real -index 0 [lmap path_end $ends { list [get_property $path_end slack] $path_end }]]
    if { [llength $ranked] == 0 } {
      verdict 0 "$check $from to $to $corner" "no timed path"
      continue
    }
    lassign [lindex $ranked 0] slack path_end
    figure "$check $from to $to $corner" $slack [format "%s -> %s" \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
}

# the banks' registers against the top's, a figure of the fast corner
if { $corner ne "FF" } {
  finish $title
}
set arrivals [early_clock_arrivals clk $banks]
if { ![dict exists $arrivals ""] } {
  verdict 0 "top registers $corner" "no clock arrival"
  finish $title
}
set top_mean [mean [dict get $arrivals ""]]
foreach bank $banks {
  if { ![dict exists $arrivals $bank] } {
    verdict 0 "$bank registers flat $corner" "no clock arrival"
    continue
  }
  set registers [dict get $arrivals $bank]
  figure "$bank registers flat $corner" [expr {[mean $registers] - $top_mean}] \
    [format "mean early arrival of %d registers less the top's %.1f ps" [llength $registers] $top_mean]
}

finish $title
