# wme: see tools/ for the tools each step runs

.DEFAULT_GOAL := place

include tools/tools.mk
include flow/Makefile
include flow/backend.mk
include flow/handoff.mk
include tools/equivalence.mk
include tools/sim.mk
include scripts/checks.mk

# continuous integration
# Every step runs even after an earlier one failed, so that one run shows all failures, and any
# failure fails the whole. The layout checks wait for the flow, and count as failed if it fails.
CI_STEPS = ci-lock ci-function ci-flow ci-equivalence ci-early ci-floorplan
CI_RECORD = build/ci/steps.txt
SIGNOFF_OUT = build/signoff
SIGNOFF_CORES ?= $(THREADS)

.PHONY: ci $(CI_STEPS)

ci:
	@mkdir -p $(dir $(CI_RECORD))
	@rm -f $(CI_RECORD)
	@$(MAKE) --no-print-directory -k $(CI_STEPS); status=$$?; \
	  for step in $(CI_STEPS); do grep -q "^$$step " $(CI_RECORD) || echo "$$step not run" >> $(CI_RECORD); done; \
	  echo; cat $(CI_RECORD); exit $$status

# runs $(1), and records the step's time and result
define timed
	@echo "== $@"
	@start=$$(date +%s); status=0; $(1) || status=$$?; \
	  echo "$@ $$(( $$(date +%s) - start )) s $$(if [ $$status = 0 ]; then echo pass; else echo FAIL; fi)" >> $(CI_RECORD); \
	  exit $$status
endef

FUNCTION_CHECKS = lock,design,bench,coverage,mutants

ci-lock:
	$(call timed,signoff lock)

ci-function:
	$(call timed,signoff run signoff/wme.toml -j $(THREADS) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/ci-function)

ci-flow:
	$(call timed,$(MAKE) --no-print-directory global_place)

ci-equivalence: ci-flow
	$(call timed,$(MAKE) --no-print-directory equivalence)

ci-early: ci-flow
	$(call timed,signoff run signoff/wme.toml -j $(THREADS) --early $(BUILD_DIR)/global_place/wme.def --out $(SIGNOFF_OUT)/ci-early)

ci-floorplan: ci-flow
	$(call timed,$(MAKE) --no-print-directory check-floorplan check-floorplan-bad check-gating check-gating-bad)

# whole sign-off: the layout to GDS and its views, the sign-off command alone on the machine,
# then the project's own checks; every part runs, and any failure fails the target
.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory route gds views route-picture handoff
	@status=0; \
	  signoff run signoff/wme.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/wme || status=1; \
	  $(MAKE) --no-print-directory -k reset-x scan-shift check-targets check-gating check-gating-bad \
	    check-stall check-stall-bad report-hold-buffers report-hold-buffers-bad \
	    check-abstract check-abstract-bad check-timing-model check-timing-model-bad || status=1; \
	  exit $$status
