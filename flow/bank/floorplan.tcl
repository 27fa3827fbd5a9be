source $::env(PROJECT_ROOT)/flow/common/reserve.tcl

# monitor keep-out and its margin, with no cells and no wiring in any bank copy
lassign $::env(MONITOR_KEEPOUT) x0 y0 x1 y1
set margin $::env(RESERVED_MARGIN_UM)
reserve_box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
  [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {M1 M2 M3 M4 M5 M6}

# The M5 straps stop short of the reserved area, and miss the lower rail of
# the first row above it, 0.07 um over its edge. That rail was fed only from
# its ends, 34 um apart, and a clock buffer on it dropped 0.79% of VDD
# (limit 0.75%). One more row above the area takes no cells.
set row_height [expr {[[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight] / 1000.0}]
reserve_box [list [expr {$x0 - $margin}] [expr {$y1 + $margin}] \
  [expr {$x1 + $margin}] [expr {$y1 + $margin + $row_height}]] {}

source $::env(PROJECT_ROOT)/flow/common/sequential_lvt.tcl
source $::env(PROJECT_ROOT)/flow/common/scan_swap.tcl
