# ECO round on a routed level: slew repaired on OpenROAD's extraction, which
# sign-off reads, rather than on the router's own (flow/common/open_extract.tcl
# says where the two differ).
#
# Run by the stock flow's 'run' target, in the level's settings. Inputs, from
# the environment:
#   ECO_SLEW_IN      routed database, in the results folder
#   ECO_SLEW_SDC     its constraints, in the results folder
#   ECO_SLEW_SPEF    OpenROAD's extraction of that database
#   ECO_SLEW_LIMIT   the cells' slew limit, in ps
#   ECO_SLEW_MARGIN  percent of it kept in hand
#   ECO_SLEW_CHECK   1: count and report only, and change nothing
#   ECO_SLEW_OUT     database to write when cells changed (full path)
#   ECO_SLEW_DEF     its DEF, for the next extraction
#   ECO_SLEW_STATUS  file that gets one word: clean, repaired or over
#   ECO_DRC_REPORT   the router's check of the whole layout after a change
#   ECO_ROUTE_TCL    the router's hook that places and routes the changes:
#                    eco_route_begin before them, eco_route_finish after,
#                    which returns a dict with overflow and violations
source $::env(ECO_ROUTE_TCL)
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_SLEW_IN) $::env(ECO_SLEW_SDC)
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SLEW_SPEF)

set block [ord::get_db_block]
set margin $::env(ECO_SLEW_MARGIN)

proc write_status { word } {
  set channel [open $::env(ECO_SLEW_STATUS) w]
  puts $channel $word
  close $channel
}

# the round ends here without writing a database
proc end_round { word } {
  write_status $word
  exit 0
}

proc limit_misses {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

lassign [limit_misses] slews loads
utl::info FLW 990 "on OpenROAD's extraction: $slews pins over their slew limit, $loads over their capacitance limit"
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min

if { $::env(ECO_SLEW_CHECK) } {
  end_round [expr { $slews + $loads == 0 ? "clean" : "over" }]
}

# The pins over the margin: the design's slew limit is tightened to it. A
# pin whose own limit is tighter still (a bank input, from the bank's view)
# keeps that limit without the margin; the next round's count holds it to it.
set tight [expr {$::env(ECO_SLEW_LIMIT) * (1.0 - $margin / 100.0)}]
set_max_transition $tight [current_design]
with_output_to_variable text { report_check_types -max_slew -violators }
set over {}
foreach line [split $text "\n"] {
  if { [regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name] } {
    lappend over $name
  }
}
utl::info FLW 991 "[llength $over] pins over [format %.1f $tight] ps, $margin% under the cells' limit"

proc pin_slew { pin } {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc worst_load_slew { net } {
  set worst 0.0
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set worst [expr {max($worst, [pin_slew $load])}]
  }
  return $worst
}

# The cells of a driver's kind at the same threshold voltage that the flow may
# use, larger ones in order of area.
proc stronger_cells { cell } {
  set pattern {^(.+?)x(\d+(?:p\d+)?f?)_(ASAP7_75t_\w+)$}
  if { ![regexp $pattern $cell -> kind size flavor] } {
    return {}
  }
  set area [get_property [lindex [get_lib_cells */$cell] 0] area]
  set found {}
  foreach candidate [get_lib_cells */${kind}x*_$flavor] {
    set name [get_name $candidate]
    if { ![regexp $pattern $name -> other_kind other_size other_flavor]
         || $other_kind ne $kind || $other_flavor ne $flavor } {
      continue
    }
    if { [get_property $candidate dont_use] } {
      continue
    }
    set candidate_area [get_property $candidate area]
    if { $candidate_area > $area } {
      lappend found [list $candidate_area $name]
    }
  }
  return [lmap pair [lsort -real -index 0 -unique $found] { lindex $pair 1 }]
}

# Each net with a pin over the margin gets its driver sized up, one size at a
# time, until every load is within it or the largest size is reached. The
# wires stay as they are; the placement of the larger cells and the routes at
# their pins follow.
eco_route_begin
set resized 0
set left {}
set done {}
foreach name $over {
  set net [get_nets -of_objects [get_pins $name]]
  set net_name [get_full_name $net]
  if { [dict exists $done $net_name] } {
    continue
  }
  dict set done $net_name 1
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if { [llength $driver] != 1 } {
    lappend left "$name (no driving cell)"
    continue
  }
  set inst [get_cells -of_objects $driver]
  set inst_name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  set start [worst_load_slew $net]
  set reached $cell
  foreach candidate [stronger_cells $cell] {
    replace_cell $inst_name $candidate
    set reached $candidate
    if { [worst_load_slew $net] <= $tight } {
      break
    }
  }
  set end [worst_load_slew $net]
  if { $reached ne $cell } {
    incr resized
  }
  utl::info FLW 995 [format "%s: %s %s to %s, worst load %.1f to %.1f ps" \
    $net_name $inst_name $cell $reached $start $end]
  if { $end > $tight } {
    lappend left $name
  }
}
utl::info FLW 996 "$resized drivers sized up; [llength $left] pins still over the margin: [lrange $left 0 9]"

if { $resized == 0 } {
  # nothing within the margin can be repaired; misses over the limits
  # themselves fail the stage
  end_round [expr { $slews + $loads == 0 ? "clean" : "over" }]
}

set routed [eco_route_finish $::env(PLATFORM_DIR)/rcx_patterns.rules]
utl::info FLW 992 "placed and routed the changes: $routed"
if { [dict get $routed overflow] > 0 || [dict get $routed violations] > 0 } {
  utl::error FLW 993 "the ECO's routing left overflow or violations: $routed"
}

# the fillers that the edits took out, and the supply pins of new cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set report $::env(ECO_DRC_REPORT)
drt::check_drc -output_file $report
set channel [open $report]
set text [read $channel]
close $channel
set violations [regexp -all {violation type:} $text]
if { $violations > 0 } {
  utl::error FLW 994 "$violations router violations after the ECO round; see $report"
}

write_db $::env(ECO_SLEW_OUT)
write_def $::env(ECO_SLEW_DEF)
write_status repaired
