set target(level) salu

# monitor keep-out, 30 x 30 um centered at 70% of the width and 25% of the height
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set keepout_x [expr {([$die xMin] + 0.7 * [$die dx]) / $dbu}]
set keepout_y [expr {([$die yMin] + 0.25 * [$die dy]) / $dbu}]
set target(keepout) [list [expr {$keepout_x - 15}] [expr {$keepout_y - 15}] \
  [expr {$keepout_x + 15}] [expr {$keepout_y + 15}]]
set target(keepout_layers) {M1 M2 M3 M4 M5 M6 M7}

# layers
set target(max_routing_layer) M7
set target(supply_pin_layers) {M9}

# pins by interface
set target(pin_sides) {
  west {req_*}
  east {res_*}
  north {s_axi_* clk axi_clk rst_n axi_rst_n scan_* test_mode}
}

# banks with their pin edges north, program table macros facing each other
set target(macros) {
  salu_bank {count 4 orient {R0 MY} pins north}
  fakeram7_64x256 {count 2 orient {MY R0}}
}
set target(macro_channel_min) 4
set target(partition) salu_bank
set target(partition_count) 4
set target(partition_channel_max) 12

# scan: the top's own chains, and the banks' chains straight from the ports
set target(scan_chains) {32 33 34 35 36 37 38 39}
set target(scan_chain_limit) 2000
set target(partition_scan) {}
for {set bank 0} {$bank < 4} {incr bank} {
  for {set chain 0} {$chain < 8} {incr chain} {
    lappend target(partition_scan) [expr {8 * $bank + $chain}] "u_bank$bank/scan_in\[$chain\]"
  }
}

# signal wires over a bank only on the layer above the banks' own
set target(partition_wire_layers) {M7}
