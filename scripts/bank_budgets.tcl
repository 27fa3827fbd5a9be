set title "bank budgets $::env(BUDGET_MODE)"
source [file join [file dirname [info script]] level_load.tcl]

# each port's budget, from the bank's constraints as the timer held them
set written $::env(BUDGET_SDC)
need_file "constraints as timed" $written
set channel [open $written]
set text [read $channel]
close $channel
set budgets {}
foreach {line command value ports} [regexp -all -inline -line \
    {^(set_input_delay|set_output_delay) ([0-9.]+) .*-max .*\[get_ports \{([^\}]+)\}\]$} $text] {
  foreach port $ports {
    dict set budgets $port $value
  }
}
set uncertainty ""
regexp -line {^set_clock_uncertainty -setup ([0-9.]+) clk$} $text -> uncertainty
if { [dict size $budgets] == 0 || $uncertainty eq "" } {
  verdict 0 "budgets" "no port delay or no setup uncertainty in $written"
  finish $title
}
set period [get_property [get_clocks clk] period]

# The bank's share of a port is the time it uses inside against the clock
# at the mean arrival: for an input the time from the port to its capture
# with setup, for an output the latest arrival at the port. Each is what
# remains of the period and setup uncertainty after the budget and the
# port's setup slack.
set table [open $::env(BUDGET_TABLE) w]
puts $table "mode\tgroup\tdirection\tports\tbudget_ps\tbank_ps\tbank_port\tlimit_ps"
foreach {group direction} $::env(BUDGET_GROUPS) {
  set ports [get_ports -quiet $group]
  set worst {}
  set unbudgeted {}
  set untimed {}
  foreach port $ports {
    set name [get_full_name $port]
    if { [get_property $port direction] ne $direction } {
      verdict 0 "$group" "$name is [get_property $port direction], not $direction"
      continue
    }
    if { ![dict exists $budgets $name] } {
      lappend unbudgeted $name
      continue
    }
    set slack [get_property $port slack_max]
    if { ![string is double -strict $slack] || abs($slack) > 1e9 } {
      lappend untimed $name
      continue
    }
    set budget [dict get $budgets $name]
    set used [expr {$period - $uncertainty - $budget - $slack}]
    if { $worst eq "" || $used > [lindex $worst 0] } {
      set worst [list $used $name $budget]
    }
  }
  set ok [expr {[llength $ports] > 0 && $worst ne "" && [llength $unbudgeted] == 0 && [llength $untimed] == 0}]
  set detail "[llength $ports] ports, [llength $unbudgeted] without a budget [lrange $unbudgeted 0 3],\
    [llength $untimed] without a timed path [lrange $untimed 0 3]"
  if { $worst ne "" } {
    lassign $worst used name budget
    set limit [expr {$period - $uncertainty - $budget}]
    append detail [format ", worst %.1f ps at %s against %.1f ps" $used $name $limit]
    puts $table [format "%s\t%s\t%s\t%d\t%s\t%.1f\t%s\t%.1f" $::env(BUDGET_MODE) $group $direction \
      [llength $ports] $budget $used $name $limit]
  }
  verdict $ok "$group $direction" $detail
}
close $table

finish $title
