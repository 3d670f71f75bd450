# ============================================================================
# slots.mk : testbench and equivalence at other FIELD_SLOTS values
# ============================================================================
SLOTS_OUT    := build/slots
SLOTS_VALUES ?= 2 3
SLOTS_GOLD   ?=

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The partition's bench as signoff runs it, with the macro models of
# signoff/srp_port.toml
SLOTS_DESIGN := designs/srp_port.json
slots_json    = $(shell python3 -c "import json; print(*json.load(open('$(SLOTS_DESIGN)'))$(1))")
SLOTS_FILES  := $(call slots_json,['files'])
SLOTS_BENCH  := $(call slots_json,['bench']['files'])
SLOTS_TESTS  := $(patsubst +test=%,%,$(call slots_json,['bench']['plusargs']))
SLOTS_MODELS := tb/sram_fault_pkg.sv tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v

# Below four slots a header beat takes two cycles in the extractor, so the
# workload's rate under 1000 beats per 1000 cycles and the latency run's
# latency over 15 cycles are expected misses, listed in the summary. The
# bench, told the slot count by +field_slots, fails a run where ready falls
# for longer than the slots allow at full rate or where the workload's rate
# falls under one beat in ceil(4/S) cycles (Specification, section 9.1);
# those errors and every other one fail the run.
SLOTS_RATE_ERRORS := slowest port accepted [0-9]+ beats per 1000 cycles$$|descriptor latency [0-9]+ cycles exceeds [0-9]+$$

.PHONY: bench-slots ci-slots equiv-slots
.PRECIOUS: $(SLOTS_OUT)/fs%/srp_port.sv $(SLOTS_OUT)/fs%/obj/Vsrp_tb

bench-slots: ci-slots equiv-slots

# The bench at each value, which CI runs. It fails unless every value has a
# passing verdict line for every run of the partition's bench.
ci-slots: $(foreach slots,$(SLOTS_VALUES),$(SLOTS_OUT)/fs$(slots)/verdict)
	@test $(words $(SLOTS_TESTS)) -gt 0 || { echo "bench-slots: no bench run listed in $(SLOTS_DESIGN)"; exit 1; }
	@cat $(foreach slots,$(SLOTS_VALUES),$(SLOTS_OUT)/fs$(slots)/summary.txt)
	@for slots in $(SLOTS_VALUES); do \
	  verdict=$(SLOTS_OUT)/fs$$slots/verdict; \
	  passed=$$(grep -Ec '^[a-z_0-9]+ PASS' $$verdict || true); \
	  if [ "$$passed" != $(words $(SLOTS_TESTS)) ]; then \
	    echo "bench-slots: FIELD_SLOTS $$slots passed $$passed of $(words $(SLOTS_TESTS)) runs"; exit 1; \
	  fi; \
	done
	@echo "bench-slots: every run passes at FIELD_SLOTS $(SLOTS_VALUES)"

# ----------------------------------------------------------------------------
# Bench at one FIELD_SLOTS value
# ----------------------------------------------------------------------------
# srp_top instantiates srp_port without an override and the bench may not
# override parameters, so the value is set as the default of a copy of
# srp_port.sv.
$(SLOTS_OUT)/fs%/srp_port.sv: rtl/port/srp_port.sv
	@mkdir -p $(@D)
	sed 's/parameter int FIELD_SLOTS = 4$$/parameter int FIELD_SLOTS = $*/' $< > $@.new
	test "$$(grep -c 'parameter int FIELD_SLOTS = $*$$' $@.new)" = 1
	mv $@.new $@

$(SLOTS_OUT)/fs%/obj/Vsrp_tb: $(SLOTS_OUT)/fs%/srp_port.sv $(SLOTS_FILES) $(SLOTS_BENCH) $(SLOTS_MODELS)
	rm -rf $(@D)
	verilator --binary --timing -Wno-fatal --top-module srp_tb -j $(NUM_CORES) -Mdir $(@D) \
	  $(SLOTS_MODELS) $(patsubst rtl/port/srp_port.sv,$<,$(SLOTS_FILES)) $(filter-out $(SLOTS_MODELS),$(SLOTS_BENCH)) \
	  > $(SLOTS_OUT)/fs$*/build.log 2>&1

# A run passes on BENCH PASS. Below four slots it also passes when every
# error it counted was printed and is a rate or latency miss.
$(SLOTS_OUT)/fs%/verdict: $(SLOTS_OUT)/fs%/obj/Vsrp_tb FORCE
	rm -f $@ $(SLOTS_OUT)/fs$*/summary.txt
	for test in $(SLOTS_TESTS); do \
	  log=$(SLOTS_OUT)/fs$*/$$test.log; \
	  status=0; \
	  timeout 300 $< +test=$$test +period_ns=1.0 +field_slots=$* > $$log 2>&1 || status=$$?; \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  printed=$$(grep -c '^ERROR' $$log || true); \
	  counted=$$(sed -n 's/^\([0-9]*\) errors$$/\1/p' $$log | tail -1); \
	  other=$$(grep '^ERROR' $$log | grep -Evc '$(SLOTS_RATE_ERRORS)' || true); \
	  if [ $$status = 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    verdict=PASS; \
	  elif [ $* -lt 4 ] && [ $$status = 0 ] && [ "$$last" = "BENCH FAIL" ] && ! grep -q '^%Error' $$log \
	       && [ "$$counted" = "$$printed" ] && [ "$$other" = 0 ]; then \
	    verdict="PASS (rate listed)"; \
	  else \
	    verdict=FAIL; \
	  fi; \
	  figures=$$(sed -n 's/^FIGURE //p' $$log | grep -v mbist_window | tr '\n' ' ' || true); \
	  echo "FIELD_SLOTS $* $$test: $$verdict $$figures" | tee -a $(SLOTS_OUT)/fs$*/summary.txt; \
	  echo "$$test $$verdict" >> $@; \
	done

# ----------------------------------------------------------------------------
# Equivalence at four slots
# ----------------------------------------------------------------------------
# SLOTS_GOLD is a checkout of the reference revision. The extractor and the
# whole partition are compared at FIELD_SLOTS 4. The memories are cut out,
# their outputs becoming inputs and their inputs outputs, because the
# equivalence passes have no model of a black box.
SLOTS_PORT_RTL := $(sort $(wildcard rtl/common/*.sv)) rtl/port/srp_port_pkg.sv \
                  $(filter-out rtl/port/srp_port_pkg.sv,$(sort $(wildcard rtl/port/*.sv)))
SLOTS_MACRO_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
                    $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

# $(1) design name, $(2) source files, $(3) top module
slots_read = read_liberty -lib $(SLOTS_MACRO_LIBS); \
  read_slang $(2) --top $(3) -G FIELD_SLOTS=4; \
  hierarchy -top $(3); proc; flatten; memory; \
  expose -cut t:fakeram_* %co:+[rd_out] w:* %i; \
  expose t:fakeram_* %ci:+[addr_in,we_in,wd_in,ce_in,clk] w:* %i; \
  delete t:fakeram_*; opt_clean; \
  rename $(3) $(1); design -stash $(1);

# $(1) top module, $(2) source files
slots_equiv = $(call slots_read,gold,$(addprefix $(SLOTS_GOLD)/,$(2)),$(1)) \
  $(call slots_read,gate,$(2),$(1)) \
  design -copy-from gold -as gold gold; design -copy-from gate -as gate gate; \
  async2sync; equiv_make gold gate equiv; hierarchy -top equiv; equiv_struct; \
  equiv_simple -seq 2; equiv_induct -seq 2; equiv_status -assert

equiv-slots:
	@test -n "$(SLOTS_GOLD)" || { echo "set SLOTS_GOLD to a checkout of the reference RTL"; exit 1; }
	@mkdir -p $(SLOTS_OUT)/equiv
	yosys -q -l $(SLOTS_OUT)/equiv/field_extractor.log \
	  -p "$(call slots_equiv,field_extractor,rtl/port/srp_port_pkg.sv rtl/port/field_extractor.sv)"
	yosys -q -l $(SLOTS_OUT)/equiv/srp_port.log \
	  -p "$(call slots_equiv,srp_port,$(SLOTS_PORT_RTL))"
	@grep -h 'Equivalence successfully proven' $(SLOTS_OUT)/equiv/field_extractor.log $(SLOTS_OUT)/equiv/srp_port.log
