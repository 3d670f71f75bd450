# ============================================================================
# size.mk : srp_port cell count by unit and cell kind
# ============================================================================
SIZE_BUILD := build/size

SIZE_ORFS = $(ORFS_MAKE) \
  DESIGN_CONFIG=flow/srp_port/config.mk \
  WORK_HOME=$(SIZE_BUILD)/orfs \
  NUM_CORES=$(NUM_CORES) \
  PORT_RTL="$(PORT_RTL)" \
  ASAP7_USE_VT="$(PORT_VT)" \
  DONT_USE_CELLS="$(PORT_DONT_USE)"

SIZE_REPORTS := $(SIZE_BUILD)/orfs/reports/asap7/srp_port/base

# ----------------------------------------------------------------------------
# Synthesis kept by unit
# ----------------------------------------------------------------------------
$(eval $(call content_stamp,$(SIZE_BUILD)/stamps/synth,$(PORT_RTL) scripts/size_synth.tcl flow/common/synth.tcl flow/srp_port/config.mk constraints/srp_port_func.sdc,$(PORT_SETTINGS)))

$(SIZE_BUILD)/size_stat.txt: $(SIZE_BUILD)/stamps/synth
	rm -f $(SIZE_REPORTS)/size_stat.txt
	$(SIZE_ORFS) do-yosys-canonicalize
	$(SIZE_ORFS) SYNTH_SCRIPT=scripts/size_synth.tcl do-yosys
	cp $(SIZE_REPORTS)/size_stat.txt $@

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
# The flat count is that of port-synth on the same sources.
.PHONY: port-size
port-size: $(SIZE_BUILD)/size_stat.txt $(PORT_BUILD)/1_synth.v
	python3 scripts/size_breakdown.py \
	  --stat $(SIZE_BUILD)/size_stat.txt \
	  --flat $(PORT_BUILD)/reports/1_synth_stat.txt \
	  --netlist $(PORT_BUILD)/1_synth.v \
	  --commit "$$(git log -1 --format=%h)$$(git diff --quiet HEAD -- rtl || echo " with uncommitted RTL changes")" \
	  --out $(SIZE_BUILD)/size_breakdown.rst
