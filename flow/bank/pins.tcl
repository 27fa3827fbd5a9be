set block [ord::get_db_block]
set width [expr {[[$block getDieArea] xMax] / double([$block getDbUnitsPerMicron])}]

proc ports_matching { patterns } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if { [string match $pattern [$bterm getName]] } {
        lappend names [$bterm getName]
      }
    }
  }
  return $names
}

# clock, reset, commit and conditions at the north-west corner
set_io_pin_constraint -pin_names [ports_matching {clk rst_n cmt_commit rtn_cond*}] -region top:2-8

# test ports beside them
set_io_pin_constraint -pin_names [ports_matching {scan_en test_mode scan_in* scan_out*}] \
  -region top:8-14

# issue and return buses along the rest of the north edge
set_io_pin_constraint -pin_names [ports_matching {iss_* rtn_value*}] \
  -region top:14-[expr {$width - 2}]
