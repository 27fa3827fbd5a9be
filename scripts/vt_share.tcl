set failures 0

proc verdict { ok name detail } {
  global failures
  if { $ok } {
    puts "PASS  $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    incr failures
  }
}

proc share { counts total } {
  join [lmap vt {L R SL} {
    set count [expr {[dict exists $counts $vt] ? [dict get $counts $vt] : 0}]
    format "%s %d (%.1f%%)" [dict get {L LVT R RVT SL SLVT} $vt] $count [expr {$total > 0 ? 100.0 * $count / $total : 0}]
  }] ", "
}

# instances of a flat netlist as {master name {pin net ...}}
proc instances { path } {
  set channel [open $path]
  set text [read $channel]
  close $channel
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all -line {//.*$} $text {} text
  regsub -all {\mendmodule\M} $text {;} text
  set found {}
  foreach statement [split $text ";"] {
    if { ![regexp {^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$} $statement -> master name body] } {
      continue
    }
    if { $master in {module input output inout wire reg assign supply0 supply1} } {
      continue
    }
    set pins {}
    foreach {match pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $body] {
      lappend pins $pin $net
    }
    lappend found [list $master $name $pins]
  }
  return $found
}

# buffers and inverters that a clock port reaches through buffers,
# inverters and clock gates
proc clock_buffers { cells } {
  set loads {}
  foreach cell $cells {
    lassign $cell master name pins
    if { [regexp {^(BUF|INV|HB|ICG)} $master] } {
      foreach {pin net} $pins {
        if { $pin in {A CLK} } {
          dict lappend loads $net $cell
        }
      }
    }
  }
  set pending {clk axi_clk}
  set seen {}
  set buffers {}
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { [dict exists $seen $net] || ![dict exists $loads $net] } {
      continue
    }
    dict set seen $net 1
    foreach cell [dict get $loads $net] {
      lassign $cell master name pins
      if { ![string match ICG* $master] } {
        lappend buffers $master
      }
      foreach {pin out} $pins {
        if { $pin in {Y GCLK} } {
          lappend pending $out
        }
      }
    }
  }
  return $buffers
}

lassign $argv limit
foreach {label path} [lrange $argv 1 end] {
  if { ![file readable $path] || [file size $path] == 0 } {
    verdict 0 "$label SLVT share" "cannot read '$path'"
    continue
  }
  set cells [instances $path]

  # fillers, taps and decaps carry no logic; macros and partitions have no Vt
  set counts {}
  set flops {}
  set excluded {}
  set total 0
  foreach cell $cells {
    set master [lindex $cell 0]
    if { [regexp {^(FILLER|DECAP|TAPCELL)} $master] || ![regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt] } {
      dict incr excluded $master
      continue
    }
    dict incr counts $vt
    incr total
    if { [regexp {^(DFF|SDF|ASYNC_DFF)} $master] } {
      dict incr flops $vt
    }
  }
  set clock {}
  foreach master [clock_buffers $cells] {
    regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt
    dict incr clock $vt
  }
  if { $total == 0 } {
    verdict 0 "$label SLVT share" "no cell of the kit in '$path'"
    continue
  }
  set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
  set percent [expr {100.0 * $slvt / $total}]
  verdict [expr {$percent <= $limit}] "$label SLVT share" \
    [format "%.1f%% of %d cells, limit %s%%; %s" $percent $total $limit [share $counts $total]]
  set flop_total [tcl::mathop::+ 0 {*}[dict values $flops]]
  set clock_total [tcl::mathop::+ 0 {*}[dict values $clock]]
  puts "INFO  $label flops: $flop_total, [share $flops $flop_total]"
  puts "INFO  $label clock buffers and inverters: $clock_total, [share $clock $clock_total]"
  puts "INFO  $label left out: [join [lmap {name count} $excluded { format "%s %d" $name $count }] {, }]"
}

if { $failures > 0 } {
  puts "threshold-voltage mix: FAIL, $failures failed"
  exit 1
}
puts "threshold-voltage mix: PASS"
