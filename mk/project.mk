.PHONY: ci flow-ci-cases signoff signoff-run handoff

# CONTINUOUS INTEGRATION
# The CI steps live in scripts/ci.sh, which runs them all and prints the count.
ci:
	scripts/ci.sh

# The CI flow's verdict must fail on each planted fault of its reports.
flow-ci-cases:
	sh tests/cases/ci_verdict/run.sh $(BUILD)

# FULL SIGN-OFF
# From a clean checkout: the flow to GDS, the views, the sign-off command and
# the project's own scripts. It takes hours, so it runs outside CI.
signoff: flow-gds views
	$(MAKE) --no-print-directory signoff-run
	$(MAKE) --no-print-directory signoff-own
	$(MAKE) --no-print-directory signoff-own-cases

signoff-run:
	signoff run signoff/mahseer_are.toml -j $(THREADS) --out build/signoff/mahseer_are

# HAND-OFF
handoff: flow-gds views
