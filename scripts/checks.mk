# Layout targets that the sign-off command does not measure

# the newest layout, so the routed one once it exists
TARGETS_DEF ?= $(shell ls -t $(wildcard $(addprefix $(BUILD_DIR)/,final/wme.def global_route/wme.def cts/wme.def detail_place/wme.def global_place/wme.def)) 2>/dev/null | head -1)
TARGETS_DIR = $(BUILD_DIR)/targets

.PHONY: check-targets check-targets-bad

# $(1) is the layout, $(2) the log
check_targets = CHECK_DEF=$(1) $(PICTURE) scripts/check_targets.tcl > $(2) 2>&1; \
  status=$$?; grep -E "^(pass|FAIL|note|[0-9]+ failed)" $(2); exit $$status

check-targets:
	@test -n "$(TARGETS_DEF)" || { echo "FAIL  no placed or routed layout"; exit 1; }
	@mkdir -p $(TARGETS_DIR)
	@echo "layout $(TARGETS_DEF)"
	@status=0; \
	  ( $(call check_targets,$(TARGETS_DEF),$(TARGETS_DIR)/targets.log) ) || status=1; \
	  ( $(call check_floorplan,$(TARGETS_DEF),$(TARGETS_DIR)/floorplan.log) ) || status=1; \
	  exit $$status

# Copies of the layout must fail all three checks: one with the logic cells swapped to SLVT and the parser's
# ready register clocked from the clk pin ahead of the tree, and one with every SDFHx1 grown to SDFHx4
# and every INVx1 to INVx13, which changes the pins and so is read by the floorplan check alone. A stitched layout must also
# fail its chains under a chain table that swaps the clocks of chains 3 and 12.
check-targets-bad:
	@test -n "$(TARGETS_DEF)" || { echo "FAIL  no placed or routed layout"; exit 1; }
	@mkdir -p $(TARGETS_DIR)
	register=$$(grep -o -m1 'u_ingress\.par_ready_q[^ ]*' $(TARGETS_DEF)) && test -n "$$register" && \
	  REGISTER="$$register" perl -pe 's/\Q( $$ENV{REGISTER} CLK )\E//; s/^(    - clk \( PIN clk \))/$$1 ( $$ENV{REGISTER} CLK )/; \
	    s/^(    - \S+ (?:INV|BUF|NAND|NOR|AND|OR|XOR|XNOR|AO|OA)\S*)_ASAP7_75t_L /$$1_ASAP7_75t_SL /' \
	  $(TARGETS_DEF) > $(TARGETS_DIR)/wme_bad.def
	sed -e 's/ SDFHx1_ASAP7_75t_L / SDFHx4_ASAP7_75t_L /; s/ INVx1_ASAP7_75t_L / INVx13_ASAP7_75t_L /' $(TARGETS_DEF) > $(TARGETS_DIR)/wme_bad_area.def
	@( $(call check_targets,$(TARGETS_DIR)/wme_bad.def,$(TARGETS_DIR)/targets_bad.log) ) || true
	@( $(call check_floorplan,$(TARGETS_DIR)/wme_bad_area.def,$(TARGETS_DIR)/floorplan_bad.log) ) | grep utilization_core || true
	sed -e 's/^chain 3 clk /chain 3 hclk /; s/^chain 12 hclk /chain 12 clk /' flow/scan_frozen.txt > $(TARGETS_DIR)/scan_frozen_bad.txt
	@( CHECK_SCAN_TABLE=$(TARGETS_DIR)/scan_frozen_bad.txt $(call check_floorplan,$(TARGETS_DEF),$(TARGETS_DIR)/chains_bad.log) ) | grep -E "scan_(chains|settings)" || true
	@missed=""; \
	  for name in slvt_share clk_port_skew; do grep -q "^FAIL  $$name " $(TARGETS_DIR)/targets_bad.log || missed="$$missed $$name"; done; \
	  grep -q "^FAIL  utilization_core " $(TARGETS_DIR)/floorplan_bad.log || missed="$$missed utilization_core"; \
	  if grep -q "^note  scan_chains " $(TARGETS_DIR)/chains_bad.log; then echo "note  the layout is not stitched, so the chain clocks are not tried"; \
	  elif ! grep -q "^FAIL  scan_chains " $(TARGETS_DIR)/chains_bad.log; then missed="$$missed scan_chains"; fi; \
	  if [ -z "$$missed" ]; then echo "the checks failed the bad layouts, as they must"; \
	  else echo "the checks passed the bad layouts on:$$missed"; exit 1; fi

# Hold buffers by class, clock gating, and the stall and broadcast paths of the newest layout.
# POWER_TSV may name the power table of a sign-off run on the same layout, and STALL_SPEF its SS
# parasitics; without them the hold table has no power column and the stall paths use the layout's
# own extraction.
POWER_TSV ?=
STALL_SPEF ?=
.PHONY: report-hold-buffers report-hold-buffers-bad check-gating check-gating-bad check-stall check-stall-bad

# $(1) is the script, $(2) the layout, $(3) the log; tool messages are left out of the output
run_layout_script = CHECK_DEF=$(2) $(PICTURE) $(1) > $(3) 2>&1; \
  status=$$?; grep -v -E '^\[|^  [A-Za-z0-9]+_ASAP7_75t_[A-Z]+$$|^Error' $(3) | grep -v '^$$'; exit $$status

report-hold-buffers:
	@mkdir -p $(TARGETS_DIR)
	@echo "layout $(TARGETS_DEF)"
	@POWER_TSV=$(POWER_TSV) $(call run_layout_script,scripts/hold_buffers.tcl,$(TARGETS_DEF),$(TARGETS_DIR)/hold_buffers.log)

# the same layout with one hold buffer's output cut off must fail
report-hold-buffers-bad:
	@mkdir -p $(TARGETS_DIR)
	perl -pe 'if (!$$done && /^    - \S+ \(/ && s/ \( hold\d+ Y \)//) { $$done = 1 }' $(TARGETS_DEF) > $(TARGETS_DIR)/wme_bad_hold.def
	@if ( $(call run_layout_script,scripts/hold_buffers.tcl,$(TARGETS_DIR)/wme_bad_hold.def,$(TARGETS_DIR)/hold_buffers_bad.log) ) > /dev/null; \
  then echo "the report passed a layout with a hold buffer driving nothing"; exit 1; \
  else echo "the report failed the bad layout, as it must"; fi

check-gating:
	@mkdir -p $(TARGETS_DIR)
	@echo "layout $(TARGETS_DEF)"
	@$(call run_layout_script,scripts/clock_gating.tcl,$(TARGETS_DEF),$(TARGETS_DIR)/clock_gating.log)

# the same layout with one quantizer register taken off its gate onto the clk port must fail, and so
# must one with the test enable of the block counter's gate unconnected
check-gating-bad:
	@mkdir -p $(TARGETS_DIR)
	register=$$(grep -o -m1 'u_quant\.lookup_scale[^ ]*' $(TARGETS_DEF)) && test -n "$$register" && \
	  REGISTER="$$register" perl -pe 's/\Q( $$ENV{REGISTER} CLK )\E//; s/^(    - clk \( PIN clk \))/$$1 ( $$ENV{REGISTER} CLK )/' \
	  $(TARGETS_DEF) > $(TARGETS_DIR)/wme_bad_gating.def
	@if ( $(call run_layout_script,scripts/clock_gating.tcl,$(TARGETS_DIR)/wme_bad_gating.def,$(TARGETS_DIR)/clock_gating_bad.log) ) > /dev/null; \
  then echo "the check passed a layout with an ungated quantizer register"; exit 1; \
  else echo "the check failed the bad layout, as it must"; fi
	perl -pe 's/\( u_regs\.u_count_gate\.u_cell SE \)//' $(TARGETS_DEF) > $(TARGETS_DIR)/wme_bad_test_enable.def
	@! cmp -s $(TARGETS_DEF) $(TARGETS_DIR)/wme_bad_test_enable.def || { echo "the bad layout equals the layout"; exit 1; }
	@if ( $(call run_layout_script,scripts/clock_gating.tcl,$(TARGETS_DIR)/wme_bad_test_enable.def,$(TARGETS_DIR)/clock_gating_bad_test_enable.log) ) > /dev/null; \
  then echo "the check passed a layout with a gate's test enable unconnected"; exit 1; \
  elif grep -q "^FAIL  the test enable of u_regs.u_count_gate.u_cell" $(TARGETS_DIR)/clock_gating_bad_test_enable.log; \
  then echo "the check failed the unconnected test enable, as it must"; \
  else echo "the check failed, but not on the test enable"; exit 1; fi

check-stall:
	@mkdir -p $(TARGETS_DIR)
	@echo "layout $(TARGETS_DEF)"
	@CHECK_SPEF=$(STALL_SPEF) $(call run_layout_script,scripts/stall_timing.tcl,$(TARGETS_DEF),$(TARGETS_DIR)/stall.log)

# the functional constraints with a two-cycle path from a stall register must fail, and so must
# those with two cycles into the enable of the block counter's clock gate
check-stall-bad:
	@mkdir -p $(TARGETS_DIR)
	cp $(SDC_FUNC) $(TARGETS_DIR)/wme_func_bad.sdc
	echo 'set_multicycle_path 2 -setup -from [get_cells u_stall.run_se*]' >> $(TARGETS_DIR)/wme_func_bad.sdc
	@if ( SDC_FUNC=$(TARGETS_DIR)/wme_func_bad.sdc CHECK_SPEF=$(STALL_SPEF) \
  $(call run_layout_script,scripts/stall_timing.tcl,$(TARGETS_DEF),$(TARGETS_DIR)/stall_bad.log) ) > /dev/null; \
  then echo "the check passed a two-cycle stall path"; exit 1; \
  else echo "the check failed the two-cycle stall path, as it must"; fi
	cp $(SDC_FUNC) $(TARGETS_DIR)/wme_func_bad_gate.sdc
	echo 'set_multicycle_path 2 -setup -to [get_pins u_regs.u_count_gate.u_cell/ENA]' >> $(TARGETS_DIR)/wme_func_bad_gate.sdc
	@if ( SDC_FUNC=$(TARGETS_DIR)/wme_func_bad_gate.sdc CHECK_SPEF=$(STALL_SPEF) \
  $(call run_layout_script,scripts/stall_timing.tcl,$(TARGETS_DEF),$(TARGETS_DIR)/stall_bad_gate.log) ) > /dev/null; \
  then echo "the check passed a two-cycle clock-gate enable"; exit 1; \
  elif grep -q "^FAIL  gate enables" $(TARGETS_DIR)/stall_bad_gate.log; then echo "the check failed the two-cycle clock-gate enable, as it must"; \
  else echo "the check failed, but not on the clock-gate enables"; exit 1; fi
