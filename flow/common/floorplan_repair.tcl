# The floorplan stage repairs setup before any stage has read the
# don't-use list, and under wire-load models. Bar the listed cells here, and
# leave threshold-voltage swaps to the repairs that see placed wires.
set_dont_use $::env(DONT_USE_CELLS)
set ::env(SKIP_VT_SWAP) 1
set ::env(SKIP_CRIT_VT_SWAP) 1
