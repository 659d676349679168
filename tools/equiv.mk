# Equivalence of each level's last netlist with its RTL (eqcheck)

EQUIV        ?= eqcheck
SYNTH        ?= gatesyn
PNR          ?= laypnr
FLOW_BUILD   ?= build/flow
FLOW_HOME    ?= /opt/orfs/flow
EQUIV_DIR    ?= build/equiv
EQUIV_LEVELS := cpe_slice cpe_top

# eqcheck refuses any path through a symbolic link (build/ is one) and any
# input in its working folder. It runs in the real folder of each level, with
# the reference, the netlist and the boxes in in/ below it.
equiv_real = $(shell readlink -m $(1))

# The netlist of each level is the finish stage's final.v. With EQUIV_STAGE
# set (5_detail_place, say) it is written here from that stage's database.
EQUIV_NETLIST_cpe_slice ?= $(if $(EQUIV_STAGE),$(EQUIV_DIR)/cpe_slice/$(EQUIV_STAGE).v,$(FLOW_BUILD)/cpe_slice/final.v)
EQUIV_NETLIST_cpe_top   ?= $(if $(EQUIV_STAGE),$(EQUIV_DIR)/cpe_top/$(EQUIV_STAGE).v,$(FLOW_BUILD)/cpe_top/final.v)

# RTL and macros as synthesis reads them
equiv_design = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' designs/$(1).json $(2))
EQUIV_RTL_cpe_slice := $(call equiv_design,cpe_slice,files)
EQUIV_RTL_cpe_top   := $(call equiv_design,cpe_top,files)
EQUIV_BOXES_cpe_slice :=
EQUIV_BOXES_cpe_top   := cpe_slice

# slow corner of every Vt, as in synthesis, and the SRAMs of each level
EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_CELL_LIBS := $(foreach vt,LVT RVT SLVT,$(patsubst %,$(EQUIV_LIB_DIR)/asap7sc7p5t_%, \
	AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
	SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib))
equiv_libs = $(EQUIV_CELL_LIBS) $(patsubst %,$(EQUIV_LIB_DIR)/%.lib,$(filter-out $(EQUIV_BOXES_$(1)),$(call equiv_design,$(1),macros)))

# In the RTL scan_out only passes scan_in on, and the layout drives it from
# the stitched chains, so it is left out of both sides. At the top this also
# leaves the slices' scan_out pins unread.
EQUIV_SCAN_PORTS := scan_out

.PHONY: equiv equiv-fault $(foreach level,$(EQUIV_LEVELS),equiv-$(level) equiv-fault-$(level)) FORCE

# Every input is written again on each run: the reference takes a second and
# the netlist copy a few, against half a minute for the check itself.
# $(call equiv_rules,LEVEL)
define equiv_rules
$(EQUIV_DIR)/$(1)/in/ref.v: FORCE
	@mkdir -p $$(@D)
	$(SYNTH) ref --top $(1) $$(addprefix --lib ,$$(call equiv_libs,$(1))) $(addprefix --blackbox ,$(EQUIV_BOXES_$(1))) \
	  $(addprefix --remove-port ,$(EQUIV_SCAN_PORTS)) --findings $(EQUIV_DIR)/$(1)/ref_findings.txt \
	  -o $$@ $(EQUIV_RTL_$(1)) > $(EQUIV_DIR)/$(1)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/$(1)/ref.log; exit 1; }

$(EQUIV_DIR)/$(1)/in/net.v: $(filter $(EQUIV_DIR)/%,$(EQUIV_NETLIST_$(1))) FORCE
	@mkdir -p $$(@D)
	python3 tools/equiv.py strip $(EQUIV_NETLIST_$(1)) $$@ --top $(1) $(addprefix --port ,$(EQUIV_SCAN_PORTS))

$(EQUIV_DIR)/$(1)/job.yaml: tools/equiv_$(1).yaml FORCE
	python3 tools/equiv.py job $$< $$@ --liberty $$(call equiv_libs,$(1)) --hints $(FLOW_BUILD)/$(1)/stages

# A stage's netlist, for EQUIV_STAGE; the layout is never run from here
$(EQUIV_DIR)/$(1)/%.v: FORCE
	@mkdir -p $$(@D)
	@test -f $(FLOW_BUILD)/$(1)/$$*.odb || { echo "equiv: $(FLOW_BUILD)/$(1)/$$*.odb is missing"; exit 1; }
	printf 'read_db %s\nwrite_verilog %s\n' $(FLOW_BUILD)/$(1)/$$*.odb $$@ > $(EQUIV_DIR)/$(1)/write_netlist.tcl
	$(PNR) -exit $(EQUIV_DIR)/$(1)/write_netlist.tcl > $(EQUIV_DIR)/$(1)/write_netlist.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/$(1)/write_netlist.log; exit 1; }

# Only exit 0 passes. A real fault can also end as 2, no answer.
equiv-$(1): $(EQUIV_DIR)/$(1)/in/ref.v $(EQUIV_DIR)/$(1)/in/net.v $(EQUIV_DIR)/$(1)/job.yaml
	@cd $(call equiv_real,$(EQUIV_DIR)/$(1)) && rm -f report.json && \
	  { $(EQUIV) --config job.yaml > eqcheck.out 2>&1; status=$$$$?; \
	    if ! python3 $(CURDIR)/tools/equiv.py summary $(1) report.json --netlist $(EQUIV_NETLIST_$(1)); then \
	      grep -h 'Verdict:' eqcheck.out | cut -c1-400; [ $$$$status != 0 ] || status=1; \
	    fi; \
	    exit $$$$status; }

# The same job on a netlist with one gate changed must end as not equivalent
# (exit 1), or the check is not doing its work.
equiv-fault-$(1): $(EQUIV_DIR)/$(1)/in/ref.v $(EQUIV_DIR)/$(1)/in/net.v $(EQUIV_DIR)/$(1)/job.yaml
	@mkdir -p $(EQUIV_DIR)/$(1)/fault/in
	cp $(EQUIV_DIR)/$(1)/in/ref.v $(EQUIV_DIR)/$(1)/in/ref.v.boxes $(EQUIV_DIR)/$(1)/fault/in/
	cp $(EQUIV_DIR)/$(1)/job.yaml $(EQUIV_DIR)/$(1)/fault/
	python3 tools/equiv.py fault $(EQUIV_DIR)/$(1)/in/net.v $(EQUIV_DIR)/$(1)/fault/in/net.v
	@cd $(call equiv_real,$(EQUIV_DIR)/$(1)/fault) && rm -f report.json && \
	  { $(EQUIV) --config job.yaml > eqcheck.out 2>&1; status=$$$$?; \
	    python3 $(CURDIR)/tools/equiv.py summary $(1) report.json; \
	    grep -h 'Found difference for' eqcheck.out | head -1 | cut -c1-200; \
	    [ $$$$status = 1 ] || { echo "equiv: the changed netlist of $(1) ended with exit $$$$status, not 1"; exit 1; }; }
endef

$(foreach level,$(EQUIV_LEVELS),$(eval $(call equiv_rules,$(level))))

equiv: $(foreach level,$(EQUIV_LEVELS),equiv-$(level))
equiv-fault: $(foreach level,$(EQUIV_LEVELS),equiv-fault-$(level))
