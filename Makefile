SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := placed

DESIGN := slc_slice
REVISION ?= 1
ifeq ($(REVISION),1)
LEVEL := $(DESIGN)
else ifeq ($(REVISION),2)
LEVEL := $(DESIGN)_r2
else
$(error REVISION is 1 or 2, not $(REVISION))
endif
BUILD := build/$(LEVEL)
THREADS ?= 4
export THREADS REVISION

include $(sort $(wildcard mk/*.mk))

# revision 2 targets (make r2-placed, r2-gds), after revision 1's clock tree,
# whose chain order revision 2 takes
r2-%:
	$(MAKE) --no-print-directory REVISION=1 cts
	$(MAKE) --no-print-directory REVISION=2 $*
