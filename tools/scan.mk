# Scan shift simulation of the stitched netlists (tb/scan_tb.sv, tb/scan_tb.py)

SIM          ?= poppy
PNR          ?= laypnr
FLOW_BUILD   ?= build/flow
FLOW_HOME    ?= /opt/orfs/flow
SCAN_DIR     ?= build/scan
SCAN_SEED    ?= 1
SCAN_THREADS ?= 3
SCAN_KIT     ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MODELS  := $(SCAN_DIR)/models/asap7_cells.v

# The netlist of each level is the finish stage's final.v. With SCAN_STAGE
# set (5_detail_place, say) it is written here from that stage's database.
SCAN_WRITTEN := $(if $(SCAN_STAGE),$(SCAN_DIR)/cpe_slice/$(SCAN_STAGE).v $(SCAN_DIR)/cpe_top/$(SCAN_STAGE).v)
SCAN_NETLIST_cpe_slice ?= $(if $(SCAN_STAGE),$(SCAN_DIR)/cpe_slice/$(SCAN_STAGE).v,$(FLOW_BUILD)/cpe_slice/final.v)
SCAN_NETLIST_cpe_top   ?= $(if $(SCAN_STAGE),$(SCAN_DIR)/cpe_top/$(SCAN_STAGE).v,$(FLOW_BUILD)/cpe_top/final.v)

# SRAM models of the macros that each level lists
scan_macros = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' designs/$(1).json)
SCAN_SRAMS_cpe_slice := $(wildcard $(patsubst %,rtl/models/%.sv,$(call scan_macros,cpe_slice)))
SCAN_SRAMS_cpe_top   := $(wildcard $(patsubst %,rtl/models/%.sv,$(call scan_macros,cpe_top)))

# the hardened slice inside the top
SCAN_BLOCKS_cpe_slice :=
SCAN_BLOCKS_cpe_top   := --block cpe_slice,$(SCAN_NETLIST_cpe_slice),$(FLOW_BUILD)/cpe_slice/scan_chains.txt
SCAN_NETLISTS_cpe_slice = $(SCAN_NETLIST_cpe_slice)
SCAN_NETLISTS_cpe_top   = $(SCAN_NETLIST_cpe_slice) $(SCAN_NETLIST_cpe_top)
SCAN_DEFINES_cpe_slice :=
SCAN_DEFINES_cpe_top   := -DSCAN_TOP

.PHONY: scan-sim scan-sim-cpe_slice scan-sim-cpe_top scan-netlists sim-xprop-netlist FORCE

$(SCAN_MODELS): tb/scan_tb.py
	@mkdir -p $(@D)
	python3 tb/scan_tb.py models --kit $(SCAN_KIT) --out $@

# A netlist is written again only when its database is newer, and the layout
# stages are never run from here.
# $(call scan_netlist_rules,LEVEL)
define scan_netlist_rules
$(SCAN_DIR)/$(1)/%.v: FORCE
	@mkdir -p $$(@D)
	@database=$(FLOW_BUILD)/$(1)/$$*.odb; \
	if [ ! -f $$$$database ]; then echo "scan: $$$$database is missing"; exit 1; fi; \
	if [ ! -f $$@ ] || [ $$$$database -nt $$@ ]; then \
	  printf 'read_db %s\nwrite_verilog %s\n' $$$$database $$@.new > $$(@D)/write_netlist.tcl; \
	  $(PNR) -threads $(SCAN_THREADS) -exit $$(@D)/write_netlist.tcl > $$(@D)/write_netlist.log 2>&1 \
	    || { tail -20 $$(@D)/write_netlist.log; exit 1; }; \
	  mv $$@.new $$@; \
	  echo "scan: wrote $$@ from $$$$database"; \
	fi
endef

# Trace of the chains through the netlist, then the shift run. Both must pass.
# $(call scan_sim_rules,LEVEL)
define scan_sim_rules
scan-sim-$(1): $(SCAN_MODELS) $(filter $(SCAN_WRITTEN),$(SCAN_NETLISTS_$(1)))
	@for netlist in $(SCAN_NETLISTS_$(1)); do \
	  [ -f $$$$netlist ] || { echo "scan: $$$$netlist is missing (SCAN_STAGE=5_detail_place writes one from the placement)"; exit 1; }; \
	done
	@mkdir -p $(SCAN_DIR)/$(1)
	@echo "scan: $(1) from $(SCAN_NETLIST_$(1))"
	@python3 tb/scan_tb.py table --level $(1) --netlist $(SCAN_NETLIST_$(1)) \
	  --chains $(FLOW_BUILD)/$(1)/scan_chains.txt --models $(SCAN_MODELS) $(SCAN_BLOCKS_$(1)) \
	  --out $(SCAN_DIR)/$(1)/chains.txt > $(SCAN_DIR)/$(1)/trace.log 2>&1; \
	trace=$$$$?; \
	grep -E 'FAIL|not reached|[0-9]+ chains traced' $(SCAN_DIR)/$(1)/trace.log | tail -12; \
	/usr/bin/time -f '%e s, %M KB' -o $(SCAN_DIR)/$(1)/sim.time \
	  $(SIM) sim $(SCAN_DEFINES_$(1)) $(SCAN_MODELS) $(SCAN_SRAMS_$(1)) $(SCAN_NETLISTS_$(1)) tb/scan_tb.sv \
	  --top scan_tb -nospecify --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) \
	  --cache $(SCAN_DIR)/poppy-cache --seed $(SCAN_SEED) \
	  +chains=$(SCAN_DIR)/$(1)/chains.txt +seed=$(SCAN_SEED) > $(SCAN_DIR)/$(1)/sim.log 2>&1; \
	sim=$$$$?; \
	grep -E '^(ERROR|scan:)' $(SCAN_DIR)/$(1)/sim.log | head -12; \
	grep -E '^chain .* errors [1-9]' $(SCAN_DIR)/$(1)/sim.log | head -12; \
	verdict=$$$$(grep -E '^SCAN (PASS|FAIL)|SCAN FAIL' $(SCAN_DIR)/$(1)/sim.log | tail -1); \
	echo "scan: $(1) trace exit $$$$trace, shift exit $$$$sim, $$$${verdict:-no verdict}, $$$$(tail -1 $(SCAN_DIR)/$(1)/sim.time)"; \
	[ $$$$trace = 0 ] && [ $$$$sim = 0 ] && [ "$$$$verdict" = "SCAN PASS" ]
endef

# The top-level bench's four-state run (+test=xprop) on the top's netlist
sim-xprop-netlist: $(SCAN_MODELS) $(filter $(SCAN_WRITTEN),$(SCAN_NETLISTS_cpe_top))
	@for netlist in $(SCAN_NETLISTS_cpe_top); do \
	  [ -f $$netlist ] || { echo "scan: $$netlist is missing (SCAN_STAGE=5_detail_place writes one from the placement)"; exit 1; }; \
	done
	@mkdir -p $(SCAN_DIR)/xprop
	@echo "xprop: cpe_top from $(SCAN_NETLIST_cpe_top)"
	@/usr/bin/time -f '%e s, %M KB' -o $(SCAN_DIR)/xprop/sim.time \
	  $(SIM) sim rtl/cpe_pkg.sv $(SCAN_MODELS) $(SCAN_SRAMS_cpe_top) $(SCAN_NETLISTS_cpe_top) tb/cpe_tb_ports.sv tb/cpe_tb.sv \
	  --top cpe_tb -nospecify --timescale 1ns/1ps --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) \
	  --cache $(SCAN_DIR)/poppy-cache --seed 1 +test=xprop +period_ns=$(or $(SIM_PERIOD_NS),0.740) > $(SCAN_DIR)/xprop/xprop.log 2>&1; \
	status=$$?; \
	last=$$(grep -v 'warning' $(SCAN_DIR)/xprop/xprop.log | tail -1); \
	grep -E '^(ERROR|INFO srs_ready|INFO case)' $(SCAN_DIR)/xprop/xprop.log | head -10; \
	echo "xprop: $$last (exit $$status), $$(tail -1 $(SCAN_DIR)/xprop/sim.time)"; \
	[ $$status = 0 ] && [ "$$last" = "BENCH PASS" ]

$(foreach level,cpe_slice cpe_top,$(eval $(call scan_netlist_rules,$(level))))
$(foreach level,cpe_slice cpe_top,$(eval $(call scan_sim_rules,$(level))))

scan-netlists: $(SCAN_WRITTEN)
scan-sim: scan-sim-cpe_slice scan-sim-cpe_top

FORCE:
