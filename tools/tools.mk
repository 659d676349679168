# Tools behind each step. Everything that names a tool or its options stays in
# this folder; the rest of the project calls these variables.
#
# Build layout: build/flow/LEVEL/ holds the synthesis (synth.v and its
# reports), the checkpoint of every layout stage (N_stage.odb of the layout
# tool and N_stage.def), the stage logs and the .inputs stamps.

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck
# pictures come from OpenROAD itself, which draws off screen
PICTURE ?= openroad
# Flat timing runs in OpenROAD's timer, the one that sign-off times with,
# since laypnr reads the port budgets differently (README.rst, Flat timing).
STA ?= openroad -no_splash
SIGNOFF ?= signoff

FLOW_BUILD ?= build/flow
export FLOW_HOME ?= /opt/orfs/flow

# $(call run_synth,LEVEL,SDC,BLACKBOXES,FILES)
run_synth = $(SYNTH) tools/synth.tcl $(1) $(FLOW_BUILD)/$(1) $(2) "$(3)" $(4) \
	> $(FLOW_BUILD)/$(1)/synth.log 2>&1 || { tail -20 $(FLOW_BUILD)/$(1)/synth.log; exit 1; }

# $(call run_stage,LEVEL,SCRIPT,LOG)
run_stage = FLOW_LEVEL=$(1) FLOW_BUILD=$(FLOW_BUILD)/$(1) $(PNR) -exit $(2) \
	> $(3) 2>&1 || { tail -20 $(3); exit 1; }

# $(call run_picture,LEVEL,DEF,PNG)
run_picture = FLOW_LEVEL=$(1) FLOW_BUILD=$(FLOW_BUILD)/$(1) PICTURE_DEF=$(2) PICTURE_PNG=$(3) \
	QT_QPA_PLATFORM=offscreen $(PICTURE) -no_splash -exit flow/picture.tcl \
	> $(FLOW_BUILD)/$(1)/picture.log 2>&1 || { tail -20 $(FLOW_BUILD)/$(1)/picture.log; exit 1; }
