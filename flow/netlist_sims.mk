# ============================================================================
# netlist_sims.mk : four-state, scan shift and memory test simulations
# ============================================================================
FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3

SIM_PORT_NETLIST ?= build/srp_port/final.v
SIM_TOP_NETLIST  ?= build/srp_top/final.v
SIM_OUT          ?= build/checks
SIM_TIMEOUT      ?= 7800

# Each target runs one simulator, except the memory tests, which run two
# faults at a time. SIM_JOBS targets at once keep to 4 processes.
SIM_JOBS    ?= 2
SIM_TARGETS := sim-xcheck-port sim-xcheck-top sim-scan-port sim-scan-top sim-mbist-port sim-mbist-top

SIM_RUN = FLOW_HOME=$(FLOW_HOME) timeout $(SIM_TIMEOUT) $(PYTHON)

# $(1) log name, $(2) command, $(3) summary pattern
define sim_check
@mkdir -p $(dir $(SIM_OUT)/$(1))
@status=0; $(2) > $(SIM_OUT)/$(1).log 2>&1 || status=1; \
  grep -E '$(3)' $(SIM_OUT)/$(1).log || tail -5 $(SIM_OUT)/$(1).log; \
  if [ $$status -ne 0 ]; then echo "FAIL $(1), see $(SIM_OUT)/$(1).log"; exit 1; fi
endef

# ----------------------------------------------------------------------------
# Test procedure files
# ----------------------------------------------------------------------------
# Shift vectors are not kept here, since they depend on the netlist. Each
# scan simulation writes its own into its output folder.
.PHONY: test-procedures
test-procedures:
	$(PYTHON) tests/cases/test_procedures/gen_test_procedures.py

# ----------------------------------------------------------------------------
# Netlist simulations
# ----------------------------------------------------------------------------
.PHONY: sim-netlists $(SIM_TARGETS)
sim-netlists:
	$(MAKE) --no-print-directory -k -j$(SIM_JOBS) $(SIM_TARGETS)

sim-xcheck-port:
	$(call sim_check,sim_xcheck_port,$(SIM_RUN) scripts/xcheck.py --top srp_port \
	  --netlist $(SIM_PORT_NETLIST) --out $(SIM_OUT)/sim/xcheck_port,^XCHECK)

sim-xcheck-top:
	$(call sim_check,sim_xcheck_top,$(SIM_RUN) scripts/xcheck.py --top srp_top \
	  --netlist $(SIM_TOP_NETLIST) --port-netlist $(SIM_PORT_NETLIST) --out $(SIM_OUT)/sim/xcheck_top,^XCHECK)

sim-scan-port:
	$(call sim_check,sim_scan_port,$(SIM_RUN) scripts/scan_shift.py --top srp_port \
	  --netlist $(SIM_PORT_NETLIST) --out $(SIM_OUT)/sim/scan_port,^(SCAN_SHIFT|Chain| +[0-9]))

sim-scan-top:
	$(call sim_check,sim_scan_top,$(SIM_RUN) scripts/scan_shift.py --top srp_top \
	  --netlist $(SIM_TOP_NETLIST) --port-netlist $(SIM_PORT_NETLIST) --out $(SIM_OUT)/sim/scan_top,^(SCAN_SHIFT|Chain| +[0-9]))

sim-mbist-port:
	$(call sim_check,sim_mbist_port,$(SIM_RUN) scripts/mbist_gate.py --top srp_port \
	  --netlist $(SIM_PORT_NETLIST) --out $(SIM_OUT)/sim/mbist_port,^(---|MBIST_GATE))

sim-mbist-top:
	$(call sim_check,sim_mbist_top,$(SIM_RUN) scripts/mbist_gate.py --top srp_top \
	  --netlist $(SIM_TOP_NETLIST) --port-netlist $(SIM_PORT_NETLIST) --out $(SIM_OUT)/sim/mbist_top,^(---|MBIST_GATE))

# ----------------------------------------------------------------------------
# Self-tests
# ----------------------------------------------------------------------------
# Each damages a copy of a final netlist under $(SIM_OUT)/selftest, or
# expects no fail bit from an injected fault, and passes only when its
# check fails for that reason.
SIM_SELFTESTS := $(addprefix selftest-,$(SIM_TARGETS))

.PHONY: sim-selftest $(SIM_SELFTESTS)
sim-selftest:
	$(MAKE) --no-print-directory -k -j$(SIM_JOBS) $(SIM_SELFTESTS)

selftest-sim-xcheck-port:
	$(call sim_check,selftest/xcheck_port,$(SIM_RUN) scripts/xcheck.py --selftest --top srp_port \
	  --netlist $(SIM_PORT_NETLIST) --out $(SIM_OUT)/selftest/xcheck_port,SELFTEST)

selftest-sim-xcheck-top:
	$(call sim_check,selftest/xcheck_top,$(SIM_RUN) scripts/xcheck.py --selftest --top srp_top \
	  --netlist $(SIM_TOP_NETLIST) --port-netlist $(SIM_PORT_NETLIST) --out $(SIM_OUT)/selftest/xcheck_top,SELFTEST)

selftest-sim-scan-port:
	$(call sim_check,selftest/scan_port,$(SIM_RUN) scripts/scan_shift.py --selftest --top srp_port \
	  --netlist $(SIM_PORT_NETLIST) --out $(SIM_OUT)/selftest/scan_port,SELFTEST)

selftest-sim-scan-top:
	$(call sim_check,selftest/scan_top,$(SIM_RUN) scripts/scan_shift.py --selftest --top srp_top \
	  --netlist $(SIM_TOP_NETLIST) --port-netlist $(SIM_PORT_NETLIST) --out $(SIM_OUT)/selftest/scan_top,SELFTEST)

selftest-sim-mbist-port:
	$(call sim_check,selftest/mbist_port,$(SIM_RUN) scripts/mbist_gate.py --selftest --top srp_port \
	  --netlist $(SIM_PORT_NETLIST) --out $(SIM_OUT)/selftest/mbist_port,SELFTEST)

selftest-sim-mbist-top:
	$(call sim_check,selftest/mbist_top,$(SIM_RUN) scripts/mbist_gate.py --selftest --top srp_top \
	  --netlist $(SIM_TOP_NETLIST) --port-netlist $(SIM_PORT_NETLIST) --out $(SIM_OUT)/selftest/mbist_top,SELFTEST)
