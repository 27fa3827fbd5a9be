# Repair settings of the bank's ECO rounds (flow/eco/bank_repair.tcl). The
# router's repair weighs area against slack, and at its default price it
# stopped with the new update logic 80 ps short while 7% of the core was
# free; a higher price of the period lets it buffer and size further.
proc eco_repair_settings {} {
  set_opt_config -area_per_period 20
}
