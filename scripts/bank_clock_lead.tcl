set title "bank clock lead"
source [file join [file dirname [info script]] level_load.tcl]

# The top with the banks by their fast view, as the flow builds the banks'
# tree: each bank's clock pin should lead the top's registers by the bank's
# insertion delay, the shortest clock tree path of the view.
set bare [lindex [unannotated_loads] 0]
verdict [expr {[llength $bare] == 0}] "parasitics $corner" \
  [string trim "[llength $bare] loaded nets without extracted wires [join [lrange $bare 0 3]]"]

set banks $::env(LEVEL_BANKS)
set arrivals [early_clock_arrivals clk $banks]
if { ![dict exists $arrivals ""] } {
  verdict 0 "top registers $corner" "no clock arrival"
  finish $title
}
set top_mean [mean [dict get $arrivals ""]]
figure "top registers mean arrival $corner" $top_mean "early, over [llength [dict get $arrivals ""]] registers"

# the view's entry at a 10 ps input slew, which the flow takes
set view [lindex $::env(LEVEL_VIEWS) 0]
set channel [open $view]
set text [read $channel]
close $channel
set insertion ""
set arc {timing_type : min_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)}
set index {lu_table_template\(TEMPLATE\) \{\s*variable_1 : input_net_transition;\s*index_1\("([^"]+)"\)}
if { [regexp $arc $text -> template values] && [regexp [string map [list TEMPLATE $template] $index] $text -> slews] } {
  set position [lsearch -real [split $slews ,] 10]
  if { $position >= 0 } {
    set insertion [lindex [split $values ,] $position]
  }
}
figure "bank insertion delay" $insertion "[file tail $view], shortest clock tree path, rising, at a 10 ps slew"
if { ![string is double -strict $insertion] } {
  finish $title
}

foreach bank $banks {
  set pin [get_pins -quiet $bank/clk]
  if { $pin eq "" } {
    verdict 0 "$bank clock pin" "no pin $bank/clk"
    continue
  }
  set arrival [get_property $pin arrival_min_rise]
  figure "$bank clock pin arrival $corner" $arrival [format "early, slew %.1f ps" [get_property $pin slew_min_rise]]
  if { ![string is double -strict $arrival] } {
    continue
  }
  figure "$bank clock lead $corner" [expr {$top_mean - $arrival}] "the top's registers less the clock pin"
  figure "$bank registers by the view $corner" [expr {$arrival + $insertion - $top_mean}] \
    "the clock pin and the insertion delay less the top's registers"
}

finish $title
