# ============================================================================
# srp_top.mk : srp_top synthesis, placement and partition views
# ============================================================================
TOP_BUILD      ?= build/srp_top
TOP_PORT_VIEWS ?= $(TOP_BUILD)/port_views
# Threads: four for the stages up to global route, as in the runs on
# record, and ten for detailed routing. top_stage writes the count into each
# recipe when it is called; a count on make's command line still wins.
TOP_THREADS       ?= 4
TOP_ROUTE_THREADS ?= 10
TOP_RTL        ?= $(sort $(wildcard rtl/common/*.sv)) \
                  $(sort $(wildcard rtl/port/*.sv)) \
                  $(sort $(wildcard rtl/top/*.sv))
TOP_VT         ?= RVT LVT

# The lockup latches stay DLLx1: repair would otherwise upsize them to drive
# the wire to the partitions' scan inputs, where a buffer serves as well.
TOP_DONT_USE := $(PORT_DONT_USE) DLLx2_ASAP7* DLLx3_ASAP7*

TOP_ORFS = $(ORFS_MAKE) \
  DESIGN_CONFIG=flow/srp_top/config.mk \
  WORK_HOME=$(TOP_BUILD)/orfs \
  NUM_CORES=$(TOP_THREADS) \
  TOP_RTL="$(TOP_RTL)" \
  TOP_PORT_VIEWS=$(TOP_PORT_VIEWS) \
  PORT_CLOCK_TREE=$(PORT_VIEW_TREE) \
  ASAP7_USE_VT="$(TOP_VT)" \
  DONT_USE_CELLS="$(TOP_DONT_USE)"

TOP_RUN = BUILD_DIR=$(TOP_BUILD) $(TOP_ORFS) run

TOP_SETTINGS      = $(TOP_VT) $(TOP_DONT_USE) $(PORT_VIEW_TREE)
TOP_STAGE_INPUTS := flow/common/stage.tcl flow/common/scan.tcl flow/srp_top/views.tcl \
                    flow/srp_top/settings.tcl flow/srp_top/config.mk constraints/srp_top_func.sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
TOP_SYNTH_INPUTS := $(TOP_RTL) flow/common/synth.tcl flow/srp_top/canonicalize.tcl \
                    flow/srp_top/config.mk constraints/srp_top_func.sdc

$(eval $(call content_stamp,$(TOP_BUILD)/stamps/1_synth_netlist,$(TOP_SYNTH_INPUTS),$(TOP_SETTINGS)))

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/stamps/1_synth_netlist
	$(TOP_ORFS) do-yosys-canonicalize do-yosys
	mkdir -p $(TOP_BUILD)/reports
	cp $(TOP_BUILD)/orfs/results/asap7/srp_top/base/1_2_yosys.v $@
	cp $(TOP_BUILD)/orfs/reports/asap7/srp_top/base/synth_stat.txt $(TOP_BUILD)/reports/1_synth_stat.txt

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------
# Written from the routed partition in the partition's own ORFS settings,
# each corner in a session of its own, with its clock tree propagated and
# the final stage's parasitics. Extracted again in the view's session, the
# same database gave clock tree paths 85 to 100 ps shorter at SS than the
# final SPEF, and the top's tree was balanced on them (run T5). CI starts
# the top early from the partition's placed database, which has no tree.
PORT_VIEW_ODB   ?= $(PORT_BUILD)/final.odb
PORT_VIEW_SPEF  ?= $(if $(filter %/final.odb,$(PORT_VIEW_ODB)),$(PORT_BUILD)/final.spef)
PORT_VIEW_TREE  ?= $(if $(filter %/final.odb,$(PORT_VIEW_ODB)),1,0)
PORT_VIEW_FILES := $(TOP_PORT_VIEWS)/srp_port.lef \
                   $(foreach corner,SS TT FF,$(TOP_PORT_VIEWS)/srp_port_$(corner).lib)

PORT_VIEW_RUN = PORT_ODB=$(PORT_VIEW_ODB) PORT_SDC=constraints/srp_port_func.sdc \
  PORT_SPEF=$(PORT_VIEW_SPEF) PORT_CLOCK_TREE=$(PORT_VIEW_TREE) TOP_PORT_VIEWS=$(TOP_PORT_VIEWS) \
  $(PORT_ORFS) WORK_HOME=$(TOP_BUILD)/port_orfs NUM_CORES=$(TOP_THREADS) run

$(eval $(call content_stamp,$(TOP_BUILD)/stamps/port_views,$(PORT_VIEW_ODB) $(PORT_VIEW_SPEF) constraints/srp_port_func.sdc flow/srp_top/views.tcl flow/srp_top/port_lib.tcl flow/srp_top/port_lef.tcl,$(PORT_VIEW_TREE)))

$(TOP_PORT_VIEWS)/srp_port.lef: $(TOP_BUILD)/stamps/port_views
	@mkdir -p $(@D)
	$(PORT_VIEW_RUN) RUN_SCRIPT=flow/srp_top/port_lef.tcl RUN_LOG_NAME_STEM=port_lef

$(TOP_PORT_VIEWS)/srp_port_%.lib: $(TOP_BUILD)/stamps/port_views
	@mkdir -p $(@D)
	VIEW_CORNER=$* $(PORT_VIEW_RUN) RUN_SCRIPT=flow/srp_top/port_lib.tcl RUN_LOG_NAME_STEM=port_lib_$*

# ----------------------------------------------------------------------------
# OpenROAD stages
# ----------------------------------------------------------------------------
# $(1) stage, $(2) previous result, $(3) further inputs
define top_stage
$(eval $(call content_stamp,$(TOP_BUILD)/stamps/$(1),$(2) $(PORT_VIEW_FILES) flow/srp_top/$(1).tcl $(3) $(TOP_STAGE_INPUTS),$(TOP_SETTINGS)))
$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/stamps/$(1)
	@mkdir -p $(TOP_BUILD)/reports
	$(TOP_RUN) RUN_SCRIPT=flow/srp_top/$(1).tcl RUN_LOG_NAME_STEM=$(1)
endef

$(eval $(call top_stage,1_synth,$(TOP_BUILD)/1_synth.v))
$(eval $(call top_stage,2_floorplan,$(TOP_BUILD)/1_synth.odb))
$(eval $(call top_stage,3_macro_place,$(TOP_BUILD)/2_floorplan.odb))
$(eval $(call top_stage,4_pin_place,$(TOP_BUILD)/3_macro_place.odb,flow/srp_top/pins.txt))
$(eval $(call top_stage,5_tapcell,$(TOP_BUILD)/4_pin_place.odb))
$(eval $(call top_stage,6_pdn,$(TOP_BUILD)/5_tapcell.odb,flow/srp_top/bumps.tcl))
$(eval $(call top_stage,7_global_place,$(TOP_BUILD)/6_pdn.odb))
$(eval $(call top_stage,7_repeaters,$(TOP_BUILD)/7_global_place.odb,flow/srp_top/paths.tcl))
$(eval $(call top_stage,8_detail_place,$(TOP_BUILD)/7_repeaters.odb))
$(eval $(call top_stage,9_cts,$(TOP_BUILD)/8_detail_place.odb,flow/common/clock_feed.tcl flow/srp_top/clock_sides.tcl flow/srp_top/paths.tcl))
$(eval $(call top_stage,10_global_route,$(TOP_BUILD)/9_cts.odb,flow/common/clock_feed.tcl flow/srp_top/clock_sides.tcl))
TOP_PLACE_THREADS := $(TOP_THREADS)
TOP_THREADS       := $(TOP_ROUTE_THREADS)
$(eval $(call top_stage,11_detail_route,$(TOP_BUILD)/10_global_route.odb))
TOP_THREADS       := $(TOP_PLACE_THREADS)
$(eval $(call top_stage,11_eco,$(TOP_BUILD)/11_detail_route.odb,flow/common/routed.tcl flow/common/vt_swap_apply.tcl))
$(eval $(call top_stage,12_final,$(TOP_BUILD)/11_eco.odb,flow/common/routed.tcl))

# 12_final also writes the final database, DEF, netlist and parasitics.
TOP_FINAL_FILES := $(foreach ext,odb def v spef,$(TOP_BUILD)/final.$(ext))
$(TOP_FINAL_FILES): $(TOP_BUILD)/12_final.odb
	@test -f $@

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The partition's own GDS is merged as its cell.
TOP_PORT_GDS := $(PORT_BUILD)/final.gds

$(eval $(call content_stamp,$(TOP_BUILD)/stamps/final_gds,$(TOP_BUILD)/final.def $(TOP_PORT_GDS) $(PORT_VIEW_FILES) flow/srp_top/gds.tcl flow/srp_top/config.mk,$(TOP_SETTINGS)))

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/stamps/final_gds
	PORT_GDS="$(TOP_PORT_GDS)" $(TOP_RUN) RUN_SCRIPT=flow/srp_top/gds.tcl RUN_LOG_NAME_STEM=gds

.PHONY: top-synth top-views top-floorplan top-global-place top-place
.PHONY: top-cts top-global-route top-route top-eco top-final top-gds
top-synth:         $(TOP_BUILD)/1_synth.v
top-views:         $(PORT_VIEW_FILES)
top-floorplan:     $(TOP_BUILD)/6_pdn.odb
top-global-place:  $(TOP_BUILD)/7_global_place.odb
top-place:         $(TOP_BUILD)/8_detail_place.odb
top-cts:           $(TOP_BUILD)/9_cts.odb
top-global-route:  $(TOP_BUILD)/10_global_route.odb
top-route:         $(TOP_BUILD)/11_detail_route.odb
top-eco:           $(TOP_BUILD)/11_eco.odb
top-final:         $(TOP_FINAL_FILES)
top-gds:           $(TOP_BUILD)/final.gds

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# The bump feed points in signoff/ are written again from the power grid.
.PHONY: top-bumps
top-bumps: $(TOP_BUILD)/6_pdn.odb
	BUMP_DATABASE=$< openroad -exit -no_init scripts/bump_sources.tcl

# The pin file is committed for chip integration and written again only on
# request, after a change of the die, the pin settings or the M5 straps.
.PHONY: top-pin-file
top-pin-file: $(TOP_BUILD)/3_macro_place.odb
	PIN_DATABASE=$< openroad -exit -no_init scripts/pin_file.tcl

# Placed pins against the pin file and the neighbours' order
# $(1) database
define top_checks
	CHECK_DATABASE=$(1) $(TOP_RUN) RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan
endef

.PHONY: top-pin-check top-check
top-pin-check: $(TOP_BUILD)/4_pin_place.odb
	$(call top_checks,4_pin_place.odb)

top-check: $(TOP_BUILD)/8_detail_place.odb
	$(call top_checks,8_detail_place.odb)

.PHONY: top-early clean-top
top-early: $(TOP_BUILD)/1_synth.v $(PORT_VIEW_FILES)
	signoff run signoff/srp_top.toml --early $(TOP_BUILD)/1_synth.v

clean-top:
	rm -rf $(TOP_BUILD)
