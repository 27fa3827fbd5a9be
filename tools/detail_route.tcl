# After detailed routing, laypnr's repair_routed_timing repairs slew,
# capacitance, setup and hold on the extracted wires, routes the changes
# and extracts again, and takes back a round that makes things worse. A
# net whose detailed route went far round its global route (a capture
# register of bank 3's channel to the band, down the north-south channel
# and back over bank 3, 0.49 ns of slew at SS) is seen only here.
#
# Every net is priced exactly: priced selectively, two nets into bank 3's
# half of the channel read under the slew limit here and 0.351 and 0.348 ns
# at SS in sign-off (layout B7). Slew is repaired to the level's margin
# under the limits.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
repair_routed_timing -rounds $::env(ROUTED_REPAIR_ROUNDS) \
  -setup_margin $::env(ROUTED_REPAIR_SETUP_MARGIN) -hold_margin $::env(ROUTED_REPAIR_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $rules -exact] \
  -design_args [list -slew_margin $::env(ROUTED_REPAIR_SLEW_MARGIN)]
