# 1.41 GHz revision of each level: timing ECO rounds on the signed-off base
# layout, then its final views, GDS and abstract, and the checks that hold
# the rounds to the base. The slice goes first, since the top's rounds are
# timed against the ECO slice's views.
#   make finish-cpe_slice_eco cpe_slice_eco-views eco-count-cpe_slice_eco check-floorplan-cpe_slice_eco
#   make finish-cpe_top_eco cpe_top_eco-views eco-count-cpe_top_eco check-floorplan-cpe_top_eco

ECO_LEVELS := cpe_slice cpe_top

# rounds of each level in order, each the script flow/eco_ROUND.tcl
eco_rounds_cpe_slice := 1_ports 2_vt 3_registers 4_hold

# The top's port paths are chains of hold buffers at the west and east edges.
# Sized up first (1_ports), they were legalised apart and rerouted longer and
# came out slower, so the top takes threshold swaps on them instead, the
# outputs to a margin of their own, and sizes only what the swaps leave.
# Output ports under a second margin then get their path gates sized and far
# launching registers moved (output_paths).
eco_rounds_cpe_top := outputs 2_vt 3_registers sizes output_paths 4_hold

# Rounds time SS unless named here.
eco_corner_cpe_slice_4_hold := FF
eco_corner_cpe_top_4_hold := FF

SDC_cpe_slice_eco := sdc/cpe_slice_func_eco.sdc
SDC_cpe_top_eco := sdc/cpe_top_func_eco.sdc

# The top's rounds time the ECO slice's abstract, and its GDS places the ECO
# slice's GDS.
ECO_SLICE_VIEWS := $(FLOW_BUILD)/cpe_slice_eco/cpe_slice_eco.lef \
	$(foreach role,slow typical fast,$(FLOW_BUILD)/cpe_slice_eco/cpe_slice_eco_$(role).lib)
VIEWS_cpe_slice_eco :=
VIEWS_cpe_top_eco := $(ECO_SLICE_VIEWS)
GDS_BLOCKS_cpe_slice_eco :=
GDS_BLOCKS_cpe_top_eco := $(FLOW_BUILD)/cpe_slice_eco/final.gds

gds_macros_cpe_slice_eco = $(gds_macros_cpe_slice)
gds_macros_cpe_top_eco = $(foreach macro,fakeram_256x128 fakeram7_256x32,--lef $(PLATFORM_DIR)/lef/$(macro).lef) \
	--lef $(FLOW_BUILD)/cpe_slice_eco/cpe_slice_eco.lef --block cpe_slice=$(FLOW_BUILD)/cpe_slice_eco/final.gds

# The macro comparison must fail on a copy of the ECO layout in which this
# macro stands one M4 pitch (48 nm) to the east.
eco_fault_macro_cpe_slice := u_basis_store.g_sram\\[0\\].u_sram.u_ram
eco_fault_macro_cpe_top := u_slice0

# Worst paths of a layout at the ECO's constraints in both modes, setup at
# SS and hold at FF: the base layout on sign-off's parasitics
# (ECO_TIMING=before, the default), or the ECO's final layout on our own
# extraction (ECO_TIMING=after).
ECO_TIMING ?= before

# Instances that all rounds together may touch, percent of the base's
ECO_TOUCH_LIMIT ?= 4.0

eco_settings = flow/common.tcl flow/$(1).tcl flow/$(1)_eco.tcl $(SDC_$(1)_eco)

# $(call eco_round_rules,LEVEL,ROUND,START)
define eco_round_rules
$(call stamp,$(FLOW_BUILD)/$(1)_eco/eco_$(2).inputs,$(call eco_settings,$(1)) flow/eco.tcl flow/eco_$(2).tcl flow/report.tcl $(3).def)

$(FLOW_BUILD)/$(1)_eco/eco_$(2).odb: $(FLOW_BUILD)/$(1)_eco/eco_$(2).inputs $(3).odb $(VIEWS_$(1)_eco)
	ECO_ROUND=$(2) ECO_START=$(3).odb FLOW_CORNER=$(or $(eco_corner_$(1)_$(2)),SS) \
		$$(call run_stage,$(1)_eco,flow/eco.tcl,$(FLOW_BUILD)/$(1)_eco/eco_$(2).log)
	@grep '^round ' $(FLOW_BUILD)/$(1)_eco/eco_$(2).log

$(FLOW_BUILD)/$(1)_eco/eco_$(2).def: $(FLOW_BUILD)/$(1)_eco/eco_$(2).odb ;
endef

# Each round starts from the one before it, and the first from the base
# revision's final layout, which the base rules build.
# $(call eco_start,LEVEL,NUMBER)
eco_start = $(if $(filter 1,$(2)),$(FLOW_BUILD)/$(1)/final,$(FLOW_BUILD)/$(1)_eco/eco_$(word $(shell expr $(2) - 1),$(eco_rounds_$(1))))
eco_last = $(FLOW_BUILD)/$(1)_eco/eco_$(lastword $(eco_rounds_$(1)))

$(foreach level,$(ECO_LEVELS),$(foreach number,$(shell seq $(words $(eco_rounds_$(level)))),\
	$(eval $(call eco_round_rules,$(level),$(word $(number),$(eco_rounds_$(level))),$(call eco_start,$(level),$(number))))))

# $(call eco_rules,LEVEL)
define eco_rules
# final database, DEF and netlists
$(call stamp,$(FLOW_BUILD)/$(1)_eco/final.inputs,$(call eco_settings,$(1)) flow/eco_finish.tcl $(call eco_last,$(1)).def)
$(FLOW_BUILD)/$(1)_eco/final.odb: $(FLOW_BUILD)/$(1)_eco/final.inputs $(call eco_last,$(1)).odb
	ECO_START=$(call eco_last,$(1)).odb $$(call run_stage,$(1)_eco,flow/eco_finish.tcl,$(FLOW_BUILD)/$(1)_eco/final.log)
$(FLOW_BUILD)/$(1)_eco/final.def $(FLOW_BUILD)/$(1)_eco/final.v: $(FLOW_BUILD)/$(1)_eco/final.odb ;
finish-$(1)_eco: $(FLOW_BUILD)/$(1)_eco/final.odb

$(FLOW_BUILD)/$(1)_eco/final.gds: $(FLOW_BUILD)/$(1)_eco/final.odb flow/gds.py $(GDS_BLOCKS_$(1)_eco)
	$$(call run_gds,$(1)_eco,$$@)

# Abstract, one corner a session. The views keep the revision's name
# ($(1)_eco.lef, $(1)_eco_slow.lib and so on); the cell inside is $(1).
$(call stamp,$(FLOW_BUILD)/$(1)_eco/abstract.inputs,$(call eco_settings,$(1)) flow/abstract.tcl $(FLOW_BUILD)/$(1)_eco/final.def)
$(FLOW_BUILD)/$(1)_eco/$(1)_eco.lef: $(FLOW_BUILD)/$(1)_eco/abstract.inputs $(FLOW_BUILD)/$(1)_eco/final.odb
	FLOW_CORNER=FF $$(call run_stage,$(1)_eco,flow/abstract.tcl,$(FLOW_BUILD)/$(1)_eco/abstract_FF.log)
	FLOW_CORNER=TT $$(call run_stage,$(1)_eco,flow/abstract.tcl,$(FLOW_BUILD)/$(1)_eco/abstract_TT.log)
	FLOW_CORNER=SS $$(call run_stage,$(1)_eco,flow/abstract.tcl,$(FLOW_BUILD)/$(1)_eco/abstract_SS.log)
$(foreach role,slow typical fast,$(FLOW_BUILD)/$(1)_eco/$(1)_eco_$(role).lib): $(FLOW_BUILD)/$(1)_eco/$(1)_eco.lef ;

$(1)_eco-views: $(FLOW_BUILD)/$(1)_eco/final.gds $(FLOW_BUILD)/$(1)_eco/$(1)_eco.lef

eco-timing-$(1)_eco:
	@mkdir -p $(FLOW_BUILD)/$(1)_eco/$$(ECO_TIMING)
	@for mode in func shift; do for corner in SS FF; do \
		ECO_MODE=$$$$mode FLOW_CORNER=$$$$corner ECO_REPORTS=$(FLOW_BUILD)/$(1)_eco/$$(ECO_TIMING) \
		ECO_CHECKPOINT=$$(if $$(filter before,$$(ECO_TIMING)),$(FLOW_BUILD)/$(1)/final.odb,$(FLOW_BUILD)/$(1)_eco/final.odb) \
		ECO_SPEF=$$(if $$(filter before,$$(ECO_TIMING)),build/signoff/$(1)/parasitics/$$$$corner.spef) \
		$$(call run_stage,$(1)_eco,flow/eco_timing.tcl,$(FLOW_BUILD)/$(1)_eco/$$(ECO_TIMING)/$$$${mode}_$$$$corner.log); \
	done; done
	@cd $(FLOW_BUILD)/$(1)_eco/$$(ECO_TIMING) && cat SS_max.txt FF_min.txt shift_SS_max.txt shift_FF_min.txt

# instances that all rounds together touched, against the base layout
eco-count-$(1)_eco:
	python3 flow/eco_count.py --base $(FLOW_BUILD)/$(1)/final.def --eco $(FLOW_BUILD)/$(1)_eco/final.def \
		--limit $$(ECO_TOUCH_LIMIT) --list $(FLOW_BUILD)/$(1)_eco/eco_count.txt

# The count must fail on a copy of the ECO layout in which one placed cell
# in twenty stands one site to the east.
eco-count-fault-$(1)_eco:
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
		inside && / PLACED \( / && !/ FILLER/ && ++count % 20 == 0 { for (i = 1; i <= NF; i++) if ($$$$i == "PLACED") { $$$$(i + 2) += 54; break } } \
		{ print }' $(FLOW_BUILD)/$(1)_eco/final.def > $(FLOW_BUILD)/$(1)_eco/eco_count_fault.def
	@if python3 flow/eco_count.py --base $(FLOW_BUILD)/$(1)/final.def --eco $(FLOW_BUILD)/$(1)_eco/eco_count_fault.def \
		--limit $$(ECO_TOUCH_LIMIT); then echo "eco-count-fault: the count passed a layout with moved cells"; exit 1; \
	else echo "eco-count-fault: the count failed as it must"; fi

# Floorplan and scan targets of the ECO layout, with every macro where the
# base layout has it. The level settings are the base level's.
check-floorplan-$(1)_eco: $(FLOW_BUILD)/$(1)_eco/final.odb
	FLOW_LEVEL=$(1) FLOW_BUILD=$(FLOW_BUILD)/$(1)_eco CHECK_STAGE=placed CHECK_DEF=$(FLOW_BUILD)/$(1)_eco/final.def \
		CHECK_BASE_DEF=$(FLOW_BUILD)/$(1)/final.def $(PNR) -exit flow/check_floorplan.tcl | grep -v $(check_noise)

# the macro comparison on a moved macro, eco_fault_macro_LEVEL
check-macros-fault-$(1)_eco: $(FLOW_BUILD)/$(1)_eco/final.odb
	awk 'index($$$$0, "- $(eco_fault_macro_$(1)) ") { for (i = 1; i <= NF; i++) if ($$$$i == "FIXED") { $$$$(i + 2) += 48; break } } \
		{ print }' $(FLOW_BUILD)/$(1)_eco/final.def > $(FLOW_BUILD)/$(1)_eco/macros_fault.def
	@if FLOW_LEVEL=$(1) FLOW_BUILD=$(FLOW_BUILD)/$(1)_eco CHECK_STAGE=placed CHECK_DEF=$(FLOW_BUILD)/$(1)_eco/macros_fault.def \
		CHECK_BASE_DEF=$(FLOW_BUILD)/$(1)/final.def $(PNR) -exit flow/check_floorplan.tcl > $(FLOW_BUILD)/$(1)_eco/macros_fault.log; \
	then echo "check-macros-fault: the check passed a moved macro"; exit 1; \
	else grep 'MISS' $(FLOW_BUILD)/$(1)_eco/macros_fault.log; echo "check-macros-fault: the check failed as it must"; fi

$(call level_checks,$(1)_eco)

# the ECO netlist against the RTL, by the base level's own equivalence job
equiv-$(1)_eco: $(FLOW_BUILD)/$(1)_eco/final.odb
	$$(MAKE) equiv-$(1) EQUIV_DIR=build/equiv/$(1)_eco EQUIV_NETLIST_$(1)=$(FLOW_BUILD)/$(1)_eco/final.v

signoff-trial-$(1)_eco: $(FLOW_BUILD)/$(1)_eco/final.gds
	$(SIGNOFF) run signoff/$(1)_eco.toml --only frozen,slack,electrical,clocks,corners -j 2 \
		--out build/signoff/$(1)_eco.trial

.PHONY: finish-$(1)_eco $(1)_eco-views eco-timing-$(1)_eco eco-count-$(1)_eco eco-count-fault-$(1)_eco \
	check-floorplan-$(1)_eco check-macros-fault-$(1)_eco check-vt-$(1)_eco check-clock-$(1)_eco equiv-$(1)_eco \
	signoff-trial-$(1)_eco
endef

$(foreach level,$(ECO_LEVELS),$(eval $(call eco_rules,$(level))))

eco_names := $(addsuffix _eco,$(ECO_LEVELS))
eco-timing: $(addprefix eco-timing-,$(eco_names))
eco-count: $(addprefix eco-count-,$(eco_names))
eco-count-fault: $(addprefix eco-count-fault-,$(eco_names))
check-macros-fault: $(addprefix check-macros-fault-,$(eco_names))
check-floorplan: $(addprefix check-floorplan-,$(eco_names))
.PHONY: eco-timing eco-count eco-count-fault check-macros-fault
