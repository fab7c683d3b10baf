# Simulator command lines of the reset check and the scan shift

SIM = poppy sim --threads 2 --build-threads 2 --seed 1
SIM_GATES = $(SIM) -nospecify
MACRO_MODELS = sim/fakeram_256x64.sv sim/fakeregfile_128x64.sv
CELL_MODELS = $(BUILD_DIR)/cells/asap7_L.v $(BUILD_DIR)/cells/asap7_SL.v

.PHONY: reset-x reset-x-bad power-up power-up-bad scan-shift scan-shift-bad

# runs the simulator on the file list $(1) with the options $(2) into the log $(3), reports it as $(4)
# and sets failed; a run passes only when it exits 0 and prints PASS
define sim_run
$(2) -f $(1) > $(3) 2>&1; status=$$?; \
  if [ $$status = 0 ] && grep -qx PASS $(3); then echo "pass  $(4)"; else echo "FAIL  $(4) (exit $$status, $(3))"; failed=1; fi
endef

# The kit's cell models name the RVT cells. The netlists use LVT and SLVT, whose logic is the same,
# so each flavour gets a renamed copy in the build folder.
$(BUILD_DIR)/cells/asap7_%.v:
	@mkdir -p $(@D)
	for file in $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v; do sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $$file; done > $@

# netlists that the reset checks simulate besides the RTL; each must exist
SIM_NETLISTS = $(BUILD_DIR)/synth/wme.v $(BUILD_DIR)/handoff/wme.v

# runs $(2) for each netlist in $(1), with netlist set to its path and name to its folder's name;
# a missing netlist fails
define each_netlist
for netlist in $(1); do \
  name=$$(basename $$(dirname $$netlist)); \
  if [ ! -f $$netlist ]; then echo "FAIL  $$netlist is missing"; failed=1; continue; fi; \
  $(2) \
done
endef

# reset check, from the all-x state; each order is one run
# RESET_X_NETLIST= runs the RTL alone, as the sign-off's planted fault does.
RESET_X_DIR = $(BUILD_DIR)/reset_x
RESET_X_BENCH = tests/reset_x/tb_reset_x.sv
RESET_X_ORDERS = both,clk,ahb,both_stalled clk,ahb ahb,clk_stalled
RESET_X_NETLIST = $(SIM_NETLISTS)

reset-x: $(CELL_MODELS)
	@mkdir -p $(RESET_X_DIR)
	@printf '%s\n' $(RTL_FILES) sim/ICGx2_ASAP7_75t_L.sv $(MACRO_MODELS) $(RESET_X_BENCH) > $(RESET_X_DIR)/rtl.f
	@failed=0; \
	for order in $(RESET_X_ORDERS); do \
	  $(call sim_run,$(RESET_X_DIR)/rtl.f,$(SIM) --top tb_reset_x +order=$$order,$(RESET_X_DIR)/rtl_$$order.log,RTL $$order); \
	  grep -E "^  [a-z_]+ failed" $(RESET_X_DIR)/rtl_$$order.log; \
	done; \
	$(call each_netlist,$(RESET_X_NETLIST), \
	  printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $$netlist $(RESET_X_BENCH) > $(RESET_X_DIR)/$$name.f; \
	  for order in $(RESET_X_ORDERS); do \
	    $(call sim_run,$(RESET_X_DIR)/$$name.f,$(SIM_GATES) --top tb_reset_x +order=$$order,$(RESET_X_DIR)/$${name}_$$order.log,$$netlist $$order); \
	    grep -E "^  [a-z_]+ failed" $(RESET_X_DIR)/$${name}_$$order.log; \
	  done;); \
	if [ -z "$(strip $(RESET_X_NETLIST))" ]; then echo "note  no netlist named, RTL only"; fi; \
	exit $$failed

# A copy of the RTL whose enc_valid port register has lost its reset must fail, on enc_valid.
reset-x-bad:
	@rm -rf $(RESET_X_DIR)/bad_rtl
	@mkdir -p $(RESET_X_DIR)/bad_rtl
	@cp $(RTL_FILES) $(RESET_X_DIR)/bad_rtl/
	sed -i 's/if (!reset_n_async | rst) begin/if (0) begin/' $(RESET_X_DIR)/bad_rtl/wme_merge.sv
	@! cmp -s rtl/wme_merge.sv $(RESET_X_DIR)/bad_rtl/wme_merge.sv || { echo "the bad copy equals the RTL"; exit 1; }
	@printf '%s\n' $(addprefix $(RESET_X_DIR)/bad_rtl/,$(notdir $(RTL_FILES))) sim/ICGx2_ASAP7_75t_L.sv \
	  $(MACRO_MODELS) $(RESET_X_BENCH) > $(RESET_X_DIR)/bad.f
	@failed=0; $(call sim_run,$(RESET_X_DIR)/bad.f,$(SIM) --top tb_reset_x,$(RESET_X_DIR)/bad.log,bad RTL); \
	  grep -E "^  [a-z_]+ failed" $(RESET_X_DIR)/bad.log; \
	  if [ $$failed = 1 ] && grep -q "^  enc_valid failed" $(RESET_X_DIR)/bad.log; then \
	    echo "the check failed the bad RTL on enc_valid, as it must"; \
	  else echo "the check did not fail the bad RTL on enc_valid"; exit 1; fi

# rst_n alone as the first reset after power-up, with hclk running and with hclk stopped until the
# clk side is out of reset. With hclk running the netlists start from the all-x state, which covers
# every powered-up state, since gate-level unknowns are pessimistic. With hclk stopped that start
# keeps the request unknown until hclk runs, whatever the logic, so the netlists start there from
# random two-state values, one run for each of POWER_UP_SEEDS. The RTL is optimistic, so there the
# bench forces the AHB half of the crossing into each powered-up state in turn (POWER_UP_STATES),
# and request_pending joins them where the RTL has it.
POWER_UP_DIR = $(BUILD_DIR)/power_up
POWER_UP_BENCH = tests/reset_x/tb_power_up.sv
POWER_UP_CLOCKS = running stopped
POWER_UP_SEEDS = 1 2 3 4
POWER_UP_NETLISTS = $(SIM_NETLISTS)
POWER_UP_DEFINES = +define+POWER_UP_STATES \
  $(if $(shell grep -ls request_pending $(filter %/wme_regs.sv,$(RTL_FILES))),+define+POWER_UP_PENDING)

# the bench's summary of the log $(1), with the first failure and up to five failed names
define power_up_summary
grep -E "^power-up:|^  (first failure|request_pending)" $(1); grep -E "^  .* failed [0-9]+ times" $(1) | head -5
endef

power-up: $(CELL_MODELS)
	@mkdir -p $(POWER_UP_DIR)
	@printf '%s\n' $(RTL_FILES) sim/ICGx2_ASAP7_75t_L.sv $(MACRO_MODELS) $(POWER_UP_BENCH) > $(POWER_UP_DIR)/rtl.f
	@failed=0; \
	for clock in $(POWER_UP_CLOCKS); do \
	  $(call sim_run,$(POWER_UP_DIR)/rtl.f,$(SIM) $(POWER_UP_DEFINES) --top tb_power_up +clock=$$clock,$(POWER_UP_DIR)/rtl_$$clock.log,RTL hclk $$clock); \
	  $(call power_up_summary,$(POWER_UP_DIR)/rtl_$$clock.log); \
	done; \
	$(call each_netlist,$(POWER_UP_NETLISTS), \
	  printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $$netlist $(POWER_UP_BENCH) > $(POWER_UP_DIR)/$$name.f; \
	  $(call sim_run,$(POWER_UP_DIR)/$$name.f,$(SIM_GATES) --top tb_power_up +clock=running,$(POWER_UP_DIR)/$${name}_running.log,$$netlist hclk running); \
	  $(call power_up_summary,$(POWER_UP_DIR)/$${name}_running.log); \
	  for seed in $(POWER_UP_SEEDS); do \
	    $(call sim_run,$(POWER_UP_DIR)/$$name.f,$(SIM_GATES) --two-state=random:$$seed --two-state-module wme --top tb_power_up +clock=stopped,$(POWER_UP_DIR)/$${name}_stopped_$$seed.log,$$netlist hclk stopped two-state start $$seed); \
	    $(call power_up_summary,$(POWER_UP_DIR)/$${name}_stopped_$$seed.log); \
	  done;); \
	exit $$failed

# A copy of the RTL with release 1.1's request crossing (tests/faults/power_up_release_1_1.patch)
# must fail with hclk stopped: a powered-up state raises a request that the register file takes as
# a write.
POWER_UP_BAD_PATCH = tests/faults/power_up_release_1_1.patch

power-up-bad:
	@rm -rf $(POWER_UP_DIR)/bad_rtl
	@mkdir -p $(POWER_UP_DIR)/bad_rtl/rtl
	@cp $(RTL_FILES) $(POWER_UP_DIR)/bad_rtl/rtl/
	patch -s -p1 -d $(POWER_UP_DIR)/bad_rtl -i $(CURDIR)/$(POWER_UP_BAD_PATCH)
	@! grep -q request_pending $(POWER_UP_DIR)/bad_rtl/rtl/wme_regs.sv || { echo "the bad copy still has request_pending"; exit 1; }
	@printf '%s\n' $(addprefix $(POWER_UP_DIR)/bad_rtl/rtl/,$(notdir $(RTL_FILES))) sim/ICGx2_ASAP7_75t_L.sv \
	  $(MACRO_MODELS) $(POWER_UP_BENCH) > $(POWER_UP_DIR)/bad.f
	@failed=0; $(call sim_run,$(POWER_UP_DIR)/bad.f,$(SIM) +define+POWER_UP_STATES --top tb_power_up +clock=stopped,$(POWER_UP_DIR)/bad.log,RTL with release 1.1's crossing); \
	  $(call power_up_summary,$(POWER_UP_DIR)/bad.log); \
	  if [ $$failed = 1 ] && grep -q "the register file takes an access" $(POWER_UP_DIR)/bad.log; then \
	    echo "the check failed release 1.1's crossing on a write that no master made, as it must"; \
	  else echo "the check did not fail release 1.1's crossing on a write that no master made"; exit 1; fi

# scan shift of the routed netlist once it exists, else of the stitched one
SCAN_DIR = $(BUILD_DIR)/scan_shift
SCAN_LAYOUT ?= $(firstword $(wildcard $(BUILD_DIR)/final/wme.def) $(BUILD_DIR)/scan_stitch/wme.def)
SCAN_CHAIN_LIST = $(BUILD_DIR)/scan_stitch/chains.txt
SCAN_BENCH = tests/scan_shift/tb_scan_shift.sv
# every chain keeps the clock and scan_out polarity of this table (empty: not compared)
SCAN_FROZEN ?= flow/scan_frozen.txt

# The netlist and the chain trace are made again on every run, so that a change of layout is never
# missed, and take about ten seconds.
define scan_netlist
@mkdir -p $(SCAN_DIR)
@echo "layout $(SCAN_LAYOUT), chain list $(SCAN_CHAIN_LIST)"
@SCAN_DEF=$(SCAN_LAYOUT) SCAN_NETLIST=$(SCAN_DIR)/wme.v $(PICTURE) tests/scan_shift/netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1 || \
  { tail -5 $(SCAN_DIR)/netlist.log; exit 1; }
python3 tests/scan_shift/chains.py $(SCAN_DIR)/wme.v $(SCAN_CHAIN_LIST) $(SCAN_DIR)/chains.args $(if $(SCAN_FROZEN),--frozen $(SCAN_FROZEN))
endef

# The frozen chain table from a layout: make freeze-scan BUILD_DIR=... FREEZE_SCAN_FROM="..." names
# the layout in the table's first line.
FREEZE_SCAN_FROM ?= $(SCAN_LAYOUT)
.PHONY: freeze-scan
freeze-scan: SCAN_FROZEN =
freeze-scan:
	$(scan_netlist)
	python3 tests/scan_shift/chains.py $(SCAN_DIR)/wme.v $(SCAN_CHAIN_LIST) $(SCAN_DIR)/chains.args \
	  --write-frozen flow/scan_frozen.txt --source "$(FREEZE_SCAN_FROM)"

scan-shift: $(CELL_MODELS)
	$(scan_netlist)
	@printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(SCAN_DIR)/wme.v $(SCAN_BENCH) > $(SCAN_DIR)/shift.f
	@failed=0; $(call sim_run,$(SCAN_DIR)/shift.f,$(SIM_GATES) --top tb_scan_shift -f $(SCAN_DIR)/chains.args,$(SCAN_DIR)/shift.log,scan shift); \
	  grep -E "^(chain|scan-shift)" $(SCAN_DIR)/shift.log; exit $$failed

# The same netlist with one flop taken out of chain 5 must fail there, in the trace and in the shift,
# and its trace must fail a frozen table in which chain 12 has the other polarity.
scan-shift-bad: $(CELL_MODELS)
	$(scan_netlist)
	@sed -E '/^chain 12 /{s/ true$$/ flipped/; s/ inverted$$/ true/; s/ flipped$$/ inverted/}' $(SCAN_FROZEN) > $(SCAN_DIR)/frozen_bad.txt
	@if python3 tests/scan_shift/chains.py $(SCAN_DIR)/wme.v $(SCAN_CHAIN_LIST) $(SCAN_DIR)/frozen_bad.args --frozen $(SCAN_DIR)/frozen_bad.txt > $(SCAN_DIR)/frozen_bad.log; \
	  then echo "the trace passed a frozen table with chain 12's polarity turned"; exit 1; fi
	@grep "^chain 12: .*the frozen table has" $(SCAN_DIR)/frozen_bad.log && \
	  test $$(grep -c "the frozen table has" $(SCAN_DIR)/frozen_bad.log) = 1 || \
	  { echo "the trace did not fail the turned frozen table on chain 12 alone"; exit 1; }
	python3 tests/scan_shift/break_chain.py $(SCAN_DIR)/wme.v $(SCAN_CHAIN_LIST) $(SCAN_DIR)/wme_bad.v
	@if python3 tests/scan_shift/chains.py $(SCAN_DIR)/wme_bad.v $(SCAN_CHAIN_LIST) $(SCAN_DIR)/bad.args > $(SCAN_DIR)/bad_trace.log; \
	  then echo "the trace passed the bad netlist"; exit 1; fi
	@grep "^chain 5:" $(SCAN_DIR)/bad_trace.log
	@printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(SCAN_DIR)/wme_bad.v $(SCAN_BENCH) > $(SCAN_DIR)/bad.f
	@failed=0; $(call sim_run,$(SCAN_DIR)/bad.f,$(SIM_GATES) --top tb_scan_shift -f $(SCAN_DIR)/chains.args,$(SCAN_DIR)/bad.log,bad netlist); \
	  grep -E "^scan-shift" $(SCAN_DIR)/bad.log; \
	  wrong=$$(grep -E "^chain [0-9]+: .*, [1-9][0-9]* of" $(SCAN_DIR)/bad.log | cut -d: -f1 | tr '\n' ' '); \
	  if [ $$failed = 1 ] && [ "$$wrong" = "chain 5 " ]; then echo "the shift failed the bad netlist on chain 5 alone, as it must"; \
	  else echo "the shift did not fail the bad netlist on chain 5 alone: $$wrong"; exit 1; fi
