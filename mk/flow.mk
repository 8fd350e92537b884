STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
OPENROAD := openroad -no_init -no_splash -exit
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

# stage hashes
# Each stage's hash covers its own inputs and the hash of the stage before it,
# so an edit reaches every later stage and a touched file reaches none.
digest = $(shell cat $(1) | sha256sum | cut -c1-16)
chain = $(shell (echo $($(1)_hash); cat $(2)) | sha256sum | cut -c1-16)

rtl_files := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
sdc_files := $(sort $(wildcard constraints/*.sdc))

synth_hash := $(call digest,design.json $(rtl_files) flow/synth.tcl)
floorplan_hash := $(call chain,synth,flow/settings.tcl flow/floorplan.tcl $(sdc_files))
scan_hash := $(call chain,floorplan,flow/settings.tcl flow/scan.tcl)
pdn_hash := $(call chain,scan,flow/settings.tcl flow/pdn.tcl)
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
	$(call run_stage,pdn,$(OPENROAD) flow/pdn.tcl)

$(STAMPS)/place: $(call stale,place,$(BUILD)/place.odb) $(STAMPS)/pdn
	$(call run_stage,place,$(OPENROAD) flow/place.tcl)

# Chains are stitched on the globally placed cells, ahead of every repair.
$(STAMPS)/stitch: $(call stale,stitch,$(BUILD)/stitch.odb) $(STAMPS)/place
	$(call run_stage,stitch,$(OPENROAD) flow/stitch.tcl)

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
