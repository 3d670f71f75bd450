# ============================================================================
# signoff.mk : full build, hand-off views, sign-off and own checks
# ============================================================================
SIGNOFF_OUT   := build/signoff
SIGNOFF_JOBS  ?= 4
SIGNOFF_RUNS  := srp_port srp_port_mbist srp_top srp_top_mbist

-include flow/signoff_scripts.mk
-include flow/netlist_sims.mk
-include flow/handoff.mk

# ----------------------------------------------------------------------------
# Sign-off runs
# ----------------------------------------------------------------------------
# Every configuration runs, whatever the verdict of the one before. The
# status file keeps the verdict word of the run's last line, or the exit
# status where there is none, and signoff-verdict passes only on SIGNOFF
# PASS from every run and a zero exit from every own check. SIGNOFF OPEN
# and PARTIAL exit 0 too, so the exit status alone is not enough. Each
# configuration waits only for its own level, so that under make -j the
# partition's runs go on beside the top's flow.
.PHONY: signoff signoff-runs signoff-verdict
signoff:
	$(MAKE) --no-print-directory -k signoff-runs handoff || true
	$(MAKE) --no-print-directory -k own-checks || true
	$(MAKE) --no-print-directory signoff-verdict

signoff-runs: $(foreach run,$(SIGNOFF_RUNS),$(SIGNOFF_OUT)/$(run).status)

$(SIGNOFF_OUT)/srp_port.status $(SIGNOFF_OUT)/srp_port_mbist.status: \
  $(PORT_BUILD)/1_synth.v $(PORT_BUILD)/final.odb $(PORT_BUILD)/final.gds
$(SIGNOFF_OUT)/srp_top.status $(SIGNOFF_OUT)/srp_top_mbist.status: \
  $(TOP_BUILD)/1_synth.v $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.gds

$(SIGNOFF_OUT)/%.status: FORCE
	@mkdir -p $(@D)
	if signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$* \
	  > $(SIGNOFF_OUT)/$*.log 2>&1; then code=0; else code=$$?; fi; \
	verdict=$$(tail -1 $(SIGNOFF_OUT)/$*.log | sed -n 's/^SIGNOFF \([A-Z]*\).*/\1/p'); \
	echo "$${verdict:-exit $$code}" > $@
	@tail -1 $(SIGNOFF_OUT)/$*.log

signoff-verdict:
	@status=0; \
	for run in $(SIGNOFF_RUNS); do \
	  verdict=$$(cat $(SIGNOFF_OUT)/$$run.status 2>/dev/null || echo missing); \
	  echo "$$run: $$verdict, $$(tail -1 $(SIGNOFF_OUT)/$$run.log 2>/dev/null)"; \
	  [ "$$verdict" = PASS ] || status=1; \
	done; \
	for check in $(OWN_CHECKS); do \
	  code=$$(cat build/checks/$$check.status 2>/dev/null || echo missing); \
	  echo "$$check: exit $$code"; \
	  [ "$$code" = 0 ] || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
# Each check's exit status is kept beside its log, so that one failure does
# not hide the rest.
OWN_CHECKS ?= check-flat-timing check-clock-skew check-final-port check-final-top check-ir-split check-handoff \
              sim-xcheck-port sim-xcheck-top sim-scan-port sim-scan-top sim-mbist-port sim-mbist-top

.PHONY: own-checks
own-checks:
	@mkdir -p build/checks
	@for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > build/checks/$$check.make.log 2>&1; \
	  then echo 0 > build/checks/$$check.status; \
	  else echo $$? > build/checks/$$check.status; fi; \
	  echo "$$check: exit $$(cat build/checks/$$check.status)"; \
	done
