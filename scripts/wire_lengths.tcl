# Wire length of each signal net by layer, from a routed DEF, for
# scripts/spef_compare.py. Run by OpenROAD:
#   LENGTH_LEFS="tech.lef cells.lef ..." LENGTH_DEF=final.def LENGTH_OUT=lengths.txt \
#     openroad -no_splash -exit scripts/wire_lengths.tcl
# Each line: the net's name, then pairs of layer and length in database units.
foreach lef $::env(LENGTH_LEFS) {
  read_lef $lef
}
read_def $::env(LENGTH_DEF)
set out [open $::env(LENGTH_OUT) w]
set written 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last ""
  set lengths [dict create]
  while 1 {
    set op [$decoder next]
    if { $op == $odb::dbWireDecoder_END_DECODE } {
      break
    }
    if { $op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
         || $op == $odb::dbWireDecoder_SHORT } {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif { $op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT } {
      set point [$decoder getPoint]
      if { $last ne "" } {
        dict incr lengths $layer [expr {abs([lindex $point 0] - [lindex $last 0])
                                        + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    }
  }
  puts $out "[$net getName] $lengths"
  incr written
}
close $out
if { $written == 0 } {
  error "no routed signal net in $::env(LENGTH_DEF)"
}
puts "wire lengths of $written nets written to $::env(LENGTH_OUT)"
