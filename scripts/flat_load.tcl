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

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set banks $::env(FLAT_BANKS)

# cell libraries of the corner, lvt first since the first library sets the
# units; of two releases of one group the older is the one the flow uses
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]
    need_file "liberty $group $vt $corner" [lindex $found 0]
    lappend libraries [lindex $found 0]
  }
}

# the macros have a typical view only, read at every corner
foreach macro {fakeregfile_128x64 fakeram7_64x256} {
  need_file "liberty $macro" $lib_dir/$macro.lib
  lappend libraries $lib_dir/$macro.lib
}
foreach library $libraries {
  read_liberty $library
}

# netlists, the bank's once for all its copies
need_file "top netlist" $::env(FLAT_TOP_NETLIST)
need_file "bank netlist" $::env(FLAT_BANK_NETLIST)
need_file "bank parasitics" $::env(FLAT_BANK_SPEF)
need_file "constraints" $::env(FLAT_SDC)
read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design salu

# parasitics, each bank copy under its own instance
foreach bank $banks {
  read_spef -path $bank $::env(FLAT_BANK_SPEF)
}
set top_spef $::env(FLAT_TOP_SPEF)
set have_top_spef [expr {$top_spef ne "" && [file readable $top_spef] && [file size $top_spef] > 0}]
verdict $have_top_spef "top parasitics" \
  [expr {$have_top_spef ? $top_spef : "none at '$top_spef', so the top's wires are not timed"}]
if { $have_top_spef } {
  read_spef $top_spef
}

# constraints of the mode, on the built trees
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The top's constraints name no register file, which only the bank's own
# constraints derate. Flat, the register files are the top's cells, so
# their typical-only view gets the same 10% here.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
