# the project's own checks on the final layout, and each on its bad input
.PHONY: checks checks-selftest

checks:
	FINAL_DIR=$(BUILD)/final CHECKS_DIR=$(BUILD)/checks scripts/run_checks.sh

checks-selftest:
	FINAL_DIR=$(BUILD)/final SELFTEST_DIR=$(BUILD)/checks_selftest tests/cases/checks_selftest.sh

# every result from the checkout to GDS, then the whole sign-off and the own
# checks; both run, and either one failing fails the target
.PHONY: signoff
signoff: gds views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status
