# ============================================================================
# ci.mk : continuous-integration checks
# ============================================================================
CI_OUT := build/ci

# ----------------------------------------------------------------------------
# Function, flow and early sign-off side by side
# ----------------------------------------------------------------------------
# The function checks take 4 cores, the flow 8, and the bench with the
# partition built at two and three field-extract slots 2, so the three lines
# of work run together within the machine's 15 cores.
.PHONY: ci ci-function ci-flow ci-bench-slots
ci:
	$(MAKE) --no-print-directory -j3 ci-function ci-flow ci-bench-slots
	@echo "CI: function, flow and early sign-off checks passed"

ci-function:
	signoff run signoff/srp_top.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI_OUT)/top_function
	signoff run signoff/srp_port.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI_OUT)/port_function

# signoff runs the bench at the planned four slots only
ci-bench-slots:
	$(MAKE) --no-print-directory NUM_CORES=2 ci-slots

ci-flow:
	$(MAKE) --no-print-directory NUM_CORES=8 ci-port
	signoff run signoff/srp_port.toml --early $(PORT_BUILD)/3_1_global_place.odb -j 8 --out $(CI_OUT)/port_early
	$(MAKE) --no-print-directory TOP_THREADS=8 PORT_VIEW_ODB=$(PORT_BUILD)/3_1_global_place.odb top-synth top-views top-pin-check
	signoff run signoff/srp_top.toml --early $(TOP_BUILD)/1_synth.v -j 8 --out $(CI_OUT)/top_early
