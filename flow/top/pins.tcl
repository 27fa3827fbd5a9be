set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [expr {[[$block getDieArea] xMax] / double($dbu)}]
set center [expr {$die / 2}]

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

# the request link enters the lane below the west program macro, and
# results leave by the lane below the east one
set program [[ord::get_db] findMaster fakeram7_64x256]
set lane_y0 [expr {$die - $::env(BAND_HEIGHT)}]
set lane_y1 [expr {([[$block getCoreArea] yMax] - [$program getHeight]) / double($dbu)}]
set_io_pin_constraint -pin_names [ports_matching {req_*}] -region left:$lane_y0-$lane_y1
set_io_pin_constraint -pin_names [ports_matching {res_*}] -region right:$lane_y0-$lane_y1

# clocks and resets at the band's center, where the clock tree is rooted
set_io_pin_constraint -pin_names [ports_matching {clk axi_clk rst_n axi_rst_n}] \
  -region top:[expr {$center - 6}]-[expr {$center + 6}]

# test ports west of them, the control port east
set_io_pin_constraint -pin_names [ports_matching {scan_* test_mode}] \
  -region top:[expr {$center - 58}]-[expr {$center - 8}]
set program_west_edge [expr {$die - [$program getWidth] / double($dbu) - 6}]
set_io_pin_constraint -pin_names [ports_matching {s_axi_*}] \
  -region top:[expr {$center + 8}]-$program_west_edge
