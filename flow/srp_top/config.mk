# ============================================================================
# config.mk : ORFS synthesis settings for srp_top
# ============================================================================

export PLATFORM        = asap7
export DESIGN_NAME     = srp_top
export DESIGN_NICKNAME = srp_top

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
export VERILOG_FILES      = $(TOP_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = constraints/srp_top_func.sdc

# The partition is hardened on its own and enters the top as a macro. Its
# SRAM is named too, because the black box's body is still parsed.
export SYNTH_BLACKBOXES       = srp_port
export SYNTH_CANONICALIZE_TCL = flow/srp_top/canonicalize.tcl
export ADDITIONAL_LEFS        = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                                $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                                $(TOP_PORT_VIEWS)/srp_port.lef
export ADDITIONAL_LIBS        = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                                $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Map at the slow corner. The first threshold named also takes the
# flip-flops and clock gates.
export CORNER                 = WC
export ASAP7_USE_VT          ?= RVT LVT
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_SCRIPT           = flow/common/synth.tcl
export SYNTH_ARGS            ?= -noabc
export ADDER_MAP_FILE        ?=
