# ============================================================================
# Makefile : Embayment-SRP implementation flow
# ============================================================================
SHELL         := /bin/bash
.SHELLFLAGS   := -eo pipefail -c
.DEFAULT_GOAL := port-place
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4

# Yosys's abc stalls with a long TMPDIR
export TMPDIR := /tmp

.PHONY: FORCE
FORCE:

# A stamp holds the hash of a stage's inputs and settings, and is rewritten
# only when that hash changes, so stages rerun on changed content, not dates.
# $(1) stamp file, $(2) input files, $(3) settings text
define content_stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# ============================================================================
# srp_port
# ============================================================================
PORT_BUILD := build/srp_port
PORT_RTL   ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/port/*.sv))
PORT_VT    ?= RVT LVT SLVT
PORT_MODES := func shift capture mbist

# DFFHQx4 has no scan twin. The platform sets this list with '=', so it is
# passed on make's command line.
PORT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Goals named together, such as do-yosys-canonicalize do-yosys, must run in
# order, so each call of the flow's make runs one job at a time, whatever -j
# this make has.
ORFS_MAKE = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile

PORT_ORFS = $(ORFS_MAKE) \
  DESIGN_CONFIG=flow/srp_port/config.mk \
  WORK_HOME=$(PORT_BUILD)/orfs \
  NUM_CORES=$(NUM_CORES) \
  PORT_RTL="$(PORT_RTL)" \
  ASAP7_USE_VT="$(PORT_VT)" \
  DONT_USE_CELLS="$(PORT_DONT_USE)"

PORT_RUN = BUILD_DIR=$(PORT_BUILD) $(PORT_ORFS) run

PORT_SETTINGS := $(PORT_VT) $(PORT_DONT_USE)
PORT_COMMON   := flow/common/stage.tcl flow/common/scan.tcl \
                 flow/srp_port/settings.tcl flow/srp_port/config.mk \
                 constraints/srp_port_func.sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(eval $(call content_stamp,$(PORT_BUILD)/stamps/1_synth,$(PORT_RTL) flow/common/synth.tcl $(PORT_COMMON),$(PORT_SETTINGS)))

$(PORT_BUILD)/1_synth.v: $(PORT_BUILD)/stamps/1_synth
	$(PORT_ORFS) do-yosys-canonicalize do-yosys
	mkdir -p $(PORT_BUILD)/reports
	cp $(PORT_BUILD)/orfs/results/asap7/srp_port/base/1_2_yosys.v $@
	cp $(PORT_BUILD)/orfs/reports/asap7/srp_port/base/synth_stat.txt $(PORT_BUILD)/reports/1_synth_stat.txt

# ----------------------------------------------------------------------------
# OpenROAD stages
# ----------------------------------------------------------------------------
# $(1) stage, $(2) previous result, $(3) script, $(4) further inputs
define port_stage
$(eval $(call content_stamp,$(PORT_BUILD)/stamps/$(1),$(2) flow/srp_port/$(3).tcl $(4) $(PORT_COMMON),$(PORT_SETTINGS)))
$(PORT_BUILD)/$(1).odb: $(PORT_BUILD)/stamps/$(1)
	@mkdir -p $(PORT_BUILD)/reports
	$(PORT_RUN) RUN_SCRIPT=flow/srp_port/$(3).tcl RUN_LOG_NAME_STEM=$(1)
endef

$(eval $(call port_stage,2_1_floorplan,$(PORT_BUILD)/1_synth.v,floorplan))
$(eval $(call port_stage,2_2_macro_place,$(PORT_BUILD)/2_1_floorplan.odb,macro_place))
$(eval $(call port_stage,2_3_pins,$(PORT_BUILD)/2_2_macro_place.odb,pins))
$(eval $(call port_stage,2_4_tapcell,$(PORT_BUILD)/2_3_pins.odb,tapcell))
$(eval $(call port_stage,2_5_pdn,$(PORT_BUILD)/2_4_tapcell.odb,pdn))
$(eval $(call port_stage,3_1_global_place,$(PORT_BUILD)/2_5_pdn.odb,global_place))
$(eval $(call port_stage,3_2_resize,$(PORT_BUILD)/3_1_global_place.odb,resize))
$(eval $(call port_stage,3_3_detail_place,$(PORT_BUILD)/3_2_resize.odb,detail_place))

.PHONY: port-synth port-floorplan port-global-place port-place
port-synth:         $(PORT_BUILD)/1_synth.v
port-floorplan:     $(PORT_BUILD)/2_5_pdn.odb
port-global-place:  $(PORT_BUILD)/3_1_global_place.odb
port-place:         $(PORT_BUILD)/3_3_detail_place.odb

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# $(1) database
define port_checks
	for mode in $(PORT_MODES); do \
	  CHECK_DATABASE=$(1) CHECK_MODE=$$mode $(PORT_RUN) \
	    RUN_SCRIPT=flow/common/ci_checks.tcl RUN_LOG_NAME_STEM=check_$$mode; \
	done
	CHECK_DATABASE=$(1) $(PORT_RUN) \
	  RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan
endef

.PHONY: ci-port port-check port-early
ci-port: $(PORT_BUILD)/3_1_global_place.odb
	$(call port_checks,3_1_global_place.odb)

port-check: $(PORT_BUILD)/3_3_detail_place.odb
	$(call port_checks,3_3_detail_place.odb)

port-early: $(PORT_BUILD)/3_1_global_place.odb
	signoff run signoff/srp_port.toml --early $(PORT_BUILD)/3_1_global_place.odb

.PHONY: clean-port
clean-port:
	rm -rf $(PORT_BUILD)

# ============================================================================
# srp_top
# ============================================================================
-include flow/srp_top.mk

# ============================================================================
# Continuous integration
# ============================================================================
-include flow/ci.mk
-include flow/srp_port_route.mk
-include flow/signoff.mk
-include flow/size.mk
-include flow/slots.mk
-include flow/formal.mk
