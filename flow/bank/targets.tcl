set target(level) salu_bank

# utilization: cells, taps and macros over the core less the reserved area
set target(utilization_percent) 62
set target(utilization_tolerance) 5

# monitor keep-out in bank 3's frame, reserved to 34 x 34 um in every copy
set target(keepout) {42.2 60 72.2 90}
set target(reserved_margin) 2
set target(keepout_layers) {M1 M2 M3 M4 M5 M6}

# layers
set target(max_routing_layer) M6
set target(supply_pin_layers) {M6}

# every port on the pin edge, the clock, commit and conditions at its corner
set target(pin_sides) {north {*}}
set target(corner_pins) {north-west 10 {clk cmt_commit rtn_cond*}}

# four register files to an array, upright or mirrored, pins facing a
# channel of at least 4 um
set package [open rtl/salu_pkg.sv]
regexp {ARRAYS_PER_BANK\s*=\s*(\d+)} [read $package] -> arrays_per_bank
close $package
set target(macros) [list fakeregfile_128x64 [list count [expr {4 * $arrays_per_bank}] orient {R0 MY}]]
set target(macro_channel_min) 4

# scan
set target(scan_chains) {0 1 2 3 4 5 6 7}
set target(scan_chain_limit) 2000
