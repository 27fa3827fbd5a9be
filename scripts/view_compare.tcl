set title "view against flat timing"
lassign $argv view_table flat_table out_table out_summary
set failures 0

proc verdict { ok name detail } {
  global failures
  puts "[expr {$ok ? "PASS" : "FAIL"}]  $name: $detail"
  if { !$ok } {
    incr failures
  }
}

proc read_table { path } {
  if { ![file readable $path] || [file size $path] == 0 } {
    puts "FAIL  table: cannot read '$path'"
    exit 1
  }
  set channel [open $path]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  if { [lindex $lines 0] ne "port\tdirection\tlate_ps\tearly_ps\tsetup_slack_ps\thold_slack_ps" } {
    puts "FAIL  table: '$path' does not start with the port paths header"
    exit 1
  }
  set rows {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    if { [llength $fields] != 6 } {
      puts "FAIL  table: unparsed line in '$path': $line"
      exit 1
    }
    dict set rows [lindex $fields 0] [lrange $fields 1 end]
  }
  return $rows
}

set view [read_table $view_table]
set flat [read_table $flat_table]

set only_view [lmap port [dict keys $view] { expr {[dict exists $flat $port] ? [continue] : $port} }]
set only_flat [lmap port [dict keys $flat] { expr {[dict exists $view $port] ? [continue] : $port} }]
verdict [expr {[llength $only_view] + [llength $only_flat] == 0}] "ports" \
  "[dict size $view] in the view, [dict size $flat] flat, [llength $only_view] only in the view\
  [lrange $only_view 0 3], [llength $only_flat] only flat [lrange $only_flat 0 3]"

# Margin is how far the view is on the safe side of flat timing: a later
# output or an earlier input requirement for setup, the reverse for hold.
# A negative margin is a view more optimistic than the layout.
set channel [open $out_table w]
puts $channel "port\tdirection\tview_late_ps\tflat_late_ps\tsetup_margin_ps\tview_early_ps\tflat_early_ps\thold_margin_ps"
set missing {}
set untimed {}
foreach port [lsort -dictionary [dict keys $view]] {
  if { ![dict exists $flat $port] } {
    continue
  }
  lassign [dict get $view $port] direction view_late view_early
  lassign [dict get $flat $port] flat_direction flat_late flat_early
  if { $direction ne $flat_direction } {
    lappend missing "$port is $direction in the view and $flat_direction flat"
    continue
  }
  if { $view_late eq "-" && $view_early eq "-" && $flat_late eq "-" && $flat_early eq "-" } {
    lappend untimed $port
    continue
  }
  set sign [expr {$direction eq "output" ? 1 : -1}]
  set margins {}
  foreach {name view_value flat_value side} [list setup $view_late $flat_late 1 hold $view_early $flat_early -1] {
    if { ($view_value eq "-") != ($flat_value eq "-") } {
      lappend missing "$port $name [expr {$view_value eq "-" ? "not in the view" : "not flat"}]"
    }
    if { $view_value eq "-" || $flat_value eq "-" } {
      lappend margins -
    } else {
      lappend margins [format %.1f [expr {$sign * $side * ($view_value - $flat_value)}]]
    }
  }
  puts $channel [join [list $port $direction $view_late $flat_late [lindex $margins 0] \
    $view_early $flat_early [lindex $margins 1]] \t]
  set bus [regsub {\[[0-9]+\]$} $port {}]
  dict lappend groups $bus [list $direction {*}$margins $view_late $flat_late $view_early $flat_early]
}
close $channel
verdict [expr {[llength $missing] == 0}] "port paths on both sides" \
  "[llength $missing] missing on one side [lrange $missing 0 3]"
puts "INFO  no port path on either side: [llength $untimed] port bits [lrange $untimed 0 5]"

# summary by bus, with the worst bit of each
set channel [open $out_summary w]
puts $channel ".. list-table:: Top's view against flat timing, SS, functional mode (ps)"
puts $channel "   :header-rows: 1\n"
foreach heading {Ports Direction Bits "Setup margin, worst" "Hold margin, worst" "Largest difference"} {
  puts $channel "   [expr {$heading eq "Ports" ? "* -" : "  -"}] $heading"
}
set worst_setup {}
set worst_hold {}
foreach bus [lsort -dictionary [dict keys $groups]] {
  set bits [dict get $groups $bus]
  set setup [lsort -real [lmap bit $bits { expr {[lindex $bit 1] eq "-" ? [continue] : [lindex $bit 1]} }]]
  set hold [lsort -real [lmap bit $bits { expr {[lindex $bit 2] eq "-" ? [continue] : [lindex $bit 2]} }]]
  set largest [tcl::mathfunc::max 0 {*}[lmap value [concat $setup $hold] { expr {abs($value)} }]]
  set cells [list "``$bus``" [lindex $bits 0 0] [llength $bits] \
    [expr {[llength $setup] ? [lindex $setup 0] : "-"}] [expr {[llength $hold] ? [lindex $hold 0] : "-"}] \
    [format %.1f $largest]]
  puts $channel "   * - [lindex $cells 0]"
  foreach cell [lrange $cells 1 end] {
    puts $channel "     - $cell"
  }
  if { [llength $setup] } {
    lappend worst_setup [list [lindex $setup 0] $bus]
  }
  if { [llength $hold] } {
    lappend worst_hold [list [lindex $hold 0] $bus]
  }
}
close $channel
foreach {name list} [list setup $worst_setup hold $worst_hold] {
  if { [llength $list] } {
    lassign [lindex [lsort -real -index 0 $list] 0] value bus
    puts "INFO  worst $name margin of the view: $value ps at $bus"
  }
}

if { $failures > 0 } {
  puts "$title: FAIL, $failures failed"
  exit 1
}
puts "$title: PASS"
