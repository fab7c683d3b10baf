# Release 1.2: the functional change as an ECO on release 1.1's routed layout. rtl/ and flow/ stay as
# release 1.1 has them, so the layout in $(BUILD_DIR) is still release 1.1's. The patches in eco/
# go onto a copy of the RTL in $(ECO_BUILD), which also holds the changed layout and its views.

ECO_BUILD = build/wme_eco
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_BUILD)/rtl/%,$(RTL_FILES))

.PHONY: eco-rtl eco-synth

# patched copy of the RTL
eco-rtl: $(ECO_BUILD)/rtl/patched.txt

$(ECO_BUILD)/stamps/rtl.sha: FORCE
	$(call stamp,$(RTL_FILES) $(ECO_PATCHES),)

$(ECO_BUILD)/rtl/patched.txt: $(ECO_BUILD)/stamps/rtl.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(RTL_FILES) $(@D)/
	for file in $(ECO_PATCHES); do patch -p1 -d $(ECO_BUILD) -i $(CURDIR)/$$file || exit 1; done
	sha256sum $(ECO_PATCHES) > $@

# the patched RTL synthesized as release 1.1's was
eco-synth: eco-rtl
	$(MAKE) --no-print-directory BUILD_DIR=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)" synth

# Layout of the change: eco/patch.tcl edits release 1.1's routed database into
# $(ECO_BUILD)/detail_route, and the flow's own stages from eco on run there. The stamps hold the
# router's command line, so the thread count is pinned: any other count would also start release
# 1.1's layout again.
ECO_THREADS = 4
ECO_START = $(BUILD_DIR)/final/wme.odb
ECO_CHAINS = $(BUILD_DIR)/scan_stitch/chains.txt
ECO_NETLIST = $(ECO_BUILD)/synth/wme.v

.PHONY: eco-layout eco-patch

eco-layout:
	$(MAKE) --no-print-directory THREADS=$(ECO_THREADS) eco-patch
	$(MAKE) --no-print-directory THREADS=$(ECO_THREADS) BUILD_DIR=$(ECO_BUILD) -o $(ECO_BUILD)/detail_route/wme.odb \
	  eco final gds views handoff route-picture

eco-patch: $(ECO_BUILD)/detail_route/wme.odb

# In the make that runs on $(ECO_BUILD), the flow's own detail_route rule names the same file.
ifneq ($(BUILD_DIR),$(ECO_BUILD))
$(ECO_BUILD)/stamps/patch.sha: FORCE eco-synth $(ECO_START)
	$(call stamp,$(ECO_START) $(ECO_CHAINS) $(ECO_NETLIST) eco/patch.tcl $(SETTINGS) $(BACKEND_SETTINGS) $(SDC_FUNC),$(ROUTER))

$(ECO_BUILD)/detail_route/wme.odb: $(ECO_BUILD)/stamps/patch.sha
	@mkdir -p $(@D)
	ECO_START=$(ECO_START) ECO_CHAINS=$(ECO_CHAINS) ECO_NETLIST=$(ECO_NETLIST) BUILD_DIR=$(ECO_BUILD) \
	  $(call router_command,eco/patch.tcl,$(@D)/log) || { tail -20 $(@D)/log; exit 1; }
	@grep -E "^eco: ([0-9]+ cells|router)" $(@D)/log
endif
