# The floorplan's setup repair runs before the flow reads its don't-use list,
# and moves flops to RVT and SLVT. They go back to LVT here, ahead of the scan
# swap, which keeps each flop's Vt.
set restored 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp {^((DFF|SDF|ICG|DHL|DLL)\w*_ASAP7_75t_)(R|SL)$} [[$inst getMaster] getName] -> stem] } {
    $inst swapMaster [[ord::get_db] findMaster ${stem}L]
    incr restored
  }
}
utl::info FLW 904 "$restored sequential cells set back to LVT"
