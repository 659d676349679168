# Siliguri-CPE: synthesis, layout stages, views and checks of both levels.
# The tools behind each step are named in tools/tools.mk.

include tools/tools.mk
-include model/model.mk
-include tools/sim.mk
-include tools/scan.mk
-include tools/equiv.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

LEVELS := cpe_slice cpe_top
STAGES := 1_floorplan 2_grid 3_scan_swap 4_global_place 5_detail_place 6_cts 7_shift_hold 8_global_route 9_detail_route
script_1_floorplan := floorplan
script_2_grid := grid
script_3_scan_swap := scan_swap
script_4_global_place := global_place
script_5_detail_place := detail_place
script_6_cts := cts
script_7_shift_hold := shift_hold
script_8_global_route := global_route
script_9_detail_route := detail_route

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
RTL_cpe_slice ?= $(call design_files,cpe_slice)
RTL_cpe_top ?= $(call design_files,cpe_top)
BLACKBOXES_cpe_slice :=
BLACKBOXES_cpe_top := cpe_slice

SDC_cpe_slice := sdc/cpe_slice_func.sdc
SDC_cpe_top := sdc/cpe_top_func.sdc
SHIFT_SDC_cpe_slice := sdc/cpe_slice_shift.sdc
SHIFT_SDC_cpe_top := sdc/cpe_top_shift.sdc

# The top's GDS places the slice's.
GDS_BLOCKS_cpe_slice :=
GDS_BLOCKS_cpe_top := $(FLOW_BUILD)/cpe_slice/final.gds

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
stage_inputs_6_cts = flow/cts.tcl flow/report.tcl $(SDC_$(1)) $(FLOW_BUILD)/$(1)/5_detail_place.def
stage_inputs_7_shift_hold = flow/shift_hold.tcl flow/report.tcl $(SHIFT_SDC_$(1)) $(FLOW_BUILD)/$(1)/6_cts.def
stage_inputs_8_global_route = flow/global_route.tcl flow/report.tcl $(SDC_$(1)) $(FLOW_BUILD)/$(1)/7_shift_hold.def
stage_inputs_9_detail_route = flow/detail_route.tcl flow/report.tcl $(SDC_$(1)) $(FLOW_BUILD)/$(1)/8_global_route.def

# $(call level_rules,LEVEL)
define level_rules
$(call stamp,$(FLOW_BUILD)/$(1)/synth.inputs,tools/synth.tcl $(SDC_$(1)) $(RTL_$(1)))

$(FLOW_BUILD)/$(1)/synth.v: $(FLOW_BUILD)/$(1)/synth.inputs
	$$(call run_synth,$(1),$(SDC_$(1)),$(BLACKBOXES_$(1)),$(RTL_$(1)))
	@cat $(FLOW_BUILD)/$(1)/cell_counts.txt

synth-$(1): $(FLOW_BUILD)/$(1)/synth.v
place-$(1): $(FLOW_BUILD)/$(1)/5_detail_place.odb
cts-$(1): $(FLOW_BUILD)/$(1)/6_cts.odb
groute-$(1): $(FLOW_BUILD)/$(1)/8_global_route.odb
route-$(1): $(FLOW_BUILD)/$(1)/9_detail_route.odb

$(FLOW_BUILD)/$(1)/picture.png: $(FLOW_BUILD)/$(1)/5_detail_place.odb flow/picture.tcl
	$$(call run_picture,$(1),$(FLOW_BUILD)/$(1)/5_detail_place.def,$$@)

runs/$(1)_placed.png: $(FLOW_BUILD)/$(1)/picture.png
	cp $$< $$@

$(FLOW_BUILD)/$(1)/final.png: $(FLOW_BUILD)/$(1)/final.odb flow/picture.tcl
	$$(call run_picture,$(1),$(FLOW_BUILD)/$(1)/final.def,$$@)

runs/$(1)_routed.png: $(FLOW_BUILD)/$(1)/final.png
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

# fillers and the hand-off netlist and DEF
define finish_rules
$(call stamp,$(FLOW_BUILD)/$(1)/final.inputs,flow/common.tcl flow/$(1).tcl flow/finish.tcl $(FLOW_BUILD)/$(1)/9_detail_route.def)

$(FLOW_BUILD)/$(1)/final.odb: $(FLOW_BUILD)/$(1)/final.inputs
	$$(call run_stage,$(1),flow/finish.tcl,$(FLOW_BUILD)/$(1)/final.log)

$(FLOW_BUILD)/$(1)/final.def $(FLOW_BUILD)/$(1)/final.v: $(FLOW_BUILD)/$(1)/final.odb ;
finish-$(1): $(FLOW_BUILD)/$(1)/final.odb

$(FLOW_BUILD)/$(1)/final.gds: $(FLOW_BUILD)/$(1)/final.odb flow/gds.py $(GDS_BLOCKS_$(1))
	$$(call run_gds,$(1),$$@)
endef
$(foreach level,$(LEVELS),$(eval $(call finish_rules,$(level))))

# Abstract of each routed level, one corner a session: the slice's for the
# top, the top's for hand-off
define abstract_rules
$(call stamp,$(FLOW_BUILD)/$(1)/abstract.inputs,flow/common.tcl flow/$(1).tcl flow/abstract.tcl \
	$(SDC_$(1)) $(FLOW_BUILD)/$(1)/final.def)
$(FLOW_BUILD)/$(1)/$(1).lef: $(FLOW_BUILD)/$(1)/abstract.inputs
	FLOW_CORNER=FF $(call run_stage,$(1),flow/abstract.tcl,$(FLOW_BUILD)/$(1)/abstract_FF.log)
	FLOW_CORNER=TT $(call run_stage,$(1),flow/abstract.tcl,$(FLOW_BUILD)/$(1)/abstract_TT.log)
	FLOW_CORNER=SS $(call run_stage,$(1),flow/abstract.tcl,$(FLOW_BUILD)/$(1)/abstract_SS.log)
$(foreach role,slow typical fast,$(FLOW_BUILD)/$(1)/$(1)_$(role).lib): $(FLOW_BUILD)/$(1)/$(1).lef ;
endef
$(foreach level,$(LEVELS),$(eval $(call abstract_rules,$(level))))

# Hand-off views of both revisions: the 1.35 GHz base under build/handoff/base
# and the 1.41 GHz ECO under build/handoff/eco. For the top: GDS (with the
# slices' GDS in it), abstract, Liberty at SS, TT and FF, netlist, SPEF for
# each corner and constraints for each mode. The kit has one set of
# extraction rules, so the three SPEF files hold one extraction. For the
# slice: GDS, abstract, Liberty and netlist. Files keep the level's name in
# both revisions.
HANDOFF := build/handoff
HANDOFF_REVISIONS := base eco
handoff_suffix_base :=
handoff_suffix_eco := _eco

# $(call handoff_copy,REVISION,NAME,SOURCE)
define handoff_copy
$(HANDOFF)/$(1)/$(2): $(3)
	@mkdir -p $$(@D)
	cp $$< $$@
handoff-$(1): $(HANDOFF)/$(1)/$(2)
endef

# $(call handoff_rules,REVISION,SUFFIX)
define handoff_rules
$(call stamp,$(FLOW_BUILD)/cpe_top$(2)/handoff.inputs,flow/common.tcl flow/cpe_top.tcl flow/cpe_top$(2).tcl flow/handoff.tcl \
	sdc/cpe_top_func$(2).sdc sdc/cpe_top_shift$(2).sdc $(FLOW_BUILD)/cpe_top$(2)/final.def)
$(FLOW_BUILD)/cpe_top$(2)/handoff_func.sdc: $(FLOW_BUILD)/cpe_top$(2)/handoff.inputs $(FLOW_BUILD)/cpe_top$(2)/final.odb
	$$(call run_stage,cpe_top$(2),flow/handoff.tcl,$(FLOW_BUILD)/cpe_top$(2)/handoff_func.log)
	HANDOFF_MODE=shift $$(call run_stage,cpe_top$(2),flow/handoff.tcl,$(FLOW_BUILD)/cpe_top$(2)/handoff_shift.log)
$(FLOW_BUILD)/cpe_top$(2)/handoff.spef $(FLOW_BUILD)/cpe_top$(2)/handoff_shift.sdc: $(FLOW_BUILD)/cpe_top$(2)/handoff_func.sdc ;

$(call handoff_copy,$(1),cpe_top.gds,$(FLOW_BUILD)/cpe_top$(2)/final.gds)
$(call handoff_copy,$(1),cpe_top.lef,$(FLOW_BUILD)/cpe_top$(2)/cpe_top$(2).lef)
$(call handoff_copy,$(1),cpe_top.v,$(FLOW_BUILD)/cpe_top$(2)/final.v)
$(foreach role,slow typical fast,$(call handoff_copy,$(1),cpe_top_$(role).lib,$(FLOW_BUILD)/cpe_top$(2)/cpe_top$(2)_$(role).lib)
)
$(foreach corner,SS TT FF,$(call handoff_copy,$(1),cpe_top_$(corner).spef,$(FLOW_BUILD)/cpe_top$(2)/handoff.spef)
)
$(foreach mode,func shift,$(call handoff_copy,$(1),cpe_top_$(mode).sdc,$(FLOW_BUILD)/cpe_top$(2)/handoff_$(mode).sdc)
)
$(call handoff_copy,$(1),cpe_slice.gds,$(FLOW_BUILD)/cpe_slice$(2)/final.gds)
$(call handoff_copy,$(1),cpe_slice.lef,$(FLOW_BUILD)/cpe_slice$(2)/cpe_slice$(2).lef)
$(call handoff_copy,$(1),cpe_slice.v,$(FLOW_BUILD)/cpe_slice$(2)/final.v)
$(foreach role,slow typical fast,$(call handoff_copy,$(1),cpe_slice_$(role).lib,$(FLOW_BUILD)/cpe_slice$(2)/cpe_slice$(2)_$(role).lib)
)
endef
$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_rules,$(revision),$(handoff_suffix_$(revision)))))
handoff: $(foreach revision,$(HANDOFF_REVISIONS),handoff-$(revision))

.PHONY: handoff $(foreach revision,$(HANDOFF_REVISIONS),handoff-$(revision)) synth place flow images check-floorplan early signoff-design signoff-mutants signoff-coverage signoff \
	signoff-checks signoff-checks-eco ci ci-bench ci-flow FORCE
synth: $(foreach level,$(LEVELS),synth-$(level))
place: $(foreach level,$(LEVELS),place-$(level))
flow: $(foreach level,$(LEVELS),$(FLOW_BUILD)/$(level)/final.gds)
images: $(foreach level,$(LEVELS),runs/$(level)_placed.png runs/$(level)_routed.png)
check-floorplan: $(foreach level,$(LEVELS),check-floorplan-$(level))
early: $(foreach level,$(LEVELS),early-$(level))
signoff-design: $(foreach level,$(LEVELS),signoff-design-$(level))
signoff-mutants: $(foreach level,$(LEVELS),signoff-mutants-$(level))

# Coverage is measured on the top's bench, which tests the slices where they stand.
signoff-coverage:
	$(SIGNOFF) run signoff/cpe_top.toml --only coverage --out build/signoff/cpe_top.coverage

# The routed layout against the checks that CI holds it to: legal macros,
# connected supplies, routed nets without router violations, constraints that
# match, nothing unconstrained, and slack. Misses listed in signoff/pending
# leave the verdict open.
signoff-routed: $(foreach level,$(LEVELS),signoff-routed-$(level))
$(foreach level,$(LEVELS),signoff-routed-$(level)): signoff-routed-%: $(FLOW_BUILD)/%/final.gds
	$(SIGNOFF) run signoff/$*.toml --only macros,grid,routing,sdc,constrained,slack -j 4 --out build/signoff/$*.routed

# Every sign-off check of both revisions: the four configurations in full,
# each slice ahead of its top since the top's run needs the slice's, then the
# project's own checks on the layouts of both revisions, then the release
# bars on each configuration. Every step runs, and the target fails at the
# end if one of them failed.
SIGNOFF_JOBS ?= 4
SIGNOFF_CONFIGS := cpe_slice cpe_top cpe_slice_eco cpe_top_eco
signoff: flow cpe_slice_eco-views cpe_top_eco-views
	@status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
		$(SIGNOFF) run signoff/$$config.toml -j $(SIGNOFF_JOBS) --out build/signoff/$$config || status=1; \
	done; \
	$(MAKE) -k signoff-checks || status=1; \
	for config in $(SIGNOFF_CONFIGS); do \
		$(SIGNOFF) run signoff/$$config.toml --release -j $(SIGNOFF_JOBS) --out build/signoff/$$config.release || status=1; \
	done; \
	exit $$status

# The project's own checks on both revisions' layouts. The ECO revision is
# timed flat on its own sign-off runs, and its scan chains and reset are
# simulated on its netlists.
signoff-checks: scan-sim sim-xprop sim-xprop-netlist check-vt check-clock flat-timing check-floorplan \
	eco-count equiv signoff-checks-eco
signoff-checks-eco:
	$(MAKE) flat-timing FLAT_REVISION=_eco
	$(MAKE) scan-sim sim-xprop-netlist SCAN_DIR=build/scan_eco \
		SCAN_NETLIST_cpe_slice=$(FLOW_BUILD)/cpe_slice_eco/final.v SCAN_NETLIST_cpe_top=$(FLOW_BUILD)/cpe_top_eco/final.v
	$(MAKE) check-vt-cpe_slice_eco check-vt-cpe_top_eco equiv-cpe_slice_eco equiv-cpe_top_eco
	$(MAKE) check-clock-cpe_slice_eco check-clock-cpe_top_eco CLOCK_STAGE=final CLOCK_PARASITICS=build/signoff

# What every landing must pass. The bench checks run beside the flow, one at
# a time, and the checks of the routed layouts then run three at a time.
ci:
	$(MAKE) -j 2 ci-bench ci-flow
	$(MAKE) -j 3 early check-floorplan signoff-routed equiv

ci-bench:
	$(MAKE) -j 1 model-test signoff-design signoff-mutants signoff-coverage sim-rate sim-rotation

ci-flow:
	$(MAKE) -j 1 flow
FORCE:

include flow/checks.mk
include flow/eco.mk
