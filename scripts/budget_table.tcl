set title "partition budgets"
lassign $argv top_table out_table out_summary
set bank_tables [lrange $argv 3 end]
set failures 0

proc fail { detail } {
  puts "FAIL  $detail"
  puts "partition budgets: FAIL"
  exit 1
}

proc read_lines { path header } {
  if { ![file readable $path] || [file size $path] == 0 } {
    fail "cannot read '$path'"
  }
  set channel [open $path]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  if { [lindex $lines 0] ne $header } {
    fail "'$path' does not start with '$header'"
  }
  return [lrange $lines 1 end]
}

# the bank's own figures, a table for each mode
set rows {}
foreach path $bank_tables {
  foreach line [read_lines $path "mode\tgroup\tdirection\tports\tbudget_ps\tbank_ps\tbank_port\tlimit_ps"] {
    set fields [split $line \t]
    if { [llength $fields] != 8 || ![string is double -strict [lindex $fields 5]] } {
      fail "unparsed line in '$path': $line"
    }
    lappend rows $fields
  }
}
if { [llength $rows] == 0 } {
  fail "no bank figures in $bank_tables"
}

# the top's use of each bank port in each placement, functional mode only
set top_rows [read_lines $top_table "bank\tport\tdirection\tuse_ps\tbudget_ps"]
set placements {}
foreach line $top_rows {
  set fields [split $line \t]
  if { [llength $fields] != 5 || ![string is double -strict [lindex $fields 3]] } {
    fail "unparsed line in '$top_table': $line"
  }
  lappend top_uses $fields
  dict set placements [lindex $fields 0] 1
}

set channel [open $out_table w]
puts $channel "mode\tgroup\tdirection\tbudget_ps\tbank_ps\tbank_limit_ps\tbank_port\ttop_ps\ttop_port\tverdict"
set summary {}
foreach row $rows {
  lassign $row mode group direction ports budget bank bank_port limit
  set budget [format %.1f $budget]
  set verdicts {}
  if { $bank > $limit } {
    lappend verdicts "bank over"
  }

  # worst of the four placements, where the top's use was measured
  set top -
  set top_port -
  if { $mode eq "func" } {
    set uses [lmap fields $top_uses {
      expr {[string match $group [lindex $fields 1]] && [lindex $fields 2] eq $direction ? $fields : [continue]}
    }]
    set seen [lsort -unique [lmap fields $uses { lindex $fields 0 }]]
    if { [llength $seen] != [dict size $placements] || [dict size $placements] == 0 } {
      fail "$group $direction measured at the top in [llength $seen] of [dict size $placements] placements"
    }
    foreach fields $uses {
      if { $top eq "-" || [lindex $fields 3] > $top } {
        set top [lindex $fields 3]
        set top_port "[lindex $fields 0]/[lindex $fields 1]"
      }
      if { abs([lindex $fields 4] - $budget) > 0.05 } {
        fail "budget of [lindex $fields 0]/[lindex $fields 1] is [lindex $fields 4] ps at the top and $budget ps in the bank"
      }
    }
    if { $top > $budget } {
      lappend verdicts "top over"
    }
  }
  if { [llength $verdicts] == 0 } {
    set verdicts [list [expr {$mode eq "func" ? "within" : "bank within, top not measured"}]]
  }
  set verdict [join $verdicts ", "]
  puts $channel [join [list $mode $group $direction $budget $bank $limit $bank_port $top $top_port $verdict] \t]
  lappend summary [list $mode $group $direction $budget $bank $limit $top $top_port $verdict]
  puts "INFO  $mode $group $direction: budget $budget ps, bank $bank ps of $limit ps, top $top ps ($top_port), $verdict"
}
close $channel

set channel [open $out_summary w]
puts $channel ".. list-table:: Bank port budgets, SS (ps)"
puts $channel "   :header-rows: 1\n"
set headings {Mode Ports Direction Budget "Bank's own use" "Bank's limit" "Top's use, worst of four" "Worst placement" Verdict}
puts $channel "   * - [lindex $headings 0]"
foreach heading [lrange $headings 1 end] {
  puts $channel "     - $heading"
}
foreach row $summary {
  lassign $row mode group direction budget bank limit top top_port verdict
  set cells [list $mode "``$group``" $direction $budget $bank $limit $top \
    [expr {$top_port eq "-" ? "not measured" : "``$top_port``"}] $verdict]
  puts $channel "   * - [lindex $cells 0]"
  foreach cell [lrange $cells 1 end] {
    puts $channel "     - $cell"
  }
}
close $channel
puts "partition budgets: written to $out_table"
