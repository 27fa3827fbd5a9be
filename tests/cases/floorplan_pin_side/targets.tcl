set target(level) pin_side_case

set target(keepout) {10 10 20 20}
set target(reserved_margin) 2
set target(keepout_layers) {M1 M2 M3 M4 M5 M6}

set target(max_routing_layer) M6
set target(supply_pin_layers) {M6}

set target(pin_sides) {north {*}}

set target(macros) {}
set target(macro_channel_min) 4

set target(scan_chains) {0}
set target(scan_chain_limit) 2000
