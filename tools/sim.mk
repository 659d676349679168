# Testbench runs: Verilator (as sign-off builds the bench), Poppy, and a
# four-state Poppy run for unknown control outputs after reset

SIM           ?= poppy
SIM_DIR       ?= build/sim
SIM_PERIOD_NS ?= 0.740
SIM_TIMESCALE := 1ns/1ps
SIM_TB        := tb/cpe_tb_ports.sv tb/cpe_tb.sv
SIM_JOBS      ?= 8

# RTL in the order of the design description, else the package first, and the
# memory models that sign-off takes from its macro list
SIM_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/cpe_top.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(SIM_RTL)),)
SIM_RTL := rtl/cpe_pkg.sv $(filter-out rtl/cpe_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif
SIM_RTL += $(sort $(wildcard rtl/models/*.sv))

# One entry a run, its plusargs joined by commas (sign-off names runs this way)
SIM_RUNS := \
  test=workload \
  test=stalls,seed=1 \
  test=long_stalls,seed=2 \
  test=malformed \
  test=taps \
  test=one_user \
  test=short_epochs \
  test=rank1_unequal \
  test=two_users \
  test=core_reset \
  test=ring_reset \
  test=both_resets,seed=3

SIM_VERILATOR_BIN := $(SIM_DIR)/verilator/Vcpe_tb

.PHONY: sim sim-rate sim-build sim-poppy sim-xprop sim-rotation

$(SIM_VERILATOR_BIN): $(SIM_RTL) $(SIM_TB)
	@mkdir -p $(SIM_DIR)/verilator
	verilator --binary --timing -Wno-fatal --timescale $(SIM_TIMESCALE) --top-module cpe_tb \
	  -Mdir $(SIM_DIR)/verilator -j $(SIM_JOBS) $(SIM_RTL) $(SIM_TB) > $(SIM_DIR)/verilator.log 2>&1 \
	  || { grep -E '%Error' $(SIM_DIR)/verilator.log | head -20; exit 1; }

sim-build: $(SIM_VERILATOR_BIN)

# Verilator runs of $(1), a line for each (verdict, seconds, figures) and the
# total. A run passes when its last line, past the simulator's own report, is
# BENCH PASS
define SIM_VERILATOR_RUNS
	@mkdir -p $(SIM_DIR)/logs
	@failed=0; total=0; \
	for run in $(1); do \
	  args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(SIM_PERIOD_NS)"; \
	  log=$(SIM_DIR)/logs/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(SIM_VERILATOR_BIN) $$args > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  seconds=$$(awk -v a=$$start -v b=$$end 'BEGIN { printf "%.2f", b - a }'); \
	  total=$$(awk -v a=$$total -v b=$$seconds 'BEGIN { printf "%.2f", a + b }'); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then verdict=pass; else verdict=FAIL; failed=1; fi; \
	  printf '%-26s %-5s %7s s  %s\n' "$$run" "$$verdict" "$$seconds" "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	done; \
	printf '%-26s %-5s %7s s\n' "all runs" "" "$$total"; \
	exit $$failed
endef

sim: $(SIM_VERILATOR_BIN)
	$(call SIM_VERILATOR_RUNS,$(SIM_RUNS))

# The rate after history rotations have queued up, and with every group of
# every epoch saturated, each held to 32 cycles a snapshot. Neither is one of
# the twelve runs that sign-off allows, so they have a target of their own
SIM_RATE_RUNS := test=rotation_queue test=rotation_saturated

sim-rate: $(SIM_VERILATOR_BIN)
	$(call SIM_VERILATOR_RUNS,$(SIM_RATE_RUNS))

$(SIM_DIR)/files.f: $(SIM_RTL) $(SIM_TB)
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(abspath $(SIM_RTL) $(SIM_TB)) > $@

# Same runs from a random start of the design's registers
sim-poppy: $(SIM_DIR)/files.f
	@mkdir -p $(SIM_DIR)/poppy-logs
	@failed=0; total=0; \
	for run in $(SIM_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(SIM_PERIOD_NS)"; \
	  seed=$$(echo $$run | sed -n 's/.*seed=\([0-9]*\).*/\1/p'); seed=$${seed:-1}; \
	  log=$(SIM_DIR)/poppy-logs/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(SIM) sim -f $(SIM_DIR)/files.f --top cpe_tb --seed $$seed --timescale $(SIM_TIMESCALE) \
	    --cache $(SIM_DIR)/poppy-cache --two-state=random:$$seed --two-state-module cpe_top $$args > $$log 2>&1; \
	  status=$$?; \
	  end=$$(date +%s.%N); \
	  seconds=$$(awk -v a=$$start -v b=$$end 'BEGIN { printf "%.2f", b - a }'); \
	  total=$$(awk -v a=$$total -v b=$$seconds 'BEGIN { printf "%.2f", a + b }'); \
	  last=$$(grep -v 'warning' $$log | tail -1); \
	  if [ $$status = 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then verdict=pass; else verdict=FAIL; failed=1; fi; \
	  printf '%-26s %-5s %7s s\n' "$$run" "$$verdict" "$$seconds"; \
	done; \
	printf '%-26s %-5s %7s s\n' "all runs" "" "$$total"; \
	exit $$failed

# Four states from power-up: the bench fails on any unknown control output once
# both resets have been applied and released
sim-xprop: $(SIM_DIR)/files.f
	@mkdir -p $(SIM_DIR)/poppy-logs
	@$(SIM) sim -f $(SIM_DIR)/files.f --top cpe_tb --seed 1 --timescale $(SIM_TIMESCALE) \
	  --cache $(SIM_DIR)/poppy-cache +test=xprop +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/poppy-logs/xprop.log 2>&1; \
	status=$$?; \
	last=$$(grep -v 'warning' $(SIM_DIR)/poppy-logs/xprop.log | tail -1); \
	grep -E '^(ERROR|INFO srs_ready)' $(SIM_DIR)/poppy-logs/xprop.log | head -10; \
	echo "xprop: $$last (exit $$status)"; \
	[ $$status = 0 ] && [ "$$last" = "BENCH PASS" ]

# History rotation timing of the AR unit alone. The harness prints its table
# and fails when commits of eight groups, saturated or not, start more than
# 256 cycles apart; SIM_ROTATION_ARGS takes +verbose or +rotations=N
SIM_ROTATION_TB   := tb/rotation_tb.sv
SIM_ROTATION_BIN  := $(SIM_DIR)/rotation/Vcpe_rotation_tb
SIM_ROTATION_ARGS ?=

$(SIM_ROTATION_BIN): $(SIM_RTL) $(SIM_ROTATION_TB)
	@mkdir -p $(SIM_DIR)/rotation
	verilator --binary --timing -Wno-fatal --timescale $(SIM_TIMESCALE) --top-module cpe_rotation_tb \
	  -Mdir $(SIM_DIR)/rotation -j 4 $(SIM_RTL) $(SIM_ROTATION_TB) > $(SIM_DIR)/rotation-build.log 2>&1 \
	  || { grep -E '%Error' $(SIM_DIR)/rotation-build.log | head -20; exit 1; }

# An assertion of the unit stops the run before its verdict, which fails too
sim-rotation: $(SIM_ROTATION_BIN)
	@$(SIM_ROTATION_BIN) $(SIM_ROTATION_ARGS) > $(SIM_DIR)/rotation.log 2>&1; \
	status=$$?; \
	grep -v '^- ' $(SIM_DIR)/rotation.log; \
	last=$$(grep -v '^- ' $(SIM_DIR)/rotation.log | tail -1); \
	[ $$status = 0 ] && [ "$$last" = "ROTATION PASS" ]
