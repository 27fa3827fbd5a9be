source $::env(PROJECT_ROOT)/flow/common/scan_enable_tree.tcl
keep_scan_enable_tree
