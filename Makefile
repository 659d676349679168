# Siliguri-CPE: synthesis, layout stages, views and checks of both levels.
# The tools behind each step are named in tools/tools.mk.

include tools/tools.mk
-include model/model.mk
-include tools/sim.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

LEVELS := cpe_slice cpe_top
STAGES := 1_floorplan 2_grid 3_scan_swap 4_global_place 5_detail_place
script_1_floorplan := floorplan
script_2_grid := grid
script_3_scan_swap := scan_swap
script_4_global_place := global_place
script_5_detail_place := detail_place

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
RTL_cpe_slice ?= $(call design_files,cpe_slice)
RTL_cpe_top ?= $(call design_files,cpe_top)
BLACKBOXES_cpe_slice :=
BLACKBOXES_cpe_top := cpe_slice

SDC_cpe_slice := sdc/cpe_slice_func.sdc
SDC_cpe_top := sdc/cpe_top_func.sdc

# The top's layout reads the slice's abstract.
SLICE_VIEWS := $(FLOW_BUILD)/cpe_slice/cpe_slice.lef $(foreach role,slow typical fast,$(FLOW_BUILD)/cpe_slice/cpe_slice_$(role).lib)
VIEWS_cpe_slice :=
VIEWS_cpe_top := $(SLICE_VIEWS)

# Each step reruns only when the content of its inputs changes: its stamp
# holds their hashes and is rewritten only when one of them differs.
# $(call stamp,FILE,INPUTS)
define stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

stage_inputs_1_floorplan = flow/floorplan.tcl flow/$(1)_outline.tcl flow/$(1)_macros.tcl $(SDC_$(1)) \
	$(FLOW_BUILD)/$(1)/synth.v $(VIEWS_$(1))
stage_inputs_2_grid = flow/grid.tcl flow/$(1)_grid.tcl $(FLOW_BUILD)/$(1)/1_floorplan.def
stage_inputs_3_scan_swap = flow/scan_swap.tcl $(FLOW_BUILD)/$(1)/2_grid.def
stage_inputs_4_global_place = flow/global_place.tcl flow/scan_stitch.tcl $(SDC_$(1)) $(FLOW_BUILD)/$(1)/3_scan_swap.def
stage_inputs_5_detail_place = flow/detail_place.tcl $(SDC_$(1)) $(FLOW_BUILD)/$(1)/4_global_place.def

# $(call level_rules,LEVEL)
define level_rules
$(call stamp,$(FLOW_BUILD)/$(1)/synth.inputs,tools/synth.tcl $(SDC_$(1)) $(RTL_$(1)))

$(FLOW_BUILD)/$(1)/synth.v: $(FLOW_BUILD)/$(1)/synth.inputs
	$$(call run_synth,$(1),$(SDC_$(1)),$(BLACKBOXES_$(1)),$(RTL_$(1)))
	@cat $(FLOW_BUILD)/$(1)/cell_counts.txt

synth-$(1): $(FLOW_BUILD)/$(1)/synth.v
place-$(1): $(FLOW_BUILD)/$(1)/5_detail_place.odb

$(FLOW_BUILD)/$(1)/picture.png: $(FLOW_BUILD)/$(1)/5_detail_place.odb flow/picture.tcl
	$$(call run_picture,$(1),$(FLOW_BUILD)/$(1)/5_detail_place.def,$$@)

runs/$(1)_placed.png: $(FLOW_BUILD)/$(1)/picture.png
	cp $$< $$@

check-floorplan-$(1): $(FLOW_BUILD)/$(1)/5_detail_place.odb
	FLOW_LEVEL=$(1) FLOW_BUILD=$(FLOW_BUILD)/$(1) CHECK_STAGE=floorplan CHECK_DEF=$(FLOW_BUILD)/$(1)/1_floorplan.def \
		$(PNR) -exit flow/check_floorplan.tcl | grep -v '^\[INFO\|^read\|^generated'
	FLOW_LEVEL=$(1) FLOW_BUILD=$(FLOW_BUILD)/$(1) CHECK_STAGE=placed CHECK_DEF=$(FLOW_BUILD)/$(1)/5_detail_place.def \
		$(PNR) -exit flow/check_floorplan.tcl | grep -v '^\[INFO\|^read\|^generated'

early-$(1): $(FLOW_BUILD)/$(1)/5_detail_place.odb
	$(SIGNOFF) run signoff/$(1).toml --early $(FLOW_BUILD)/$(1)/5_detail_place.def

signoff-design-$(1):
	$(SIGNOFF) run signoff/$(1).toml --only lock,design,bench --out build/signoff/$(1).design

signoff-mutants-$(1):
	$(SIGNOFF) run signoff/$(1).toml --only mutants -j 8 --out build/signoff/$(1).mutants
endef

# $(call stage_rules,LEVEL,STAGE)
define stage_rules
$(call stamp,$(FLOW_BUILD)/$(1)/$(2).inputs,flow/common.tcl flow/$(1).tcl $(call stage_inputs_$(2),$(1)))

$(FLOW_BUILD)/$(1)/$(2).odb: $(FLOW_BUILD)/$(1)/$(2).inputs
	$$(call run_stage,$(1),flow/$(script_$(2)).tcl,$(FLOW_BUILD)/$(1)/$(2).log)

$(FLOW_BUILD)/$(1)/$(2).def: $(FLOW_BUILD)/$(1)/$(2).odb ;
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(level),$(stage)))))

# slice abstract for the top
$(eval $(call stamp,$(FLOW_BUILD)/cpe_slice/abstract.inputs,flow/common.tcl flow/cpe_slice.tcl flow/abstract.tcl \
	$(SDC_cpe_slice) $(FLOW_BUILD)/cpe_slice/5_detail_place.def))
$(FLOW_BUILD)/cpe_slice/cpe_slice.lef: $(FLOW_BUILD)/cpe_slice/abstract.inputs
	FLOW_CORNER=FF $(call run_stage,cpe_slice,flow/abstract.tcl,$(FLOW_BUILD)/cpe_slice/abstract_FF.log)
	FLOW_CORNER=TT $(call run_stage,cpe_slice,flow/abstract.tcl,$(FLOW_BUILD)/cpe_slice/abstract_TT.log)
	FLOW_CORNER=SS $(call run_stage,cpe_slice,flow/abstract.tcl,$(FLOW_BUILD)/cpe_slice/abstract_SS.log)
$(foreach role,slow typical fast,$(FLOW_BUILD)/cpe_slice/cpe_slice_$(role).lib): $(FLOW_BUILD)/cpe_slice/cpe_slice.lef ;

.PHONY: synth place flow images check-floorplan early signoff-design signoff-mutants ci FORCE
synth: $(foreach level,$(LEVELS),synth-$(level))
place flow: $(foreach level,$(LEVELS),place-$(level))
images: $(foreach level,$(LEVELS),runs/$(level)_placed.png)
check-floorplan: $(foreach level,$(LEVELS),check-floorplan-$(level))
early: $(foreach level,$(LEVELS),early-$(level))
signoff-design: $(foreach level,$(LEVELS),signoff-design-$(level))
signoff-mutants: $(foreach level,$(LEVELS),signoff-mutants-$(level))

# what every landing must pass
ci: model-test signoff-design signoff-mutants flow early check-floorplan
FORCE:
