# Functional ECO on a routed level, for flow/eco/bank_netlist.tcl, with the
# router's update_netlist: the database takes on the new netlist at every
# register, macro and output port, keeps the cells that still serve, removes
# those left dead and puts each new cell near its pins, not yet legally.

# returns the number of nets whose pins changed
proc eco_take_netlist { netlist } {
  return [update_netlist $netlist]
}
