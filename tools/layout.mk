# The router's own tree builder spends skew on timing unless it is bounded.
# The flow's closing settings give the bounds in ps.
CTS_ARGS += -max_skew $(CTS_MAX_SKEW)
MACRO_CTS_ARGS += -max_skew $(MACRO_CTS_MAX_SKEW) -max_slew $(MACRO_CTS_MAX_SLEW)
