# Settings of the top's slew ECO on OpenROAD's extraction
# (flow/common/eco_slew.tcl). Each round extracts, sizes up the drivers of
# nets with a pin over the margin under the slew limit, and places and
# routes what changed; the round after the last only counts. The flow stops
# if a pin is over its slew or capacitance limit then.
TOP_ECO_SLEW_ROUNDS = 3
TOP_ECO_SLEW_MARGIN = 5
# the cells' slew limit in their Liberty files, in ps
TOP_ECO_SLEW_LIMIT = 320
