# 1.41 GHz revision of the slice: timing ECO rounds on the signed-off base
# layout, then its final views, GDS and abstract, and the checks that hold
# the rounds to the base.
#   make finish-cpe_slice_eco cpe_slice_eco-views eco-count check-floorplan-cpe_slice_eco

ECO_LEVEL := cpe_slice_eco
ECO_BUILD := $(FLOW_BUILD)/$(ECO_LEVEL)
ECO_BASE := $(FLOW_BUILD)/cpe_slice
ECO_ROUNDS := 1_ports 2_vt 3_registers 4_hold
eco_corner_4_hold := FF
SDC_cpe_slice_eco := sdc/cpe_slice_func_eco.sdc

eco_settings := flow/common.tcl flow/cpe_slice.tcl flow/$(ECO_LEVEL).tcl $(SDC_cpe_slice_eco)

# Each round starts from the one before it, and the first from the base
# revision's final layout, which the base rules build.
# $(call eco_round_rules,ROUND,START)
define eco_round_rules
$(call stamp,$(ECO_BUILD)/eco_$(1).inputs,$(eco_settings) flow/eco.tcl flow/eco_$(1).tcl flow/report.tcl $(2).def)

$(ECO_BUILD)/eco_$(1).odb: $(ECO_BUILD)/eco_$(1).inputs $(2).odb
	ECO_ROUND=$(1) ECO_START=$(2).odb FLOW_CORNER=$(or $(eco_corner_$(1)),SS) $$(call run_stage,$(ECO_LEVEL),flow/eco.tcl,$(ECO_BUILD)/eco_$(1).log)
	@grep '^round ' $(ECO_BUILD)/eco_$(1).log

$(ECO_BUILD)/eco_$(1).def: $(ECO_BUILD)/eco_$(1).odb ;
endef

eco_start = $(if $(filter 1,$(1)),$(ECO_BASE)/final,$(ECO_BUILD)/eco_$(word $(shell expr $(1) - 1),$(ECO_ROUNDS)))
$(foreach number,$(shell seq $(words $(ECO_ROUNDS))),$(eval $(call eco_round_rules,$(word $(number),$(ECO_ROUNDS)),$(call eco_start,$(number)))))
eco_last := $(ECO_BUILD)/eco_$(lastword $(ECO_ROUNDS))

# final database, DEF and netlists
$(eval $(call stamp,$(ECO_BUILD)/final.inputs,$(eco_settings) flow/eco_finish.tcl $(eco_last).def))
$(ECO_BUILD)/final.odb: $(ECO_BUILD)/final.inputs $(eco_last).odb
	ECO_START=$(eco_last).odb $(call run_stage,$(ECO_LEVEL),flow/eco_finish.tcl,$(ECO_BUILD)/final.log)
$(ECO_BUILD)/final.def $(ECO_BUILD)/final.v: $(ECO_BUILD)/final.odb ;
finish-$(ECO_LEVEL): $(ECO_BUILD)/final.odb

gds_macros_cpe_slice_eco = $(gds_macros_cpe_slice)
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb flow/gds.py
	$(call run_gds,$(ECO_LEVEL),$@)

# Abstract for the top's ECO, one corner a session. The views keep the
# level's name, so the top reads them as cpe_slice_eco.lef and
# cpe_slice_eco_slow.lib and so on; the cell inside is cpe_slice.
$(eval $(call stamp,$(ECO_BUILD)/abstract.inputs,$(eco_settings) flow/abstract.tcl $(ECO_BUILD)/final.def))
$(ECO_BUILD)/$(ECO_LEVEL).lef: $(ECO_BUILD)/abstract.inputs $(ECO_BUILD)/final.odb
	FLOW_CORNER=FF $(call run_stage,$(ECO_LEVEL),flow/abstract.tcl,$(ECO_BUILD)/abstract_FF.log)
	FLOW_CORNER=TT $(call run_stage,$(ECO_LEVEL),flow/abstract.tcl,$(ECO_BUILD)/abstract_TT.log)
	FLOW_CORNER=SS $(call run_stage,$(ECO_LEVEL),flow/abstract.tcl,$(ECO_BUILD)/abstract_SS.log)
$(foreach role,slow typical fast,$(ECO_BUILD)/$(ECO_LEVEL)_$(role).lib): $(ECO_BUILD)/$(ECO_LEVEL).lef ;

$(ECO_LEVEL)-views: $(ECO_BUILD)/final.gds $(ECO_BUILD)/$(ECO_LEVEL).lef

# Worst paths of a layout at the ECO's constraints, setup at SS and hold at
# FF: the base layout on sign-off's parasitics (ECO_TIMING=before, the
# default), or the ECO's final layout on our own extraction (ECO_TIMING=after).
ECO_TIMING ?= before
ECO_PARASITICS ?= build/signoff/cpe_slice/parasitics
eco_timing_db_before := $(ECO_BASE)/final.odb
eco_timing_db_after := $(ECO_BUILD)/final.odb
eco-timing:
	@mkdir -p $(ECO_BUILD)/$(ECO_TIMING)
	@for corner in SS FF; do \
		FLOW_CORNER=$$corner ECO_CHECKPOINT=$(eco_timing_db_$(ECO_TIMING)) ECO_REPORTS=$(ECO_BUILD)/$(ECO_TIMING) \
		ECO_SPEF=$(if $(filter before,$(ECO_TIMING)),$(ECO_PARASITICS)/$$corner.spef) \
		$(call run_stage,$(ECO_LEVEL),flow/eco_timing.tcl,$(ECO_BUILD)/$(ECO_TIMING)/$$corner.log); \
	done
	@cat $(ECO_BUILD)/$(ECO_TIMING)/SS_max.txt $(ECO_BUILD)/$(ECO_TIMING)/FF_min.txt

# Instances that all rounds together touched, against the base layout
ECO_TOUCH_LIMIT ?= 4.0
eco-count:
	python3 flow/eco_count.py --base $(ECO_BASE)/final.def --eco $(ECO_BUILD)/final.def \
		--limit $(ECO_TOUCH_LIMIT) --list $(ECO_BUILD)/eco_count.txt

# The count must fail on a copy of the ECO layout in which one placed cell
# in twenty stands one site to the east.
eco-count-fault:
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
		inside && / PLACED \( / && !/ FILLER/ && ++count % 20 == 0 { for (i = 1; i <= NF; i++) if ($$i == "PLACED") { $$(i + 2) += 54; break } } \
		{ print }' $(ECO_BUILD)/final.def > $(ECO_BUILD)/eco_count_fault.def
	@if python3 flow/eco_count.py --base $(ECO_BASE)/final.def --eco $(ECO_BUILD)/eco_count_fault.def \
		--limit $(ECO_TOUCH_LIMIT); then echo "eco-count-fault: the count passed a layout with moved cells"; exit 1; \
	else echo "eco-count-fault: the count failed as it must"; fi

# Floorplan and scan targets of the ECO layout, with every macro where the
# base layout has it. The level settings are the base slice's.
check-floorplan-$(ECO_LEVEL): $(ECO_BUILD)/final.odb
	FLOW_LEVEL=cpe_slice FLOW_BUILD=$(ECO_BUILD) CHECK_STAGE=placed CHECK_DEF=$(ECO_BUILD)/final.def \
		CHECK_BASE_DEF=$(ECO_BASE)/final.def $(PNR) -exit flow/check_floorplan.tcl | grep -v $(check_noise)
check-floorplan: check-floorplan-$(ECO_LEVEL)

# The macro comparison must fail on a copy of the ECO layout whose first
# basis SRAM stands one M4 pitch (48 nm) to the east.
check-macros-fault: $(ECO_BUILD)/final.odb
	awk 'index($$0, "u_basis_store.g_sram\\[0\\].u_sram.u_ram fakeram") { for (i = 1; i <= NF; i++) if ($$i == "FIXED") { $$(i + 2) += 48; break } } \
		{ print }' $(ECO_BUILD)/final.def > $(ECO_BUILD)/macros_fault.def
	@if FLOW_LEVEL=cpe_slice FLOW_BUILD=$(ECO_BUILD) CHECK_STAGE=placed CHECK_DEF=$(ECO_BUILD)/macros_fault.def \
		CHECK_BASE_DEF=$(ECO_BASE)/final.def $(PNR) -exit flow/check_floorplan.tcl > $(ECO_BUILD)/macros_fault.log; \
	then echo "check-macros-fault: the check passed a moved macro"; exit 1; \
	else grep 'MISS' $(ECO_BUILD)/macros_fault.log; echo "check-macros-fault: the check failed as it must"; fi

$(eval $(call level_checks,$(ECO_LEVEL)))

# The ECO netlist against the RTL, by the slice's own equivalence job
equiv-$(ECO_LEVEL): $(ECO_BUILD)/final.odb
	$(MAKE) equiv-cpe_slice EQUIV_DIR=build/equiv/$(ECO_LEVEL) EQUIV_NETLIST_cpe_slice=$(ECO_BUILD)/final.v

signoff-trial-$(ECO_LEVEL): $(ECO_BUILD)/final.gds
	$(SIGNOFF) run signoff/$(ECO_LEVEL).toml --only frozen,slack,electrical,clocks,corners -j 2 \
		--out build/signoff/$(ECO_LEVEL).trial

.PHONY: finish-$(ECO_LEVEL) $(ECO_LEVEL)-views eco-timing eco-count eco-count-fault check-floorplan-$(ECO_LEVEL) check-macros-fault \
	check-vt-$(ECO_LEVEL) check-clock-$(ECO_LEVEL) equiv-$(ECO_LEVEL) signoff-trial-$(ECO_LEVEL)
