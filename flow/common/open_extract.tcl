# Extraction of a routed level by OpenROAD's own extractor, for the ECO that
# repairs slew and load on what sign-off will read.
#
# The router's extraction and OpenROAD's, run with the same rules on the same
# routed top, disagree net by net. Fitted over 28,000 nets, their capacitance
# per micron agrees within 3% on M5 to M7 and the router's reads 7 to 20%
# more on M2 to M4; but on long parallel runs OpenROAD's reads up to 22%
# more, since it counts more coupling to the neighbours and between
# branches of the same net (run record Closure on a second bank build). Two
# nets into bank 3's half of the channel passed the repair on the router's
# extraction and failed the slew limit in sign-off (layouts B7 and B8 of
# Release 1.1 closure).
#
# Inputs, from the environment:
#   EXTRACT_LEFS   technology LEF first, then the cells', macros' and blocks'
#   EXTRACT_DEF    the routed level
#   EXTRACT_RULES  the extraction rules file of the platform
#   EXTRACT_RC     the platform's setRC.tcl, whose via resistances (kohm) are
#                  given to the cut layers, which the LEF leaves without
#   EXTRACT_SPEF   the file to write
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

set channel [open $::env(EXTRACT_RC)]
set vias 0
foreach line [split [read $channel] "\n"] {
  if { [regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohm] } {
    set layer [[ord::get_db_tech] findLayer $name]
    if { $layer eq "NULL" } {
      error "the via layer $name of $::env(EXTRACT_RC) is not in the technology"
    }
    $layer setResistance [expr {$kohm * 1000.0}]
    incr vias
  }
}
close $channel
if { $vias == 0 } {
  error "no via resistance found in $::env(EXTRACT_RC)"
}
puts "via resistances from $::env(EXTRACT_RC): $vias layers"

extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
