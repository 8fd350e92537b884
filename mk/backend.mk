# This file is read before mk/flow.mk, which defines chain, stale, run_stage and
# STAMPS. The hashes below are therefore recursive, and the prerequisites are
# expanded a second time, once every fragment has been read.
.SECONDEXPANSION:

cts_hash = $(call chain,placed,flow/settings.tcl flow/cts.tcl flow/hold.tcl flow/clock.tcl $(sdc_files))
global_route_hash = $(call chain,cts,flow/settings.tcl flow/global_route.tcl flow/hold.tcl flow/clock.tcl $(sdc_files))
route_hash = $(call chain,global_route,flow/settings.tcl flow/detail_route.tcl)
final_hash = $(call chain,route,flow/settings.tcl flow/finish.tcl $(sdc_files))
eco_pass_hash = $(call chain,final,flow/settings.tcl flow/eco_stage.sh flow/eco.tcl flow/hold.tcl flow/clock.tcl $(sdc_files))
eco_hash = $(shell echo $(eco_pass_hash) $(ECO_PASSES) | sha256sum | cut -c1-16)
gds_hash = $(call chain,eco,flow/wire_ends.py flow/gds.py flow/picture.py)
views_hash = $(call chain,eco,flow/settings.tcl flow/abstract.tcl flow/timing_model.tcl $(sdc_files))

.PHONY: cts global_route route final eco gds views check-gds-selftest

cts: $(BUILD)/stamps/cts
global_route: $(BUILD)/stamps/global_route
route: $(BUILD)/stamps/route
final: $(BUILD)/stamps/final
eco: $(BUILD)/stamps/eco
gds: $(BUILD)/stamps/gds
views: $(BUILD)/stamps/views

$(BUILD)/stamps/cts: $$(call stale,cts,$$(BUILD)/cts.odb) $$(STAMPS)/placed
	$(call run_stage,cts,$(OPENROAD) flow/cts.tcl)

$(BUILD)/stamps/global_route: $$(call stale,global_route,$$(BUILD)/global_route.odb) $$(STAMPS)/cts
	$(call run_stage,global_route,$(OPENROAD) flow/global_route.tcl)

# Detailed routing and the ECO stage each take 16 to 25 GB, so the two
# revisions built side by side take turns at them.
one_at_a_time = flock build/.router.lock

# detailed routing takes the thread count from THREADS (make route THREADS=8)
$(BUILD)/stamps/route: $$(call stale,route,$$(BUILD)/route.odb) $$(STAMPS)/global_route
	$(call run_stage,route,$(one_at_a_time) $(OPENROAD) flow/detail_route.tcl)

$(BUILD)/stamps/final: $$(call stale,final,$$(BUILD)/finish.odb) $$(STAMPS)/route
	$(call run_stage,final,$(OPENROAD) flow/finish.tcl)

# The ECO reads the finished database and writes the final views, patched or
# not, in up to five passes of a session each (flow/eco_stage.sh). Each pass
# starts from the one before and the views are those of the best pass
# (reports/eco.rpt says which). A stage cut short goes on at its first
# unfinished pass when it runs again with the same inputs. ECO_PASSES bounds
# the passes (make eco ECO_PASSES=2); the bound is part of the stage's hash.
ECO_PASSES ?= 5
$(BUILD)/stamps/eco: $$(call stale,eco,$$(BUILD)/final/$$(DESIGN).odb) $$(STAMPS)/final
	$(call run_stage,eco,$(one_at_a_time) flow/eco_stage.sh $(BUILD) $(DESIGN) $(eco_pass_hash) $(ECO_PASSES) $(OPENROAD))

$(BUILD)/stamps/gds: $$(call stale,gds,$$(BUILD)/final/$$(DESIGN).gds) $$(STAMPS)/eco
	$(call run_stage,gds,FINAL_ODB=$(BUILD)/final/$(DESIGN).odb WIRE_ENDS=$(BUILD)/final/wire_ends.txt \
	    openroad -python -no_init -no_splash flow/wire_ends.py \
	  && klayout -zz -r flow/gds.py -rd def_file=$(BUILD)/final/$(DESIGN).def \
	    -rd gds_file=$(BUILD)/final/$(DESIGN).gds -rd wire_ends=$(BUILD)/final/wire_ends.txt \
	  && klayout -zz -r flow/picture.py \
	    -rd def_file=$(BUILD)/final/$(DESIGN).def -rd png_file=$(BUILD)/final/$(DESIGN).png)

# hand-off views: the abstract, and a timing model for each corner in a
# session of its own
view_corners := ss ff tt
$(BUILD)/stamps/views: $$(call stale,views,$$(BUILD)/final/$$(DESIGN).lef) $$(STAMPS)/eco
	$(call run_stage,views,$(OPENROAD) flow/abstract.tcl \
	  $(foreach corner,$(view_corners),&& VIEW_CORNER=$(corner) $(OPENROAD) flow/timing_model.tcl))

check-gds-selftest:
	tests/cases/gds_selftest.sh
