# Layout checks of our own and the GDS merge, read after the Makefile:
#   make check-vt check-clock flat-timing unit-area
# These targets read whatever the flow has left and name none of its files as
# prerequisites, so that a check never starts a layout stage again.

PYTHON_EXE ?= python3
CHECKS_BUILD ?= build/checks
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# Checkpoint that the threshold voltage check reads, and a stage after the
# tree for the clock check. The clock check estimates wires from placement
# unless CLOCK_PARASITICS names a folder laid out as sign-off's (for example
# build/signoff, for the final stage).
CHECK_STAGE ?= final
CLOCK_STAGE ?= 6_cts
CLOCK_PARASITICS ?=

# lines of the layout tool's log that a check's table leaves out
check_noise := '^\[INFO\|^read \|^wrote \|^generated-by'

# GDS merge of a level's final DEF; the top places the slice's GDS
# $(call run_gds,LEVEL,GDS)
gds_views = --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef \
	--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) --empty 'fakeram*'
gds_macros_cpe_slice = $(foreach macro,fakeram_256x64 fakeram7_128x64,--lef $(PLATFORM_DIR)/lef/$(macro).lef)
gds_macros_cpe_top = $(foreach macro,fakeram_256x128 fakeram7_256x32,--lef $(PLATFORM_DIR)/lef/$(macro).lef) \
	--lef $(FLOW_BUILD)/cpe_slice/cpe_slice.lef --block cpe_slice=$(FLOW_BUILD)/cpe_slice/final.gds
run_gds = $(PYTHON_EXE) flow/gds.py --def $(FLOW_BUILD)/$(1)/final.def --out $(2) $(gds_views) $(gds_macros_$(1)) \
	> $(FLOW_BUILD)/$(1)/gds.log 2>&1 || { cat $(FLOW_BUILD)/$(1)/gds.log; exit 1; }

# $(call level_checks,LEVEL)
define level_checks
check-vt-$(1):
	FLOW_LEVEL=$(1) FLOW_BUILD=$(FLOW_BUILD)/$(1) CHECK_STAGE=$(CHECK_STAGE) \
		$(PNR) -exit flow/check_vt.tcl | grep -v $(check_noise)

check-clock-$(1):
	@mkdir -p $(CHECKS_BUILD)/$(1)
	@status=0; for corner in SS FF; do \
		FLOW_LEVEL=$(1) FLOW_BUILD=$(FLOW_BUILD)/$(1) FLOW_CORNER=$$$$corner CHECK_STAGE=$(CLOCK_STAGE) \
		CHECK_REPORT=$(CHECKS_BUILD)/$(1)/clock_$$$$corner.txt \
		CHECK_SPEF=$(if $(CLOCK_PARASITICS),$(CLOCK_PARASITICS)/$(1)/parasitics/$$$$corner.spef) \
		$(PNR) -exit flow/check_clock.tcl > $(CHECKS_BUILD)/$(1)/clock_$$$$corner.log 2>&1 || status=1; \
		grep -v $(check_noise) $(CHECKS_BUILD)/$(1)/clock_$$$$corner.log; \
	done; exit $$$$status
endef
$(foreach level,$(LEVELS),$(eval $(call level_checks,$(level))))

# Flat timing: the finish stage's netlists, with sign-off's parasitics and
# the constraints that sign-off timed the top with, by default. For an earlier
# stage (FLAT_STAGE) the netlists are written from its checkpoints, and its
# clocks are ideal until the tree is built; FLAT_SDC=committed then reads the
# project's constraints. With FLAT_REVISION=_eco it times the 1.41 GHz
# revision: both levels' ECO netlists, with the parasitics and constraints of
# the sign-off runs that FLAT_TOP_PARASITICS and FLAT_SLICE_PARASITICS name.
# It runs in the timer that sign-off uses (STA), since the layout tool's
# timer reads the port budgets from their reference pins another way
# (tools/README.rst, section Flat timing).
FLAT_STAGE ?= final
FLAT_PARASITICS ?= build/signoff
FLAT_REVISION ?=
FLAT_SDC ?= signoff
flat_top := cpe_top$(FLAT_REVISION)
flat_slice := cpe_slice$(FLAT_REVISION)
FLAT_TOP_PARASITICS ?= $(FLAT_PARASITICS)/$(flat_top)/parasitics
FLAT_SLICE_PARASITICS ?= $(FLAT_PARASITICS)/$(flat_slice)/parasitics
flat_sdc = $(if $(filter committed,$(FLAT_SDC)),sdc/cpe_top_$(1)$(FLAT_REVISION).sdc,$(FLAT_TOP_PARASITICS)/../timing/$(1)/$(2)/effective.sdc)
flat_netlist = $(if $(filter final,$(FLAT_STAGE)),$(FLOW_BUILD)/$(1)/final.v,$(CHECKS_BUILD)/$(1)/$(FLAT_STAGE).v)
flat_ideal = $(if $(filter 1_% 2_% 3_% 4_% 5_%,$(FLAT_STAGE)),1,0)
# sign-off's copies of the sequential views, beside the parasitics it wrote
flat_liberty = $(if $(filter committed,$(FLAT_SDC)),,$(abspath $(FLAT_TOP_PARASITICS)/../liberty))
# corners and modes, one session each; all four by default
FLAT_CORNERS ?= SS FF
FLAT_MODES ?= func shift

flat-netlists:
ifneq ($(FLAT_STAGE),final)
	@for level in $(LEVELS); do mkdir -p $(CHECKS_BUILD)/$$level; \
		$(PNR) -exit <(echo "read_db $(FLOW_BUILD)/$$level/$(FLAT_STAGE).odb; write_verilog $(CHECKS_BUILD)/$$level/$(FLAT_STAGE).v") \
		> $(CHECKS_BUILD)/$$level/netlist.log 2>&1 || { tail -5 $(CHECKS_BUILD)/$$level/netlist.log; exit 1; }; done
endif

flat-timing: flat-netlists
	@mkdir -p $(CHECKS_BUILD)/$(flat_top)
	@status=0; for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
		FLOW_CORNER=$$corner FLAT_MODE=$$mode FLAT_IDEAL_CLOCKS=$(flat_ideal) \
		FLAT_SDC=$(call flat_sdc,$$mode,$$corner) FLAT_LIBERTY=$(flat_liberty) \
		FLAT_PERIOD=$$(sed -n 's/^set [a-z]*_period \([0-9.]*\).*/\1/p' sdc/cpe_top_$${mode}$(FLAT_REVISION).sdc | head -1) \
		FLAT_TOP_NETLIST=$(call flat_netlist,$(flat_top)) FLAT_SLICE_NETLIST=$(call flat_netlist,$(flat_slice)) \
		FLAT_TOP_SPEF=$(FLAT_TOP_PARASITICS)/$$corner.spef \
		FLAT_SLICE_SPEF=$(FLAT_SLICE_PARASITICS)/$$corner.spef \
		FLAT_REPORT=$(CHECKS_BUILD)/$(flat_top)/flat_$${mode}_$$corner.txt \
		$(STA) -exit flow/flat_timing.tcl > $(CHECKS_BUILD)/$(flat_top)/flat_$${mode}_$$corner.log 2>&1 || status=1; \
		grep -v $(check_noise) $(CHECKS_BUILD)/$(flat_top)/flat_$${mode}_$$corner.log; \
	done; done; exit $$status

.PHONY: check-vt check-clock flat-netlists flat-timing \
	$(foreach level,$(LEVELS),check-vt-$(level) check-clock-$(level))
check-vt: $(foreach level,$(LEVELS),check-vt-$(level))
check-clock: $(foreach level,$(LEVELS),check-clock-$(level))

# Cells and area by unit, synthesized beside routed, in build/flow/LEVEL/unit_area.txt.
# The totals must equal the synthesis cell counts and the routed DEF's components.
unit_area_lefs = $(foreach vt,L R SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
unit_area_macros_cpe_slice = $(foreach macro,fakeram_256x64 fakeram7_128x64,--lef $(PLATFORM_DIR)/lef/$(macro).lef)
unit_area_macros_cpe_top = $(foreach macro,fakeram_256x128 fakeram7_256x32,--lef $(PLATFORM_DIR)/lef/$(macro).lef) \
	--lef $(FLOW_BUILD)/cpe_slice/cpe_slice.lef

# $(call unit_area_rules,LEVEL)
define unit_area_rules
unit-area-$(1):
	python3 flow/unit_area.py $(unit_area_lefs) $(unit_area_macros_$(1)) \
		--cell-counts $(FLOW_BUILD)/$(1)/synth.v=$(FLOW_BUILD)/$(1)/cell_counts.txt \
		--def $(FLOW_BUILD)/$(1)/final.v=$(FLOW_BUILD)/$(1)/final.def \
		--out $(FLOW_BUILD)/$(1)/unit_area.txt $(FLOW_BUILD)/$(1)/synth.v $(FLOW_BUILD)/$(1)/final.v
	@tail -2 $(FLOW_BUILD)/$(1)/unit_area.txt
endef
$(foreach level,$(LEVELS),$(eval $(call unit_area_rules,$(level))))

.PHONY: unit-area $(foreach level,$(LEVELS),unit-area-$(level))
unit-area: $(foreach level,$(LEVELS),unit-area-$(level))

# Bump array as sign-off power sources, from the top's grid; the generated
# file is committed under signoff/.
bumps:
	python3 flow/bumps.py --def $(FLOW_BUILD)/cpe_top/2_grid.def --block-lef $(FLOW_BUILD)/cpe_slice/cpe_slice.lef \
		--steps 8 --out signoff/cpe_top.bumps.toml
.PHONY: bumps
