# wme: see tools/ for the tools each step runs

.DEFAULT_GOAL := place

include tools/tools.mk
include flow/Makefile
include flow/backend.mk
include flow/handoff.mk
include tools/equivalence.mk
include tools/sim.mk
include scripts/checks.mk
include scripts/power.mk

# continuous integration
# Every step runs even after an earlier one failed, so that one run shows all failures, and any
# failure fails the whole. The layout checks wait for the flow, and count as failed if it fails.
CI_STEPS = ci-lock ci-function ci-reset ci-flow ci-equivalence ci-early ci-floorplan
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
	$(call timed,signoff run signoff/$(SIGNOFF_NAME).toml -j $(THREADS) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/ci-function)

ci-reset:
	$(call timed,$(MAKE) --no-print-directory reset-x power-up reset-x-bad power-up-bad SIM_NETLISTS=)

ci-flow:
	$(call timed,$(MAKE) --no-print-directory global_place)

ci-equivalence: ci-flow
	$(call timed,$(MAKE) --no-print-directory equivalence)

ci-early: ci-flow
	$(call timed,signoff run signoff/wme.toml -j $(THREADS) --early $(BUILD_DIR)/global_place/wme.def --out $(SIGNOFF_OUT)/ci-early)

ci-floorplan: ci-flow
	$(call timed,$(MAKE) --no-print-directory check-floorplan check-floorplan-bad check-gating check-gating-bad)

# project's own checks
# Each check runs in a make of its own, so that one failure stops none of the others, and its result
# goes to OWN_RECORD. A failed check is open, not failed, while signoff/pending has a row under its
# name. The hand-off package is read as it stands, because signoff has just built it and a check
# run from here must never start the layout flow again.
OWN_CHECKS = reset-x power-up power-up-bad scan-shift check-targets check-gating check-gating-bad check-stall check-stall-bad \
  report-hold-buffers report-hold-buffers-bad check-abstract check-abstract-bad \
  check-timing-model check-timing-model-bad power-table power-table-bad
SIGNOFF_NAME = wme
OWN_CHECK_VARS = POWER_RUN=$(SIGNOFF_OUT)/$(SIGNOFF_NAME)
OWN_RECORD = $(BUILD_DIR)/targets/own_checks.txt
PENDING = signoff/pending

define run_own_checks
mkdir -p $(dir $(OWN_RECORD)); rm -f $(OWN_RECORD); \
  for check in $(OWN_CHECKS); do \
    echo "== $$check"; start=$$(date +%s); \
    if $(MAKE) --no-print-directory -k -o handoff $(OWN_CHECK_VARS) $$check; then result=pass; else result=FAIL; fi; \
    echo "$$check $$(( $$(date +%s) - start )) s $$result" >> $(OWN_RECORD); \
  done
endef

# one line for each own check; sets passed, opened and failed
define own_summary
passed=0; opened=0; failed=0; \
  for check in $(OWN_CHECKS); do \
    result=$$(awk -v check=$$check '$$1 == check { print $$NF }' $(OWN_RECORD)); \
    row=$$(awk -v check=$$check '$$1 == check { print $$1; exit }' $(PENDING)); \
    if [ "$$result" = pass ]; then echo "pass  $$check"; passed=$$((passed + 1)); \
    elif [ "$$result" = FAIL ] && [ -n "$$row" ]; then echo "open  $$check  ($(PENDING): $$row)"; opened=$$((opened + 1)); \
    elif [ "$$result" = FAIL ]; then echo "FAIL  $$check"; failed=$$((failed + 1)); \
    else echo "FAIL  $$check  (not run)"; failed=$$((failed + 1)); fi; \
  done
endef

.PHONY: own-checks
own-checks:
	@$(run_own_checks)
	@echo; $(own_summary); exit $$(( failed > 0 ))

# whole sign-off: the layout to GDS with its views and package, the sign-off command on it alone on
# the machine, then the own checks. SIGNOFF_FLAGS may add --release. The
# summary at the end gives the command's verdict, a line for each own check and the result, which
# passes only on SIGNOFF PASS with every own check passed or open.
SIGNOFF_LOG = $(SIGNOFF_OUT)/$(SIGNOFF_NAME).log
SIGNOFF_FLAGS ?=

.PHONY: signoff
signoff:
	@$(MAKE) --no-print-directory route gds views route-picture handoff || \
	  { echo; echo "signoff failed: the layout, its views or the package did not build, and nothing was checked"; exit 1; }
	@mkdir -p $(SIGNOFF_OUT)
	@{ signoff run signoff/$(SIGNOFF_NAME).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(SIGNOFF_NAME) 2>&1; \
	  echo $$? > $(SIGNOFF_LOG).exit; } | tee $(SIGNOFF_LOG)
	@$(run_own_checks)
	@echo; \
	  verdict=$$(grep -E '^SIGNOFF (PASS|OPEN|FAIL|PARTIAL|ERROR)( |$$)' $(SIGNOFF_LOG) | tail -1); \
	  command_exit=$$(cat $(SIGNOFF_LOG).exit 2>/dev/null); \
	  verdict_result=$$(echo "$${verdict:-no verdict}" | cut -d' ' -f1-2); \
	  [ "$$command_exit" = 0 ] || verdict_result="$$verdict_result (exit $$command_exit)"; \
	  if [ -z "$$verdict" ]; then echo "FAIL  no SIGNOFF verdict in $(SIGNOFF_LOG) (exit $$command_exit)"; \
	  elif [ "$$command_exit" = 0 ]; then echo "$$verdict"; \
	  else echo "$$verdict  (exit $$command_exit)"; fi; \
	  $(own_summary); \
	  counts="own checks $$passed pass, $$opened open, $$failed FAIL"; \
	  if [ "$$verdict_result" = "SIGNOFF PASS" ] && [ $$failed = 0 ]; then echo "signoff passed: $$verdict_result, $$counts"; \
	  else echo "signoff failed: $$verdict_result, $$counts"; exit 1; fi
