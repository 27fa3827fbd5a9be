# The router's own tree builder spends skew on timing unless it is bounded.
# The flow's closing settings give the bounds in ps.
CTS_ARGS += -max_skew $(CTS_MAX_SKEW)
MACRO_CTS_ARGS += -max_skew $(MACRO_CTS_MAX_SKEW) -max_slew $(MACRO_CTS_MAX_SLEW)

# A level that sets ROUTER_CROSSTALK_CURES has the router's own cures of
# nets into and over hardened blocks set that way from global routing on.
ifneq ($(ROUTER_CROSSTALK_CURES),)
export ROUTER_CROSSTALK_CURES
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/tools/global_route.tcl
endif

# A level that sets ROUTED_REPAIR_ROUNDS has the router repair the routed
# wires after detailed routing, on their extraction.
ifneq ($(ROUTED_REPAIR_ROUNDS),)
export ROUTED_REPAIR_ROUNDS
export ROUTED_REPAIR_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)
export ROUTED_REPAIR_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
export ROUTED_REPAIR_SLEW_MARGIN = $(SLEW_MARGIN)
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/tools/detail_route.tcl
endif
