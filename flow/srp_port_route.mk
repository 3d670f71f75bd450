# ============================================================================
# srp_port_route.mk : srp_port clock tree, routing and GDS
# ============================================================================
PORT_ROUTE_CORES ?= 8

# ----------------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------------
# port_stage writes the thread count into each recipe when it is called, so
# NUM_CORES is raised around these calls only. A count on make's command
# line still wins.
PORT_PLACE_CORES := $(NUM_CORES)
NUM_CORES        := $(PORT_ROUTE_CORES)

$(eval $(call port_stage,4_1_cts,$(PORT_BUILD)/3_3_detail_place.odb,4_1_cts,flow/common/clock_feed.tcl))
$(eval $(call port_stage,5_1_global_route,$(PORT_BUILD)/4_1_cts.odb,5_1_global_route,flow/common/register_vt.tcl))
$(eval $(call port_stage,5_2_detail_route,$(PORT_BUILD)/5_1_global_route.odb,5_2_detail_route))

# ----------------------------------------------------------------------------
# Timing ECO
# ----------------------------------------------------------------------------
# Setup and short hold paths are mended on extracted parasitics by
# threshold-voltage swaps alone, so that every routed wire is kept.
$(eval $(call port_stage,5_3_eco,$(PORT_BUILD)/5_2_detail_route.odb,5_3_eco,flow/common/routed.tcl flow/common/vt_swap_apply.tcl flow/common/register_vt.tcl))

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
# The final stage writes the database, DEF, netlist and parasitics together.
$(eval $(call port_stage,final,$(PORT_BUILD)/5_3_eco.odb,6_1_final,flow/common/routed.tcl))

NUM_CORES := $(PORT_PLACE_CORES)

PORT_FINAL_FILES := $(foreach ext,def v spef,$(PORT_BUILD)/final.$(ext))
$(PORT_FINAL_FILES): $(PORT_BUILD)/final.odb
	@test -f $@

$(eval $(call content_stamp,$(PORT_BUILD)/stamps/final_gds,$(PORT_BUILD)/final.def flow/srp_port/6_2_gds.tcl flow/srp_port/config.mk,$(PORT_SETTINGS)))

$(PORT_BUILD)/final.gds: $(PORT_BUILD)/stamps/final_gds
	$(PORT_RUN) RUN_SCRIPT=flow/srp_port/6_2_gds.tcl RUN_LOG_NAME_STEM=6_2_gds

.PHONY: port-cts port-global-route port-route port-eco port-final port-gds
port-cts:           $(PORT_BUILD)/4_1_cts.odb
port-global-route:  $(PORT_BUILD)/5_1_global_route.odb
port-route:         $(PORT_BUILD)/5_2_detail_route.odb
port-eco:           $(PORT_BUILD)/5_3_eco.odb
port-final:         $(PORT_BUILD)/final.odb $(PORT_FINAL_FILES)
port-gds:           $(PORT_BUILD)/final.gds
