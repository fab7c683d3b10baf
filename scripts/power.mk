# Power by group and by unit from a sign-off run's power check

POWER_RUN ?= build/signoff/wme
POWER_LIMITS ?= signoff/wme.limits.toml
POWER_DIR = $(BUILD_DIR)/targets

.PHONY: power-table power-table-bad

# $(1) is the run's report.json, $(2) its instance table, $(3) the report written
power_table = tclsh scripts/power_table.tcl $(POWER_LIMITS) $(1) $(2) $(POWER_RUN)/activity/activity.tcl > $(3); \
  status=$$?; cat $(3); exit $$status

power-table:
	@test -n "$(BUILD_DIR)" || { echo "FAIL  BUILD_DIR is not set"; exit 1; }
	@mkdir -p $(POWER_DIR)
	@echo "run $(POWER_RUN)"
	@$(call power_table,$(POWER_RUN)/report.json,$(POWER_RUN)/power/instances.tsv,$(POWER_DIR)/power_table.txt)

# the same run with the last tenth of the instance table cut off must fail
power-table-bad:
	@test -n "$(BUILD_DIR)" || { echo "FAIL  BUILD_DIR is not set"; exit 1; }
	@mkdir -p $(POWER_DIR)
	rows=$$(wc -l < $(POWER_RUN)/power/instances.tsv) && \
	  head -n $$((rows - (rows - 1) / 10)) $(POWER_RUN)/power/instances.tsv > $(POWER_DIR)/power_bad_instances.tsv
	cp $(POWER_RUN)/report.json $(POWER_DIR)/power_bad_report.json
	@if ( $(call power_table,$(POWER_DIR)/power_bad_report.json,$(POWER_DIR)/power_bad_instances.tsv,$(POWER_DIR)/power_table_bad.txt) ) > /dev/null; \
  then echo "the report passed the truncated table"; exit 1; \
  elif grep '^FAIL  sum' $(POWER_DIR)/power_table_bad.txt; then echo "the report failed the truncated table, as it must"; \
  else grep -m1 '^FAIL' $(POWER_DIR)/power_table_bad.txt; echo "the report failed the truncated table, but not on the sum"; exit 1; fi
