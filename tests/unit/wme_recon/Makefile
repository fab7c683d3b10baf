# Reconstruction and write-back unit test: make -C tests/unit/wme_recon
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
HERE := $(ROOT)/tests/unit/wme_recon
BUILD := $(ROOT)/build/unit/wme_recon
CASES := $(ROOT)/tests/cases/wme_recon
SEEDS ?= 1 2 3

# Write responses up to this many cycles late fill the tile queue while the tile slots drain, so a
# finished tile waits for the queue with every prediction slot full behind it (one more run, seed 1).
SLOW_RESPONSE ?= 1500
SOURCES := $(ROOT)/rtl/wme_pkg.sv $(ROOT)/rtl/wme_clock_gate.sv $(ROOT)/rtl/wme_sram_sp.sv \
  $(ROOT)/sim/ICGx2_ASAP7_75t_L.sv $(ROOT)/sim/fakeram_256x64.sv $(ROOT)/rtl/wme_recon.sv \
  $(ROOT)/rtl/wme_writeback.sv $(HERE)/tb_wme_recon.sv

.PHONY: run vectors

run: $(BUILD)/Vtb
	for seed in $(SEEDS); do \
	  $(BUILD)/Vtb +cases=$(CASES) +verilator+seed+$$seed $(ARGS) > $(BUILD)/run_$$seed.log; \
	  grep -E '^(blocks|tile|last|FIGURE|PASS|FAIL)' $(BUILD)/run_$$seed.log; \
	  grep -q '^PASS' $(BUILD)/run_$$seed.log || exit 1; \
	done
	$(BUILD)/Vtb +cases=$(CASES) +verilator+seed+1 +slow_response=$(SLOW_RESPONSE) $(ARGS) > $(BUILD)/run_slow.log; \
	  grep -E '^(blocks|tile|last|FIGURE|PASS|FAIL)' $(BUILD)/run_slow.log; \
	  grep -q '^PASS' $(BUILD)/run_slow.log

vectors:
	python3 $(HERE)/gen_vectors.py

$(BUILD)/Vtb: $(SOURCES)
	verilator --binary --timing -Wno-fatal -j 2 --top-module tb -Mdir $(BUILD) $(SOURCES)
