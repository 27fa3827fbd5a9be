source $::env(PROJECT_ROOT)/flow/common/reserve.tcl

# monitor keep-out: bank 3 keeps M1 to M6 off it, the top adds M7
reserve_box $::env(MONITOR_KEEPOUT) {M7}

source $::env(PROJECT_ROOT)/flow/common/sequential_lvt.tcl
source $::env(PROJECT_ROOT)/flow/common/scan_swap.tcl
source $::env(PROJECT_ROOT)/flow/top/fences.tcl
