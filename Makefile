SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

-include model/model.mk

export FLOW_HOME ?= /opt/orfs/flow
export THREADS ?= 8
export TMPDIR := /tmp
export FLOW_DIR := $(CURDIR)/flow

BUILD := build
LEVELS := rmc_slice nikau_rmc

include flow/asap7.mk
include flow/stages.mk
include flow/rmc_slice.mk
include flow/nikau_rmc.mk
include flow/eco_rounds.mk

stamp := python3 flow/stamp.py
openroad := openroad -no_splash -threads $(THREADS)

.PHONY: all FORCE
all: final-rmc_slice views-rmc_slice final-nikau_rmc
FORCE:

# one set of stages for each level; a stage reruns when the hash of its inputs changes
define level_rules
$(1)_ENV = LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) SDC_FILE=$$($(1)_SDC) \
  VERILOG_FILES="$$($(1)_VERILOG)" BLACKBOXES="$$($(1)_BLACKBOXES)" \
  MACRO_LEFS="$$($(1)_MACRO_LEFS)" MACRO_LIBS="$$($(1)_MACRO_LIBS)" \
  MACRO_TYPICAL_LIBS="$$($(1)_MACRO_TYPICAL_LIBS)" MACRO_FAST_LIBS="$$($(1)_MACRO_FAST_LIBS)" \
  GDS_FILES="$$(CELL_GDS) $$($(1)_MACRO_GDS)" $$($(1)_SETTINGS)

.PHONY: synth-$(1) floorplan-$(1) place-$(1) congestion-$(1) cts-$(1) route-$(1) eco-$(1) final-$(1)
synth-$(1): $(BUILD)/$(1)/synth.v
floorplan-$(1): $(BUILD)/$(1)/floorplan.odb
place-$(1): $(BUILD)/$(1)/place.odb
cts-$(1): $(BUILD)/$(1)/cts.odb
route-$(1): $(BUILD)/$(1)/route.odb
eco-$(1): $(BUILD)/$(1)/eco.odb
final-$(1): $(BUILD)/$(1)/final.gds

# one script of a stage on the databases already built, without checking its inputs: make do-LEVEL STEP=flow/cts.tcl
.PHONY: do-$(1)
do-$(1):
	$$($(1)_ENV) $(openroad) -exit $$(STEP) 2>&1 | tee $(BUILD)/$(1)/logs/$$(basename $$(notdir $$(STEP))).log

# any command with the level's settings, such as the final stage's python steps: make run-LEVEL CMD="..."
.PHONY: run-$(1)
run-$(1):
	$$($(1)_ENV) $$(CMD)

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
	  flow/global_place.tcl flow/scan.py flow/stitch.py flow/ports.py flow/detail_place.tcl flow/load.tcl flow/checks.tcl \
	  flow/vt_mix.py flow/boxes.py flow/images.py flow/$(1).mk $$($(1)_PLACE_STEPS) -- "$$($(1)_SETTINGS)"

$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/stamps/place
	$$($(1)_ENV) $(openroad) -exit flow/global_place.tcl 2>&1 | tee $(BUILD)/$(1)/logs/global_place.log
	$$($(1)_ENV) $(openroad) -exit -python flow/stitch.py 2>&1 | tee $(BUILD)/$(1)/logs/stitch.log
	for step in $$($(1)_PLACE_STEPS); do \
	  $$($(1)_ENV) $(openroad) -exit -python $$$$step 2>&1 | tee $(BUILD)/$(1)/logs/$$$$(basename $$$$step .py).log; \
	done
	$$($(1)_ENV) $(openroad) -exit flow/detail_place.tcl 2>&1 | tee $(BUILD)/$(1)/logs/detail_place.log
	$$($(1)_ENV) $(openroad) -exit -python flow/vt_mix.py 2>&1 | tee $(BUILD)/$(1)/logs/vt_mix.log
	$$($(1)_ENV) $(openroad) -exit -python flow/boxes.py 2>&1 | tee $(BUILD)/$(1)/logs/images.log
	$$($(1)_ENV) python3 flow/images.py 2>&1 | tee -a $(BUILD)/$(1)/logs/images.log

# clock tree: rams hung on the register tree, setup repair, then delay cells and hold repair
$(BUILD)/$(1)/stamps/cts: $(BUILD)/$(1)/place.odb $$($(1)_SDC) $$($(1)_MACRO_LIBS) $$($(1)_MACRO_FAST_LIBS) FORCE
	@$(stamp) $$@ $(BUILD)/$(1)/place.odb $$($(1)_SDC) $$($(1)_MACRO_LIBS) $$($(1)_MACRO_FAST_LIBS) \
	  $$($(1)_BLOCK_CONSTANTS) flow/cts.tcl flow/cts_hold.tcl flow/clock.tcl flow/load.tcl flow/checks.tcl \
	  flow/asap7.mk flow/stages.mk flow/$(1).mk -- "$$($(1)_SETTINGS)"

$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/stamps/cts
	$$($(1)_ENV) $(openroad) -exit flow/cts.tcl 2>&1 | tee $(BUILD)/$(1)/logs/cts.log
	$$($(1)_ENV) $(openroad) -exit flow/cts_hold.tcl 2>&1 | tee $(BUILD)/$(1)/logs/cts_hold.log

# routing: global route with repair, which stops on overflow or on setup far from met, then detailed route
$(BUILD)/$(1)/stamps/route: $(BUILD)/$(1)/cts.odb FORCE
	@$(stamp) $$@ $(BUILD)/$(1)/cts.odb $$($(1)_SDC) $$($(1)_MACRO_LIBS) $$($(1)_MACRO_FAST_LIBS) \
	  $$($(1)_BLOCK_CONSTANTS) flow/global_route.tcl flow/detail_route.tcl flow/clock.tcl flow/load.tcl \
	  flow/asap7.mk flow/stages.mk flow/$(1).mk -- "$$($(1)_SETTINGS)"

$(BUILD)/$(1)/route_global.odb: $(BUILD)/$(1)/stamps/route
	$$($(1)_ENV) $(openroad) -exit flow/global_route.tcl 2>&1 | tee $(BUILD)/$(1)/logs/route_global.log

$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/route_global.odb
	$$($(1)_ENV) $(openroad) -exit flow/detail_route.tcl 2>&1 | tee $(BUILD)/$(1)/logs/route_detail.log

# eco on the extracted wires, for a level whose settings have ECO=1: clock pins, slew and capacitance, setup and hold,
# the changed cells legalized and the changed nets given guides; then every net routed again on its guides
$(1)_ROUTED = $$(if $$(filter ECO=1,$$($(1)_SETTINGS)),eco,route)

$(BUILD)/$(1)/stamps/eco: $(BUILD)/$(1)/route.odb FORCE
	@$(stamp) $$@ $(BUILD)/$(1)/route.odb $$($(1)_SDC) $$($(1)_MACRO_LIBS) $$($(1)_MACRO_TYPICAL_LIBS) \
	  $$($(1)_MACRO_FAST_LIBS) $$($(1)_BLOCK_CONSTANTS) flow/eco.tcl flow/eco_hold.tcl flow/eco_place.tcl flow/eco_route.tcl flow/eco_round.sh flow/eco_vt.tcl flow/extract.tcl \
	  flow/eco_common.tcl flow/load.tcl flow/checks.tcl \
	  flow/asap7.mk flow/stages.mk flow/$(1).mk flow/eco_rounds.mk -- "$$($(1)_SETTINGS)"

$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/stamps/eco
	base=route; \
	rounds=$$(or $$($(1)_ECO_ROUNDS),1); \
	for ((round = 1; round <= rounds; round++)); do \
	  margin=$$(ECO_HOLD_MARGIN_PS); \
	  if [ $$$$round = $$$$rounds ]; then margin=$$(or $$($(1)_ECO_LAST_HOLD_MARGIN_PS),$$(ECO_HOLD_MARGIN_PS)); fi; \
	  $$($(1)_ENV) ECO_BASE=$$$$base ECO_ROUND=$$$$round ECO_HOLD_MARGIN_PS=$$$$margin \
	    ECO_HOLD_SESSIONS="$$(or $$($(1)_ECO_HOLD_SESSIONS),$(ECO_HOLD_SESSIONS))" flow/eco_round.sh; \
	  base=eco; \
	done
	$$($(1)_ENV) EXTRACT_STAGE=eco EXTRACT_SPEF=eco_vt.spef $(openroad) -exit flow/extract.tcl 2>&1 | tee $(BUILD)/$(1)/logs/eco_vt_extract.log
	$$($(1)_ENV) $(openroad) -exit flow/eco_vt.tcl 2>&1 | tee $(BUILD)/$(1)/logs/eco_vt.log

# fill, hand-off files, extracted timing at both corners, picture
$(BUILD)/$(1)/stamps/final: $(BUILD)/$(1)/$$($(1)_ROUTED).odb $$($(1)_MACRO_GDS) FORCE
	@$(stamp) $$@ $(BUILD)/$(1)/$$($(1)_ROUTED).odb $$($(1)_MACRO_GDS) $$($(1)_SDC) flow/final.tcl flow/final_report.tcl \
	  flow/stream.py flow/def_wires.py flow/clock.tcl flow/load.tcl flow/boxes.py flow/images.py flow/asap7.mk flow/stages.mk flow/$(1).mk \
	  -- "$$($(1)_SETTINGS)"

$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef &: $(BUILD)/$(1)/stamps/final
	$$($(1)_ENV) ROUTED=$$($(1)_ROUTED) $(openroad) -exit flow/final.tcl 2>&1 | tee $(BUILD)/$(1)/logs/final.log
	$$($(1)_ENV) $(openroad) -exit flow/final_report.tcl 2>&1 | tee $(BUILD)/$(1)/logs/final_report.log
	$$($(1)_ENV) VT_STAGE=final $(openroad) -exit -python flow/vt_mix.py 2>&1 | tee $(BUILD)/$(1)/logs/final_vt.log
	$$($(1)_ENV) IMAGE_STAGE=final $(openroad) -exit -python flow/boxes.py 2>&1 | tee $(BUILD)/$(1)/logs/final_images.log
	$$($(1)_ENV) IMAGE_STAGE=final python3 flow/images.py 2>&1 | tee -a $(BUILD)/$(1)/logs/final_images.log

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.def
	$$($(1)_ENV) python3 flow/stream.py 2>&1 | tee $(BUILD)/$(1)/logs/stream.log
	@! grep -m 5 "Joining path" $(BUILD)/$(1)/logs/stream.log || \
	  { echo "stream: KLayout's DEF reader joined wire segments, so the GDS may lack parts of wires"; exit 1; }
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# timing views of the slice for the top, from the routed and extracted slice, one corner a session
VIEW_STAGE ?= final
VIEW_CORNERS := slow typical fast

.PHONY: views-rmc_slice
views-rmc_slice: $(foreach corner,$(VIEW_CORNERS),$(BUILD)/rmc_slice/views/rmc_slice_$(corner).lib) \
  $(BUILD)/rmc_slice/views/rmc_slice.lef $(BUILD)/rmc_slice/views/rmc_slice_constants.txt

$(BUILD)/rmc_slice/stamps/views: $(BUILD)/rmc_slice/$(VIEW_STAGE).odb $(rmc_slice_SDC) FORCE
	@$(stamp) $@ $(BUILD)/rmc_slice/$(VIEW_STAGE).odb $(wildcard $(BUILD)/rmc_slice/$(VIEW_STAGE).spef) \
	  $(rmc_slice_SDC) flow/views.tcl flow/load.tcl -- "$(VIEW_STAGE)"

$(BUILD)/rmc_slice/views/rmc_slice.lef $(BUILD)/rmc_slice/views/rmc_slice_constants.txt &: $(BUILD)/rmc_slice/stamps/views
	@mkdir -p $(@D)
	$(rmc_slice_ENV) VIEW_STAGE=$(VIEW_STAGE) VIEW_CORNER=lef $(openroad) -exit flow/views.tcl \
	  2>&1 | tee $(BUILD)/rmc_slice/logs/views_lef.log

$(BUILD)/rmc_slice/views/rmc_slice_%.lib: $(BUILD)/rmc_slice/stamps/views
	@mkdir -p $(@D)
	$(rmc_slice_ENV) VIEW_STAGE=$(VIEW_STAGE) VIEW_CORNER=$* $(openroad) -exit flow/views.tcl \
	  2>&1 | tee $(BUILD)/rmc_slice/logs/views_$*.log

# the whole sign-off, outside ci: each level to gds, the slice first, then the command on each level and the
# project's own checks; every check runs, and the target fails if any failed
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_CHECKS := \
  "signoff run signoff/rmc_slice.toml -j $(THREADS) --out $(SIGNOFF_OUT)/rmc_slice" \
  "signoff run signoff/nikau_rmc.toml -j $(THREADS) --out $(SIGNOFF_OUT)/nikau_rmc" \
  "python3 scripts/check_targets.py rmc_slice --settings flow/rmc_slice.mk --floorplan $(BUILD)/rmc_slice/floorplan.odb \
    --placed $(BUILD)/rmc_slice/place.odb" \
  "python3 scripts/check_targets.py nikau_rmc --settings flow/nikau_rmc.mk --floorplan $(BUILD)/nikau_rmc/floorplan.odb \
    --placed $(BUILD)/nikau_rmc/place.odb --slice $(BUILD)/rmc_slice/place.odb" \
  "python3 scripts/vt_mix.py $(BUILD)/rmc_slice/final.odb" \
  "python3 scripts/vt_mix.py $(BUILD)/nikau_rmc/final.odb" \
  "sta -no_splash -exit scripts/flat_timing.tcl" \
  "sta -no_splash -exit scripts/clock_tree.tcl" \
  "python3 scripts/scan_flush.py" \
  "bash scripts/four_state.sh" \
  "python3 scripts/ir_sum.py $(SIGNOFF_OUT)/rmc_slice/report.json $(SIGNOFF_OUT)/nikau_rmc/report.json" \
  "bash scripts/bist_netlist.sh" \
  "bash scripts/rtl_equiv.sh $(BUILD)/nikau_rmc/synth.v"

.PHONY: signoff
signoff:
	$(MAKE) final-rmc_slice views-rmc_slice
	$(MAKE) final-nikau_rmc
	@mkdir -p $(SIGNOFF_OUT)
	@failed=0; \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "== $$check"; \
	  bash -c "$$check" || { echo "FAILED: $$check"; failed=$$((failed + 1)); }; \
	done; \
	echo "$$failed checks failed"; \
	test $$failed -eq 0

.PHONY: clean-%
clean-%:
	rm -rf $(BUILD)/$*

# the test command of the repository: sources, bench, slice placement, early sign-off and targets
.PHONY: check check-targets-bad check-vt-bad check-rtl-equiv-bad test-model
check:
	bash scripts/ci.sh

test-model:
	python3 -m pytest -q tests/model

# the floorplan check refuses a slice that breaks the plan
check-targets-bad:
	CASE_DIR=$(BUILD)/cases/bad_slice openroad -no_splash -exit tests/cases/bad_slice.tcl
	! python3 scripts/check_targets.py rmc_slice --settings tests/cases/bad_slice_settings.mk \
	  --floorplan $(BUILD)/cases/bad_slice/floorplan.odb --placed $(BUILD)/cases/bad_slice/place.odb

# the rtl comparison refuses the top's netlist with one AND2 made an OR2
check-rtl-equiv-bad:
	bash tests/cases/rtl_equiv_or_gate.sh $(BUILD)/nikau_rmc/synth.v

# the threshold check refuses a netlist with three SLVT cells in four
check-vt-bad:
	! python3 scripts/vt_mix.py tests/cases/slvt_heavy.v
