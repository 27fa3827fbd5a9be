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

proc finish { title } {
  global failures
  if { $failures > 0 } {
    puts "$title: FAIL, $failures failed"
    exit 1
  }
  puts "$title: PASS"
  exit 0
}

# a file that the session cannot do without ends it at once
proc need_file { name path } {
  global title
  if { $path eq "" || ![file readable $path] || [file size $path] == 0 } {
    verdict 0 $name "cannot read '$path'"
    finish $title
  }
}

# Cell libraries of a corner, lvt first since the first library sets the
# units. Of two releases of one group the older is the one the flow uses.
# The macros have a typical view only, read at every corner.
proc read_corner_libraries { corner macros } {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set libraries {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]
      need_file "liberty $group $vt $corner" [lindex $found 0]
      lappend libraries [lindex $found 0]
    }
  }
  foreach macro $macros {
    need_file "liberty $macro" $lib_dir/$macro.lib
    lappend libraries $lib_dir/$macro.lib
  }
  foreach library $libraries {
    read_liberty $library
  }
}

# Drivers of loaded nets that the parasitics leave out. An output pin with
# no net at all (a full adder's unused carry, say) has nothing to annotate
# and is counted apart; a name that resolves to no pin or port counts as
# a driver left out.
proc unannotated_loads {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set bare {}
  set unconnected 0
  foreach {line driver} [regexp -all -inline -line {^ (\S+)$} $text] {
    if { [string first / $driver] >= 0 } {
      set object [get_pins -quiet $driver]
    } else {
      set object [get_ports -quiet $driver]
    }
    if { $object eq "" } {
      lappend bare $driver
      continue
    }
    set net [get_nets -quiet -of_objects $object]
    if { $net eq "" } {
      incr unconnected
      continue
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if { [llength $loads] > 0 } {
      lappend bare $driver
    }
  }
  return [list $bare $unconnected]
}

proc mean { values } {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Early arrivals of a clock's rising edge at register clock pins, by owner:
# a register under one of the instances counts for that instance, any
# other for the top (""). Clock gates and macros are left out, as the
# flow's macro trees leave them out.
proc early_clock_arrivals { clock instances } {
  set arrivals [dict create]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set arrival [get_property $pin arrival_min_rise]
    if { [string match fake* $master] || [string match ICG* $master] || ![string is double -strict $arrival] } {
      continue
    }
    set owner ""
    foreach instance $instances {
      if { [string match $instance/* [get_full_name $pin]] } {
        set owner $instance
      }
    }
    dict lappend arrivals $owner $arrival
  }
  return $arrivals
}

# a figure in ps, or a failure where there is none
proc figure { name value detail } {
  if { ![string is double -strict $value] || abs($value) > 1e9 } {
    verdict 0 $name "no figure"
    return
  }
  puts [format "INFO  %s: %+.1f ps%s" $name $value [expr {$detail eq "" ? "" : ", $detail"}]]
}
