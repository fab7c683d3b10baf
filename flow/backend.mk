# Layout flow of wme after detailed placement: clock tree, scan stitching, repair and routing, GDS
# and hand-off views.
# As in flow/Makefile, each stage reads the previous stage's database, writes its own, and runs
# again when the stamp of its inputs moves.

BACKEND_STAGES = cts scan_stitch repair global_route detail_route eco final
BACKEND_SETTINGS = flow/backend_settings.tcl flow/backend.mk
VIEWS = $(BUILD_DIR)/views
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: $(BACKEND_STAGES) route gds views lef liberty netlist spef sdc route-picture

previous_scan_stitch = $(BUILD_DIR)/cts/wme.odb
previous_cts = $(BUILD_DIR)/detail_place/wme.odb
previous_repair = $(BUILD_DIR)/scan_stitch/wme.odb
previous_global_route = $(BUILD_DIR)/repair/wme.odb
previous_detail_route = $(BUILD_DIR)/global_route/wme.odb
previous_eco = $(BUILD_DIR)/detail_route/wme.odb
previous_final = $(BUILD_DIR)/eco/wme.odb

$(foreach stage,$(BACKEND_STAGES),$(eval $(stage): $(BUILD_DIR)/$(stage)/wme.odb))
$(foreach stage,$(BACKEND_STAGES),$(eval $(STAMPS)/$(stage).sha: $(previous_$(stage))))

# the router's own hold repair options, which only the eco stage reads
HOLD_REPAIR_SETTINGS = tools/hold_repair.tcl
export HOLD_REPAIR_SETTINGS
stage_tool_settings_eco = $(HOLD_REPAIR_SETTINGS)

# the frozen chain table, which only the scan_stitch stage reads
stage_inputs_scan_stitch = flow/scan_frozen.txt

$(BACKEND_STAGES:%=$(STAMPS)/%.sha): $(STAMPS)/%.sha: FORCE
	$(call stamp,$(previous_$*) flow/$*.tcl $(stage_tool_settings_$*) $(stage_inputs_$*) $(SETTINGS) $(BACKEND_SETTINGS) $(SDC_FUNC) $(SDC_SHIFT),$(ROUTER))

$(BACKEND_STAGES:%=$(BUILD_DIR)/%/wme.odb): $(BUILD_DIR)/%/wme.odb: $(STAMPS)/%.sha
	@mkdir -p $(@D)
	$(call router_command,flow/$*.tcl,$(@D)/log) || { tail -20 $(@D)/log; exit 1; }

route: final

# GDS: the final DEF merged with the kit's cell layouts
gds: $(BUILD_DIR)/final/wme.gds

$(BUILD_DIR)/final/wme.gds: $(BUILD_DIR)/final/wme.odb flow/gds.py $(BACKEND_SETTINGS)
	$(KLAYOUT_PYTHON) flow/gds.py > $(BUILD_DIR)/final/gds.log 2>&1 || { tail -20 $(BUILD_DIR)/final/gds.log; exit 1; }
	@tail -1 $(BUILD_DIR)/final/gds.log

# hand-off views: LEF abstract, netlist, SPEF and SDC from one session, Liberty from one session a corner
views: lef liberty netlist spef sdc gds
lef: $(VIEWS)/wme.lef
netlist: $(VIEWS)/wme.v
spef: $(VIEWS)/wme_slow.spef $(VIEWS)/wme_fast.spef
sdc: $(VIEWS)/wme.sdc $(VIEWS)/wme_shift.sdc
liberty: $(VIEWS)/wme_slow.lib $(VIEWS)/wme_fast.lib

$(VIEWS)/wme.lef $(VIEWS)/wme.v $(VIEWS)/wme_slow.spef $(VIEWS)/wme_fast.spef $(VIEWS)/wme.sdc $(VIEWS)/wme_shift.sdc &: \
    $(BUILD_DIR)/final/wme.odb flow/views.tcl $(SETTINGS) $(BACKEND_SETTINGS) $(SDC_FUNC) $(SDC_SHIFT)
	@mkdir -p $(VIEWS)
	$(call router_command,flow/views.tcl,$(VIEWS)/views.log) || { tail -20 $(VIEWS)/views.log; exit 1; }

TIMING_MODEL_SETTINGS = tools/timing_model.tcl
$(VIEWS)/wme_%.lib: $(VIEWS)/wme_%.spef flow/timing_model.tcl $(TIMING_MODEL_SETTINGS) $(SETTINGS) $(BACKEND_SETTINGS) $(SDC_FUNC) $(SDC_SHIFT)
	VIEW_CORNER=$* TIMING_MODEL_SETTINGS=$(TIMING_MODEL_SETTINGS) $(call router_command,flow/timing_model.tcl,$(VIEWS)/timing_model_$*.log) || \
	  { tail -20 $(VIEWS)/timing_model_$*.log; exit 1; }

# picture of the routed layout, for the README
route-picture: $(BUILD_DIR)/final/wme_small.png

$(BUILD_DIR)/final/wme_small.png: $(BUILD_DIR)/final/wme.odb flow/route_picture.tcl
	$(PICTURE) flow/route_picture.tcl > $(BUILD_DIR)/final/picture.log 2>&1 || { tail -20 $(BUILD_DIR)/final/picture.log; exit 1; }
