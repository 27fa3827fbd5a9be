# laypnr buffers nets into and over hardened blocks, and resets, against
# the slow edges that switching neighbours could give them. No limit of the
# project asks for that, and at the top it put in about 13,400 buffers on
# 11,600 nets after global routing; the rerouting round them sent a trunk
# net of the clock tree 50 um up the band and back. A level that sets
# ROUTER_CROSSTALK_CURES to 0 keeps only the repairs that its limits ask for.
set_signoff_parts -noise_cures $::env(ROUTER_CROSSTALK_CURES)
puts "crosstalk cures of nets into and over blocks: $::env(ROUTER_CROSSTALK_CURES)"
