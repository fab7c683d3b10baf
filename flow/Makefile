# Layout flow of wme. Each stage runs again when the content of its inputs changes:
# a stamp holds the hash of the inputs and is rewritten only when that hash moves.

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD_DIR ?= build/wme
SDC_FUNC = constraints/wme_func.sdc
SDC_SHIFT = constraints/wme_shift.sdc
RTL_FILES = rtl/wme_pkg.sv $(filter-out rtl/wme_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(EXTRA_RTL)
STAMPS = $(BUILD_DIR)/stamps
export PLATFORM_DIR BUILD_DIR SDC_FUNC

LAYOUT_STAGES = floorplan macros pins taps pdn scan global_place detail_place
SETTINGS = flow/settings.tcl tools/tools.mk flow/Makefile

.PHONY: synth outline $(LAYOUT_STAGES) place picture check-floorplan check-floorplan-bad early tool-versions FORCE
FORCE:

# stamp recipe: $(1) are the input files, $(2) the words that also count
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F:.sha=) changed"; fi
endef

# synthesis
synth: $(BUILD_DIR)/synth/wme.v

$(STAMPS)/synth.sha: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT) tools/tools.mk,$(call synth_command,X))

$(BUILD_DIR)/synth/wme.v: $(STAMPS)/synth.sha
	@mkdir -p $(@D)
	$(call synth_command,$(@D)) > $(@D)/log 2>&1 || { tail -20 $(@D)/log; exit 1; }
	@grep -h "FLOW-040" $(@D)/log

# cells and registers by unit, from a second synthesis that keeps each unit's own level; the flat
# netlist above is the one that is laid out
UNITS = wme_stall wme_regs wme_ingress wme_jnd wme_mark wme_fetch wme_window wme_interp wme_intra \
  wme_fdct wme_quant wme_merge wme_dequant wme_idct wme_recon wme_writeback
.PHONY: unit-cells
unit-cells: $(BUILD_DIR)/units/cell_usage.txt $(BUILD_DIR)/synth/wme.v
	tclsh scripts/unit_cells.tcl $(BUILD_DIR)/units/cell_usage.txt $(BUILD_DIR)/synth/cell_usage.txt

$(BUILD_DIR)/units/cell_usage.txt: $(STAMPS)/synth.sha
	@mkdir -p $(@D)
	KEEP_UNITS="$(UNITS)" $(call synth_command,$(@D)) > $(@D)/log 2>&1 || { tail -20 $(@D)/log; exit 1; }

# layout stages, each reading the previous stage's database
previous_floorplan = $(BUILD_DIR)/synth/wme.v
previous_macros = $(BUILD_DIR)/floorplan/wme.odb
previous_pins = $(BUILD_DIR)/macros/wme.odb
previous_taps = $(BUILD_DIR)/pins/wme.odb
previous_pdn = $(BUILD_DIR)/taps/wme.odb
previous_scan = $(BUILD_DIR)/pdn/wme.odb
previous_global_place = $(BUILD_DIR)/scan/wme.odb
previous_detail_place = $(BUILD_DIR)/global_place/wme.odb

$(foreach stage,$(LAYOUT_STAGES),$(eval $(stage): $(BUILD_DIR)/$(stage)/wme.odb))
$(foreach stage,$(LAYOUT_STAGES),$(eval $(STAMPS)/$(stage).sha: $(previous_$(stage))))

# the pins stage also reads the frozen pin table
PINS_TABLE = flow/pins_frozen.txt
export PINS_TABLE
stage_inputs_pins = $(PINS_TABLE)

$(STAMPS)/%.sha: FORCE
	$(call stamp,$(previous_$*) flow/$*.tcl $(stage_inputs_$*) $(SETTINGS) $(SDC_FUNC),$(ROUTER))

$(BUILD_DIR)/%/wme.odb: $(STAMPS)/%.sha
	@mkdir -p $(@D)
	$(call router_command,flow/$*.tcl,$(@D)/log) || { tail -20 $(@D)/log; exit 1; }

place: detail_place

# pin table of a layout's pins stage, which the pins stage then holds; PINS_SOURCE names the run
PINS_DEF ?= $(BUILD_DIR)/pins/wme.def
PINS_SOURCE ?= this build
.PHONY: freeze-pins
freeze-pins:
	PINS_DEF=$(PINS_DEF) PINS_SOURCE="$(PINS_SOURCE)" $(PICTURE) flow/freeze_pins.tcl

# netlist of the globally placed layout, for the equivalence check
$(BUILD_DIR)/global_place/wme.v: $(BUILD_DIR)/global_place/wme.odb flow/netlist.tcl
	$(call router_command,flow/netlist.tcl,$(@D)/netlist.log) || { tail -20 $(@D)/netlist.log; exit 1; }

# picture of the placed layout
picture: $(BUILD_DIR)/detail_place/wme.png

$(BUILD_DIR)/detail_place/wme.png: $(BUILD_DIR)/detail_place/wme.odb flow/picture.tcl
	PICTURE_STAGE=detail_place $(PICTURE) flow/picture.tcl > $(@D)/picture.log 2>&1

# floorplan and scan targets on the placed layout, and once on a layout known to be wrong
# $(1) is the layout, $(2) the log
check_floorplan = CHECK_DEF=$(1) $(PICTURE) scripts/check_floorplan.tcl > $(2) 2>&1; \
  status=$$?; grep -E "^(pass|FAIL|note|[0-9]+ failed)" $(2); exit $$status

check-floorplan: $(BUILD_DIR)/detail_place/wme.odb
	@$(call check_floorplan,$(BUILD_DIR)/detail_place/wme.def,$(BUILD_DIR)/detail_place/check.log)

# The same layout with one window bank turned upside down must fail, and so must the layout under
# a copy of the settings with 15 chains and under a copy of the chain table that puts the hclk chain
# on clk, each on the scan settings.
BAD_DIR = $(BUILD_DIR)/detail_place/bad

check-floorplan-bad: $(BUILD_DIR)/detail_place/wme.odb
	@mkdir -p $(BAD_DIR)
	sed -e '/u_window.bank0.u_macro/s/) FN ;/) S ;/' $(BUILD_DIR)/detail_place/wme.def > $(BAD_DIR)/wme.def
	sed -e 's/^set scan_chains 16$$/set scan_chains 15/' flow/settings.tcl > $(BAD_DIR)/settings.tcl
	sed -e 's/^chain 12 hclk /chain 12 clk /' flow/scan_frozen.txt > $(BAD_DIR)/scan_frozen.txt
	@! cmp -s flow/settings.tcl $(BAD_DIR)/settings.tcl && ! cmp -s flow/scan_frozen.txt $(BAD_DIR)/scan_frozen.txt || \
	  { echo "a bad copy equals the flow's file"; exit 1; }
	@missed=""; \
	  if ( $(call check_floorplan,$(BAD_DIR)/wme.def,$(BAD_DIR)/layout.log) ); then missed="$$missed layout"; fi; \
	  ( CHECK_SETTINGS=$(BAD_DIR)/settings.tcl $(call check_floorplan,$(BUILD_DIR)/detail_place/wme.def,$(BAD_DIR)/chains.log) ) > /dev/null; \
	  grep -q "^FAIL  scan_settings " $(BAD_DIR)/chains.log || missed="$$missed chain_count"; \
	  ( CHECK_SCAN_TABLE=$(BAD_DIR)/scan_frozen.txt $(call check_floorplan,$(BUILD_DIR)/detail_place/wme.def,$(BAD_DIR)/table.log) ) > /dev/null; \
	  grep -q "^FAIL  scan_settings " $(BAD_DIR)/table.log || missed="$$missed chain_table"; \
	  grep -h "^FAIL  scan_settings " $(BAD_DIR)/chains.log $(BAD_DIR)/table.log; \
	  if [ -z "$$missed" ]; then echo "the check failed the bad layout and both bad scan settings, as it must"; \
	  else echo "the check passed the bad input:$$missed"; exit 1; fi

# constraints and taps of the placed layout against the specification's limits
early: $(BUILD_DIR)/detail_place/wme.odb
	signoff run signoff/wme.toml --early $(BUILD_DIR)/detail_place/wme.def

tool-versions:
	@$(TOOL_VERSIONS)

# side of the L from the synthesized netlist
outline: $(BUILD_DIR)/synth/wme.v
	$(ROUTER) flow/outline.tcl 2>&1 | grep -E "^(cells|side)"
