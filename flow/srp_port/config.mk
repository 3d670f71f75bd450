# ============================================================================
# config.mk : ORFS settings for srp_port synthesis
# ============================================================================

export PLATFORM    = asap7
export DESIGN_NAME = srp_port

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
export VERILOG_FILES      = $(PORT_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = constraints/srp_port_func.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export MAX_ROUTING_LAYER = M5

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Map at the slow corner. The first threshold named also takes the flip-flops
# and clock gates, so SLVT is listed last. Its share of the cells is held
# under a quarter by the floorplan check.
export CORNER                 = WC
export ASAP7_USE_VT          ?= RVT LVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_SCRIPT           = flow/common/synth.tcl
export SYNTH_ARGS            ?= -noabc
export ADDER_MAP_FILE        ?=

# ABC's area script gave the smaller netlist, fewer SLVT cells and the better
# placed timing of the two scripts tried on the same RTL.
export ABC_AREA              ?= 1
