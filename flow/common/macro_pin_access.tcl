# A via dropped straight onto a macro's edge pin lands its metal inside the
# macro, one pitch from the supply rails there, wherever a track of the
# layer above runs over the pin. The cut layer above every signal pin of a
# macro is closed, so that wires leave the pin on its own layer first.
set block [ord::get_db_block]
set closed 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set transform [$inst getTransform]
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] && ![$iterm isOutputSignal] } {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set cut [[$box getTechLayer] getUpperLayer]
        if { $cut eq "NULL" } {
          continue
        }
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $rect
        odb::dbObstruction_create $block $cut [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
        incr closed
      }
    }
  }
}
utl::info FLW 975 "cut layer closed over $closed macro pin shapes"
