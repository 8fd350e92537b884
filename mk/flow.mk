STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
OPENROAD := openroad -no_init -no_splash -exit
SIGNOFF_CONFIG := signoff/$(LEVEL).toml

# stage hashes
# Each stage's hash covers its own inputs and the hash of the stage before it,
# so an edit reaches every later stage and a touched file reaches none.
digest = $(shell cat $(1) | sha256sum | cut -c1-16)
chain = $(shell (echo $($(1)_hash); cat $(2)) | sha256sum | cut -c1-16)

rtl_files := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
sdc_files := $(sort $(wildcard constraints/*.sdc))

synth_hash := $(call digest,design.json $(rtl_files) flow/synth.tcl)

# Revision 2 has no synthesis of its own. Its stages follow the content of
# revision 1's netlist, and its chains revision 1's listing, which revision 1's
# tree stage writes once it has reordered them. Both must be current before
# this file is read, since the hashes are taken here, so make r2-placed runs
# revision 1 up to its tree first.
frozen_netlist := build/$(DESIGN)/synth/$(DESIGN).v
scan_order := build/$(DESIGN)/reports/scan_chains.list
pdn_inputs := flow/settings.tcl flow/pdn.tcl
pdn_command := $(OPENROAD) flow/pdn.tcl
stitch_command := $(OPENROAD) flow/stitch.tcl
ifeq ($(REVISION),2)
ifneq ($(synth_hash),$(shell cat build/$(DESIGN)/stamps/synth 2>/dev/null))
$(error $(frozen_netlist) is missing or older than the RTL: run make r2-TARGET)
endif
ifeq ($(wildcard $(scan_order)),)
$(error $(scan_order) is missing: run make r2-TARGET)
endif
synth_hash := $(call digest,$(frozen_netlist))

# Revision 2's chains are known before placement, so they are stitched on the
# grid database, where the placer sees them, and the stitch stage only copies
# the placed database. In trial placements of revision 2, chains stitched
# after placement in revision 1's order took 270 mm of wire from flop to flop,
# against 53 mm when stitched before it.
pdn_inputs += flow/stitch.tcl $(scan_order)
pdn_command += && STITCH_INPUT=$(BUILD)/pdn.odb STITCH_OUTPUT=$(BUILD)/pdn.odb $(OPENROAD) flow/stitch.tcl
stitch_command := cp $(BUILD)/place.odb $(BUILD)/stitch.odb
endif
floorplan_hash := $(call chain,synth,flow/settings.tcl flow/floorplan.tcl $(sdc_files))
scan_hash := $(call chain,floorplan,flow/settings.tcl flow/scan.tcl)
pdn_hash := $(call chain,scan,$(pdn_inputs))
place_hash := $(call chain,pdn,flow/settings.tcl flow/place.tcl $(sdc_files))
stitch_hash := $(call chain,place,flow/settings.tcl flow/stitch.tcl)
repair_hash := $(call chain,stitch,flow/settings.tcl flow/repair.tcl $(sdc_files))
placed_hash := $(call chain,repair,flow/settings.tcl flow/detail_place.tcl flow/picture.py $(sdc_files))

# A stage runs again when its stamp is missing or holds another hash, or its
# output is gone.
stale = $(if $(and $(wildcard $(2)),$(filter $($(1)_hash),$(shell cat $(STAMPS)/$(1) 2>/dev/null))),,FORCE)

define run_stage
@mkdir -p $(STAMPS) $(LOGS) $(BUILD)/reports
@rm -f $(STAMPS)/$(1)
@start=$$(date +%s); { $(2); } 2>&1 | tee $(LOGS)/$(1).log && \
  echo "$(1) took $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/$(1).log
@echo $($(1)_hash) > $(STAMPS)/$(1)
endef

.PHONY: FORCE synth floorplan scan pdn place stitch repair placed detail_place flow-gpl \
  check-floorplan check-floorplan-selftest
FORCE:

synth: $(STAMPS)/synth
floorplan: $(STAMPS)/floorplan
scan: $(STAMPS)/scan
pdn: $(STAMPS)/pdn
place: $(STAMPS)/place
stitch: $(STAMPS)/stitch
repair: $(STAMPS)/repair
placed detail_place: $(STAMPS)/placed

$(STAMPS)/floorplan: $(call stale,floorplan,$(BUILD)/floorplan.odb) $(STAMPS)/synth
	$(call run_stage,floorplan,$(OPENROAD) flow/floorplan.tcl)

$(STAMPS)/scan: $(call stale,scan,$(BUILD)/scan.odb) $(STAMPS)/floorplan
	$(call run_stage,scan,$(OPENROAD) flow/scan.tcl)

$(STAMPS)/pdn: $(call stale,pdn,$(BUILD)/pdn.odb) $(STAMPS)/scan
	$(call run_stage,pdn,$(pdn_command))

$(STAMPS)/place: $(call stale,place,$(BUILD)/place.odb) $(STAMPS)/pdn
	$(call run_stage,place,$(OPENROAD) flow/place.tcl)

# Chains are stitched on the globally placed cells, ahead of every repair.
$(STAMPS)/stitch: $(call stale,stitch,$(BUILD)/stitch.odb) $(STAMPS)/place
	$(call run_stage,stitch,$(stitch_command))

$(STAMPS)/repair: $(call stale,repair,$(BUILD)/repair.odb) $(STAMPS)/stitch
	$(call run_stage,repair,$(OPENROAD) flow/repair.tcl)

$(STAMPS)/placed: $(call stale,placed,$(BUILD)/placed.odb) $(STAMPS)/repair
	$(call run_stage,placed,$(OPENROAD) flow/detail_place.tcl \
	  && klayout -zz -r flow/picture.py -rd def_file=$(BUILD)/placed.def -rd png_file=$(BUILD)/placed.png)

# continuous integration: through global placement, then the early sign-off
# The early sign-off reads the stitched database, since the func exceptions on
# the scan ports match no path before the chains exist.
flow-gpl: $(STAMPS)/stitch
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/stitch.odb --out $(BUILD)/early

check-floorplan: $(STAMPS)/placed
	$(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-selftest: $(STAMPS)/placed
	tests/cases/check_floorplan_selftest.sh
