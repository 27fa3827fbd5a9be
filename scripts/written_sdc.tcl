set title "constraints of $::env(LEVEL_DESIGN) as timed"
source [file join [file dirname [info script]] level_load.tcl]

# the netlist and parasitics of the set must fit each other
lassign [unannotated_loads] bare unconnected
verdict [expr {[llength $bare] == 0}] "parasitics" \
  "[llength $bare] loaded nets without extracted wires [lrange $bare 0 3], $unconnected output pins with no net"

# The mode's constraints as the timer holds them, each port delay against
# the register clock pin at the mean arrival, so that they need no helper.
set written $::env(LEVEL_WRITTEN)
write_sdc $written
set channel [open $written]
set text [read $channel]
close $channel
foreach command {create_clock set_clock_uncertainty set_input_delay set_output_delay set_load set_driving_cell set_timing_derate} {
  set count [regexp -all -line "^$command " $text]
  verdict [expr {$count > 0}] "$command" "$count commands in $written"
}

# a second session on the written file must give these again
puts [format "INFO  slack: setup %.2f ps, hold %.2f ps" [worst_slack -max] [worst_slack -min]]

finish $title
