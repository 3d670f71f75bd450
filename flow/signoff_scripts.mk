# ============================================================================
# signoff_scripts.mk : the project's own post-layout checks
# ============================================================================
CHECK_MAKEFILE := $(lastword $(MAKEFILE_LIST))

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON       ?= python3

# Processes at once, one thread each, and never more than 4. A run past
# CHECK_TIMEOUT seconds fails.
CHECK_JOBS    ?= 4
CHECK_TIMEOUT ?= 3600
CHECK_OUT     ?= build/checks
check_jobs    := $(if $(filter 1 2 3,$(CHECK_JOBS)),$(CHECK_JOBS),4)

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
CHECK_PORT_DIR     ?= build/srp_port
CHECK_TOP_DIR      ?= build/srp_top
CHECK_PORT_ODB     ?= $(CHECK_PORT_DIR)/final.odb
CHECK_TOP_ODB      ?= $(CHECK_TOP_DIR)/final.odb
CHECK_PORT_NETLIST ?= $(CHECK_PORT_DIR)/final.v
CHECK_TOP_NETLIST  ?= $(CHECK_TOP_DIR)/final.v
CHECK_PORT_SPEF    ?= $(CHECK_PORT_DIR)/final.spef
CHECK_TOP_SPEF     ?= $(CHECK_TOP_DIR)/final.spef

# Sign-off run folders of the functional and memory-test power cases
CHECK_IR_TOP        ?= build/signoff/srp_top
CHECK_IR_TOP_MBIST  ?= build/signoff/srp_top_mbist
CHECK_IR_PORT       ?= build/signoff/srp_port
CHECK_IR_PORT_MBIST ?= build/signoff/srp_port_mbist

CHECK_MODES ?= func shift capture mbist

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Every threshold that either level maps to, with the SRAMs' typical view at
# both corners. Where the platform holds two releases of a group, the older
# one is taken, as the flow does.
CHECK_VT     ?= RVT LVT SLVT
CHECK_GROUPS := AO INVBUF OA SEQ SIMPLE
check_libraries = $(foreach vt,$(CHECK_VT),$(foreach group,$(CHECK_GROUPS), \
  $(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*))))) \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib)
CHECK_SLOW_LIBS ?= $(strip $(call check_libraries,SS))
CHECK_FAST_LIBS ?= $(strip $(call check_libraries,FF))
check_library_count := $(words $(CHECK_VT) $(CHECK_VT) $(CHECK_VT) $(CHECK_VT) $(CHECK_VT) 1 1)

# $(1) slow or fast
check_corner_libraries = $(if $(filter slow,$(1)),$(CHECK_SLOW_LIBS),$(CHECK_FAST_LIBS))

# ----------------------------------------------------------------------------
# Flat timing and clock skew
# ----------------------------------------------------------------------------
# One corner in each sta session, since a session with several corners
# mixes their clock latencies.
FLAT_TIMING_SESSIONS := $(foreach mode,$(CHECK_MODES),$(foreach corner,slow fast,flat-timing-$(mode)-$(corner)))
FLAT_SKEW_SESSIONS   := flat-skew-func-slow flat-skew-func-fast

FLAT_RUN = FLAT_OUT=$(CHECK_OUT)/flat \
  TOP_NETLIST=$(CHECK_TOP_NETLIST) PORT_NETLIST=$(CHECK_PORT_NETLIST) \
  TOP_SPEF=$(CHECK_TOP_SPEF) PORT_SPEF=$(CHECK_PORT_SPEF) \
  timeout $(CHECK_TIMEOUT) sta -no_splash -exit -threads 1 scripts/flat_timing.tcl

# The sessions are pattern targets, so they cannot be marked phony
.PHONY: check-flat-timing check-clock-skew
check-flat-timing:
	@mkdir -p $(CHECK_OUT) && rm -f $(CHECK_OUT)/flat_timing_*.log
	@status=0; $(MAKE) --no-print-directory -f $(CHECK_MAKEFILE) -k -j$(check_jobs) $(FLAT_TIMING_SESSIONS) || status=1; \
	  grep -h '^NOTE .*WNS' $(CHECK_OUT)/flat_timing_*.log || true; \
	  if [ $$status -ne 0 ]; then echo "FAIL check-flat-timing"; exit 1; fi; \
	  echo "PASS check-flat-timing: $(words $(FLAT_TIMING_SESSIONS)) sessions"

check-clock-skew:
	@mkdir -p $(CHECK_OUT) && rm -f $(CHECK_OUT)/flat_skew_*.log
	@status=0; $(MAKE) --no-print-directory -f $(CHECK_MAKEFILE) -k -j$(check_jobs) $(FLAT_SKEW_SESSIONS) || status=1; \
	  for log in $(CHECK_OUT)/flat_skew_func_slow.log $(CHECK_OUT)/flat_skew_func_fast.log; do \
	    echo "$$log"; sed -n '/^Level/,/^NOTE/p' $$log | grep -v '^NOTE' || true; done; \
	  if [ $$status -ne 0 ]; then echo "FAIL check-clock-skew"; exit 1; fi; \
	  echo "PASS check-clock-skew"

# $(1) timing or skew, $(2) mode, $(3) corner
define flat_session
@mkdir -p $(CHECK_OUT)/flat
@test $(words $(call check_corner_libraries,$(3))) -eq $(check_library_count) || \
  { echo "FAIL $(3) libraries incomplete under $(PLATFORM_DIR)/lib/NLDM" > $(CHECK_OUT)/flat_$(1)_$(2)_$(3).log; \
    cat $(CHECK_OUT)/flat_$(1)_$(2)_$(3).log; exit 1; }
@FLAT_CHECK=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_LIBS="$(call check_corner_libraries,$(3))" $(FLAT_RUN) \
  > $(CHECK_OUT)/flat_$(1)_$(2)_$(3).log 2>&1 || \
  { grep -E '^(FAIL|Error)' $(CHECK_OUT)/flat_$(1)_$(2)_$(3).log || tail -5 $(CHECK_OUT)/flat_$(1)_$(2)_$(3).log; exit 1; }
endef

flat-timing-%:
	$(call flat_session,timing,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)))

flat-skew-%:
	$(call flat_session,skew,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)))

# ----------------------------------------------------------------------------
# Floorplan and scan targets of the final databases
# ----------------------------------------------------------------------------
FINAL_RUN = timeout $(CHECK_TIMEOUT) openroad -no_init -exit -threads 1 scripts/check_final.tcl

.PHONY: check-final-port check-final-top
check-final-port:
	@mkdir -p $(CHECK_OUT)
	@status=0; DESIGN_NAME=srp_port FINAL_DATABASE=$(CHECK_PORT_ODB) $(FINAL_RUN) \
	  > $(CHECK_OUT)/final_port.log 2>&1 || status=1; \
	  grep -E '^(NOTE|FAIL|PASS|Error)' $(CHECK_OUT)/final_port.log || true; exit $$status

check-final-top:
	@mkdir -p $(CHECK_OUT)
	@status=0; DESIGN_NAME=srp_top FINAL_DATABASE=$(CHECK_TOP_ODB) PORT_DATABASE=$(CHECK_PORT_ODB) $(FINAL_RUN) \
	  > $(CHECK_OUT)/final_top.log 2>&1 || status=1; \
	  grep -E '^(NOTE|FAIL|PASS|Error)' $(CHECK_OUT)/final_top.log || true; exit $$status

# ----------------------------------------------------------------------------
# IR drop shares
# ----------------------------------------------------------------------------
.PHONY: check-ir-split
check-ir-split:
	@mkdir -p $(CHECK_OUT)
	@status=0; timeout $(CHECK_TIMEOUT) $(PYTHON) scripts/ir_split.py --top $(CHECK_IR_TOP) --top-mbist $(CHECK_IR_TOP_MBIST) \
	  --port $(CHECK_IR_PORT) --port-mbist $(CHECK_IR_PORT_MBIST) > $(CHECK_OUT)/ir_split.log 2>&1 || status=1; \
	  cat $(CHECK_OUT)/ir_split.log; exit $$status

# ----------------------------------------------------------------------------
# Self-tests
# ----------------------------------------------------------------------------
# Each builds bad inputs under $(CHECK_OUT)/selftest and passes only when
# the check fails on every one for its own reason. The floorplan checks
# damage copies of the final databases.
.PHONY: check-selftest selftest-flat-timing selftest-final-port selftest-final-top selftest-ir-split
check-selftest: selftest-flat-timing selftest-ir-split selftest-final-port selftest-final-top

# $(1) name, $(2) command
define selftest_run
@rm -rf $(CHECK_OUT)/selftest/$(1) && mkdir -p $(CHECK_OUT)/selftest/$(1)
@status=0; CHECK_SELFTEST=$(CHECK_OUT)/selftest/$(1) $(2) > $(CHECK_OUT)/selftest/$(1).log 2>&1 || status=1; \
  grep -E '^(SELFTEST|PASS|Error)' $(CHECK_OUT)/selftest/$(1).log || true; exit $$status
endef

selftest-flat-timing:
	$(call selftest_run,flat,FLAT_LIBS="$(CHECK_SLOW_LIBS)" timeout $(CHECK_TIMEOUT) sta -no_splash -exit -threads 1 scripts/flat_timing.tcl)

selftest-final-port:
	$(call selftest_run,final_port,DESIGN_NAME=srp_port FINAL_DATABASE=$(CHECK_PORT_ODB) $(FINAL_RUN))

selftest-final-top:
	$(call selftest_run,final_top,DESIGN_NAME=srp_top FINAL_DATABASE=$(CHECK_TOP_ODB) \
	  PORT_DATABASE=$(CHECK_PORT_ODB) $(FINAL_RUN))

selftest-ir-split:
	@rm -rf $(CHECK_OUT)/selftest/ir_split
	@timeout $(CHECK_TIMEOUT) $(PYTHON) scripts/ir_split.py --selftest $(CHECK_OUT)/selftest/ir_split
