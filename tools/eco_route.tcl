# Placement and routing of an ECO round's changes on a routed level, for
# flow/common/eco_slew.tcl, with laypnr's follow_edits: the first call
# opens an incremental session, and the call with -detailed places the
# changed cells (taking fillers out where they need room), routes the
# changed nets globally and in detail, and extracts for its timing report.

proc eco_route_begin {} {
  follow_edits
}

# returns a dict with overflow, violations, setup, hold and tns
proc eco_route_finish { rules } {
  return [follow_edits -detailed -extract_args [list -ext_model_file $rules -exact]]
}
