# A functional ECO on a routed level's database, for ECO 2 on the top: the
# patched RTL's netlist, with the routed scan connections, replaces the
# logic whose registers it changes. ECO 1 ran the same steps on the bank
# (bank_netlist.tcl, kept as release 1.3 built it).
source $::env(ECO_ROUTE_TCL)
source $::env(ECO_NETLIST_TCL)
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START) $::env(ECO_SDC)

set ::clock_tree_built 1
source $::env(TIMING_SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set start {}
set start_ids {}
set start_places {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "CORE_SPACER" } {
    dict set start [$inst getName] [[$inst getMaster] getName]
    dict set start_ids [$inst getName] [$inst getId]
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }
}

eco_route_begin
set changed_nets [eco_take_netlist $::env(ECO_NETLIST)]

# start cells that the update removed, or replaced by a new cell of the
# same name, for the frozen placement's exceptions
set replaced {}
dict for {name id} $start_ids {
  set inst [$block findInst $name]
  if { $inst eq "NULL" || [$inst getId] != $id || [[$inst getMaster] getName] ne [dict get $start $name] } {
    lappend replaced $name
  }
}
set channel [open $::env(ECO_REPLACED) w]
puts $channel [join [lsort $replaced] "\n"]
close $channel
set channel [open $::env(ECO_START_CELLS) w]
foreach name [lsort [dict keys $start]] {
  puts $channel [join [list $name {*}[dict get $start_places $name]] "\t"]
}
close $channel

# New cells, and cells that kept their name but changed kind, are placed,
# and the rest stay where they are. Fillers give way where a new cell needs
# the room.
set added {}
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
    continue
  }
  if { [dict exists $start $name] && [dict get $start $name] eq [[$inst getMaster] getName] } {
    dict set kept $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  } else {
    lappend added [$inst getName]
  }
}
# A new cell that drives many bit slices goes to the middle of its loads,
# not to one end of them, where the update leaves it. The other new cells
# keep their places, which spread them over free sites.
set spread_limit 8
set moved 0
foreach name $added {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set loads [lsearch -all -inline -not [[$iterm getNet] getITerms] $iterm]
    if { [llength $loads] <= $spread_limit } {
      continue
    }
    set xs 0
    set ys 0
    foreach load $loads {
      lassign [[$load getInst] getLocation] x y
      incr xs $x
      incr ys $y
    }
    $inst setLocation [expr {$xs / [llength $loads]}] [expr {$ys / [llength $loads]}]
    incr moved
  }
}
utl::info FLW 963 "$moved new drivers of more than $spread_limit loads placed among their loads"

# New logic can broadcast a select or an enable to a whole word from one
# gate. Routed so, a select of ECO 1 took 220 ps to reach its far loads, and
# repair on the extracted wires would not split it. Each such net gets a
# buffer for each group of neighbouring loads, and the repair sizes them.
set group_size 10
set tree_buffer BUFx4f_ASAP7_75t_SL
set buffered 0
foreach name $added {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set net [$iterm getNet]
    set loads {}
    foreach load [$net getITerms] {
      if { $load ne $iterm } {
        lappend loads [list [lindex [[$load getInst] getLocation] 0] $load]
      }
    }
    if { [llength $loads] <= 2 * $group_size } {
      continue
    }
    set loads [lsort -integer -index 0 $loads]
    set groups [expr {([llength $loads] + $group_size - 1) / $group_size}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for { set first 0 } { $first < [llength $loads] } { incr first $size } {
      set pins {}
      set xs 0
      set ys 0
      foreach pair [lrange $loads $first [expr {$first + $size - 1}]] {
        set load [lindex $pair 1]
        lappend pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
        lassign [[$load getInst] getLocation] x y
        incr xs $x
        incr ys $y
      }
      set dbu [$block getDbUnitsPerMicron]
      set place [list [expr {double($xs) / [llength $pins] / $dbu}] [expr {double($ys) / [llength $pins] / $dbu}]]
      insert_buffer -buffer_cell $tree_buffer -load_pins $pins -location $place \
        -buffer_name eco_tree -net_name eco_tree
      incr buffered
    }
  }
}
utl::info FLW 964 "$buffered buffers split the new nets of more than [expr {2 * $group_size}] loads"

set added {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "CORE_SPACER" && ![dict exists $kept [$inst getName]] } {
    lappend added [$inst getName]
  }
}

set channel [open $::env(ECO_ADDED) w]
puts $channel [join [lsort $added] "\n"]
close $channel
utl::info FLW 960 "netlist ECO: $changed_nets nets change pins, [llength $added] cells placed anew"

set result [eco_route_finish $::env(ECO_RULES)]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $kept $name] } {
    $inst setPlacementStatus [dict get $kept $name]
  }
}
utl::info FLW 961 "netlist ECO placed and routed: $result"
if { [dict get $result violations] > 0 } {
  utl::error FLW 962 "[dict get $result violations] router violations after the netlist ECO"
}

write_db $::env(ECO_OUT)
write_def $::env(ECO_DEF_OUT)
