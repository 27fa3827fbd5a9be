# ECO on the routed top, as a stage of its own between detailed routing
# and the final stage: it reads the routed and filled database and writes
# the one that the final stage reads.
#
# The horizontal layers are closed where the channels cross only to steer
# the router (flow/top/fences.tcl). Once the wires are drawn, those
# obstructions stand for nothing on the chip, but a wire that reaches a
# pin at their edge is still marked against them. They are taken out here,
# and the router's own check must then find the layout clean.
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the crossing, found from the banks as fences.tcl finds it
set die_center [expr {[[$block getDieArea] xMax] / 2}]
set west_edge 0
set east_edge [[$block getDieArea] xMax]
set rows_north 0
set rows_south [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "salu_bank" } {
    continue
  }
  set box [$inst getBBox]
  if { [$box xMax] <= $die_center } {
    set west_edge [expr {max($west_edge, [$box xMax])}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin])}]
  }
  set rows_north [expr {max($rows_north, [$box yMin])}]
  set rows_south [expr {min($rows_south, [$box yMax])}]
}

# the banks stand on the track grid, up to a fraction of a micron from the
# origins that fences.tcl planned with
set slack [expr {round(1.0 * $dbu)}]
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  if { $layer ni {M2 M4 M6} } {
    continue
  }
  if { [$box xMin] >= $west_edge - $slack && [$box xMax] <= $east_edge + $slack
       && [$box yMin] >= $rows_south - $slack && [$box yMax] <= $rows_north + $slack } {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
if { $removed != 3 } {
  utl::error FLW 980 "found $removed routing obstructions at the crossing of the channels, not 3"
}
utl::info FLW 981 [format "removed the M2, M4 and M6 obstructions at the crossing, x %.3f to %.3f, y %.3f to %.3f" \
  [expr {double($west_edge) / $dbu}] [expr {double($east_edge) / $dbu}] \
  [expr {double($rows_south) / $dbu}] [expr {double($rows_north) / $dbu}]]

# Supply pins of cells added after the grid (the macro clock trees' root
# buffers) join their nets here, as the final stage would.
global_connect

# the router's own check over the whole layout
set report $::env(ECO_DRC_REPORT)
drt::check_drc -output_file $report
set channel [open $report]
set text [read $channel]
close $channel
set violations [regexp -all {violation type:} $text]
if { $violations > 0 } {
  utl::error FLW 982 "$violations router violations are left after the ECO; see $report"
}
utl::info FLW 983 "no router violation is left after the ECO"

write_db $::env(ECO_OUT)
# the DEF from which OpenROAD extracts the wires for the slew ECO's first round
write_def $::env(ECO_DEF_OUT)
