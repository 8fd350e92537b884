# checks run on every landing
SIGNOFF_GROUPS ?= lock,design,bench,coverage,mutants

.PHONY: test
test:
	SIGNOFF_GROUPS=$(SIGNOFF_GROUPS) scripts/run_tests.sh
