source $::env(PROJECT_ROOT)/flow/common/scan_enable_tree.tcl
source $::env(PROJECT_ROOT)/flow/top/scan_enable_tree.tcl

# The repairs after the clock tree size every cell for slack and area
# together, and took the tree's BUFx6f down to BUFx2 and BUFx3 of the
# regular Vt: the scan-enable pins then came out over the slew limit in
# sign-off at the slow corner. The tree keeps the cells it was built with.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match scan_en_tree_* [$inst getName]] } {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        [$iterm getNet] setDoNotTouch 1
      }
    }
    incr kept
  }
}
utl::info FLW 934 "scan enable tree: $kept buffers and their nets kept as built"

source $::env(PROJECT_ROOT)/flow/top/region_members.tcl
join_region_groups follow
