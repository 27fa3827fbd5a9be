source [file join [file dirname [info script]] timer_common.tcl]
set title "crossing skew"

# Skew between two synchronous clocks at every register pair that a path
# crosses, on a level's extraction at one corner: the capture register's
# clock arrival less the launch register's, both late, for the earliest
# path to every endpoint in each direction. The limit is twice the trees'
# skew bound, which allows for what routing adds to a tree.
set corner $::env(SKEW_CORNER)
read_corner_libraries $corner $::env(SKEW_MACROS)
foreach view $::env(SKEW_VIEWS) {
  need_file "view" $view
  read_liberty $view
}
need_file "netlist" $::env(SKEW_NETLIST)
need_file "parasitics" $::env(SKEW_SPEF)
need_file "constraints" $::env(SKEW_SDC)
read_verilog $::env(SKEW_NETLIST)
link_design $::env(SKEW_DESIGN)
read_spef $::env(SKEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SKEW_SDC)
set_propagated_clock [all_clocks]

set limit $::env(SKEW_LIMIT)
lassign $::env(SKEW_CLOCKS) first second
foreach {from to} [list $first $second $second $first] {
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay min \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set skews {}
  set gates 0
  foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set launch_pin [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "name == CLK"]
    set capture_pin [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "name == CLK"]
    if { [llength $launch_pin] != 1 || [llength $capture_pin] != 1 } {
      continue
    }
    # a clock gate's enable is timed to the gate, which stands ahead of
    # the registers in the tree on purpose
    if { [get_property $end lib_pin_name] ni {D SI} } {
      incr gates
      continue
    }
    set launch [get_property $launch_pin arrival_max_rise]
    set capture [get_property $capture_pin arrival_max_rise]
    lappend skews [list [expr {$capture - $launch}] [get_full_name $start] [get_full_name $end]]
  }
  verdict [expr {[llength $skews] > 0}] "$from to $to paths" \
    "[llength $skews] register pairs of [llength $paths] paths, $gates to clock gate enables left out"
  if { [llength $skews] == 0 } {
    continue
  }
  set sorted [lsort -real -index 0 $skews]
  lassign [lindex $sorted 0] least least_start least_end
  lassign [lindex $sorted end] most most_start most_end
  verdict [expr {abs($most) <= $limit && abs($least) <= $limit}] "$from to $to skew" \
    [format "capture less launch %.1f ps (%s to %s) to %.1f ps (%s to %s), limit %.1f" \
      $least $least_start $least_end $most $most_start $most_end $limit]
}
finish $title
