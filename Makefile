SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

-include model/model.mk

export FLOW_HOME ?= /opt/orfs/flow
export THREADS ?= 6
export TMPDIR := /tmp
export FLOW_DIR := $(CURDIR)/flow

BUILD := build
LEVELS := rmc_slice nikau_rmc

include flow/asap7.mk
include flow/rmc_slice.mk
include flow/nikau_rmc.mk

stamp := python3 flow/stamp.py
openroad := openroad -no_splash -threads $(THREADS)

.PHONY: all FORCE
all: place-rmc_slice place-nikau_rmc
FORCE:

# one set of stages for each level; a stage reruns when the hash of its inputs changes
define level_rules
$(1)_ENV = LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) SDC_FILE=$$($(1)_SDC) \
  VERILOG_FILES="$$($(1)_VERILOG)" BLACKBOXES="$$($(1)_BLACKBOXES)" \
  MACRO_LEFS="$$($(1)_MACRO_LEFS)" MACRO_LIBS="$$($(1)_MACRO_LIBS)" \
  MACRO_FAST_LIBS="$$($(1)_MACRO_FAST_LIBS)" $$($(1)_SETTINGS)

.PHONY: synth-$(1) floorplan-$(1) place-$(1) congestion-$(1)
synth-$(1): $(BUILD)/$(1)/synth.v
floorplan-$(1): $(BUILD)/$(1)/floorplan.odb
place-$(1): $(BUILD)/$(1)/place.odb

# global route of the placement, a report only
congestion-$(1): $(BUILD)/$(1)/place.odb
	$$($(1)_ENV) $(openroad) -exit flow/congestion.tcl 2>&1 | tee $(BUILD)/$(1)/logs/congestion.log

# synthesis
$(BUILD)/$(1)/stamps/synth: FORCE
	@$(stamp) $$@ $$($(1)_VERILOG) $$($(1)_SYNTH_LIBS) flow/synth.tcl flow/asap7.mk flow/$(1).mk \
	  -- "$$($(1)_SETTINGS)" "$$($(1)_BLACKBOXES)"

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/stamps/synth
	@mkdir -p $(BUILD)/$(1)/reports $(BUILD)/$(1)/logs
	$$($(1)_ENV) MACRO_LIBS="$$($(1)_SYNTH_LIBS)" yosys -c flow/synth.tcl -l $(BUILD)/$(1)/logs/synth.log >/dev/null
	python3 flow/cell_count.py $(BUILD)/$(1)/synth.v $(BUILD)/$(1)/reports/synth_cells.txt

# floorplan: scan twins, outline, macros, pins, taps and grid
$(BUILD)/$(1)/stamps/floorplan: $(BUILD)/$(1)/synth.v $$($(1)_MACRO_LEFS) FORCE
	@$(stamp) $$@ $(BUILD)/$(1)/synth.v $$($(1)_MACRO_LEFS) flow/floorplan.py flow/floorplan_$(1).py \
	  flow/scan.py flow/grid.tcl flow/pdn_$(1).tcl flow/load.tcl flow/checks.tcl flow/asap7.mk flow/$(1).mk \
	  -- "$$($(1)_SETTINGS)"

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/stamps/floorplan
	@mkdir -p $(BUILD)/$(1)/reports $(BUILD)/$(1)/logs $(BUILD)/$(1)/images
	$$($(1)_ENV) $(openroad) -exit -python flow/floorplan.py 2>&1 | tee $(BUILD)/$(1)/logs/floorplan.log
	$$($(1)_ENV) $(openroad) -exit flow/grid.tcl 2>&1 | tee $(BUILD)/$(1)/logs/grid.log

# placement: global, scan stitch by location, repair, detailed
$(BUILD)/$(1)/stamps/place: $(BUILD)/$(1)/floorplan.odb $$($(1)_SDC) $$($(1)_MACRO_LIBS) $$($(1)_BLOCK_CONSTANTS) FORCE
	@$(stamp) $$@ $(BUILD)/$(1)/floorplan.odb $$($(1)_SDC) $$($(1)_MACRO_LIBS) $$($(1)_BLOCK_CONSTANTS) \
	  flow/global_place.tcl flow/scan.py flow/stitch.py flow/detail_place.tcl flow/load.tcl flow/checks.tcl \
	  flow/vt_mix.py flow/boxes.py flow/images.py flow/$(1).mk -- "$$($(1)_SETTINGS)"

$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/stamps/place
	$$($(1)_ENV) $(openroad) -exit flow/global_place.tcl 2>&1 | tee $(BUILD)/$(1)/logs/global_place.log
	$$($(1)_ENV) $(openroad) -exit -python flow/stitch.py 2>&1 | tee $(BUILD)/$(1)/logs/stitch.log
	$$($(1)_ENV) $(openroad) -exit flow/detail_place.tcl 2>&1 | tee $(BUILD)/$(1)/logs/detail_place.log
	$$($(1)_ENV) $(openroad) -exit -python flow/vt_mix.py 2>&1 | tee $(BUILD)/$(1)/logs/vt_mix.log
	$$($(1)_ENV) $(openroad) -exit -python flow/boxes.py 2>&1 | tee $(BUILD)/$(1)/logs/images.log
	$$($(1)_ENV) python3 flow/images.py 2>&1 | tee -a $(BUILD)/$(1)/logs/images.log
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# timing views of the slice for the top, one corner a session
VIEW_STAGE ?= place
VIEW_CORNERS := slow fast

.PHONY: views-rmc_slice
views-rmc_slice: $(foreach corner,$(VIEW_CORNERS),$(BUILD)/rmc_slice/views/rmc_slice_$(corner).lib) \
  $(BUILD)/rmc_slice/views/rmc_slice.lef $(BUILD)/rmc_slice/views/rmc_slice_constants.txt

$(BUILD)/rmc_slice/stamps/views: $(BUILD)/rmc_slice/$(VIEW_STAGE).odb $(rmc_slice_SDC) FORCE
	@$(stamp) $@ $(BUILD)/rmc_slice/$(VIEW_STAGE).odb $(rmc_slice_SDC) flow/views.tcl flow/load.tcl -- "$(VIEW_STAGE)"

$(BUILD)/rmc_slice/views/rmc_slice.lef $(BUILD)/rmc_slice/views/rmc_slice_constants.txt &: $(BUILD)/rmc_slice/stamps/views
	@mkdir -p $(@D)
	$(rmc_slice_ENV) VIEW_STAGE=$(VIEW_STAGE) VIEW_CORNER=lef $(openroad) -exit flow/views.tcl \
	  2>&1 | tee $(BUILD)/rmc_slice/logs/views_lef.log

$(BUILD)/rmc_slice/views/rmc_slice_%.lib: $(BUILD)/rmc_slice/stamps/views
	@mkdir -p $(@D)
	$(rmc_slice_ENV) VIEW_STAGE=$(VIEW_STAGE) VIEW_CORNER=$* $(openroad) -exit flow/views.tcl \
	  2>&1 | tee $(BUILD)/rmc_slice/logs/views_$*.log

.PHONY: clean-%
clean-%:
	rm -rf $(BUILD)/$*

# the test command of the repository: sources, bench, slice placement, early sign-off and targets
.PHONY: check check-targets-bad check-vt-bad test-model
check:
	bash scripts/ci.sh

test-model:
	python3 -m pytest -q tests/model

# the floorplan check refuses a slice that breaks the plan
check-targets-bad:
	CASE_DIR=$(BUILD)/cases/bad_slice openroad -no_splash -exit tests/cases/bad_slice.tcl
	! python3 scripts/check_targets.py rmc_slice --settings tests/cases/bad_slice_settings.mk \
	  --floorplan $(BUILD)/cases/bad_slice/floorplan.odb --placed $(BUILD)/cases/bad_slice/place.odb

# the threshold check refuses a netlist with three SLVT cells in four
check-vt-bad:
	! python3 scripts/vt_mix.py tests/cases/slvt_heavy.v
