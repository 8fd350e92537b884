# the project's own checks on the final layout, and each on its bad input
.PHONY: checks checks-selftest

checks:
	FINAL_DIR=$(BUILD)/final CHECKS_DIR=$(BUILD)/checks scripts/run_checks.sh

checks-selftest:
	FINAL_DIR=$(BUILD)/final SELFTEST_DIR=$(BUILD)/checks_selftest tests/cases/checks_selftest.sh
