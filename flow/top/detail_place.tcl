source $::env(PROJECT_ROOT)/flow/top/region_members.tcl
join_region_groups nearest
