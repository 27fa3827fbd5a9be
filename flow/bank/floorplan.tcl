source $::env(PROJECT_ROOT)/flow/common/reserve.tcl

# monitor keep-out and its margin, with no cells and no wiring in any bank copy
lassign $::env(MONITOR_KEEPOUT) x0 y0 x1 y1
set margin $::env(RESERVED_MARGIN_UM)
reserve_box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
  [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {M1 M2 M3 M4 M5 M6}

source $::env(PROJECT_ROOT)/flow/common/sequential_lvt.tcl
source $::env(PROJECT_ROOT)/flow/common/scan_swap.tcl
