source $::env(PROJECT_ROOT)/flow/common/scan_enable_tree.tcl
source $::env(PROJECT_ROOT)/flow/top/scan_enable_tree.tcl

keep_scan_enable_tree

source $::env(PROJECT_ROOT)/flow/top/region_members.tcl
join_region_groups follow
