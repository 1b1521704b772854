# Register-group activity of the envelope, history, upper queue, peak and sweep
# control units over the workload's load window (make group-activity-holding)

HOLDING_DIR  ?= $(CHECKS_DIR)/group_activity_holding
GROUP_WINDOW ?=
# set to 1 once the units have their group gates
GROUP_GATES  ?=

group_activity = mkdir -p $(2) && printf '%s\n' $(BENCH_FILES) > $(2)/sources.f && \
	CDE_SIM="$(CHECK_SIM)" python3 scripts/group_activity_holding.py --files $(2)/sources.f \
	  --monitor scripts/group_activity_holding.sv --cases tests/cases --work $(2) --lanes $(LANES) \
	  --plusargs "+test=workload +seed=1 +period_ns=$(CLK_PERIOD_NS)" \
	  $(if $(1),--window $(1)) $(if $(GROUP_GATES),--gates)

.PHONY: group-activity-holding group-activity-holding-negative

group-activity-holding: $(RELEASE_SOURCE)
	@mkdir -p $(dir $(HOLDING_DIR)); { echo "# Written by make group-activity-holding RELEASE=$(RELEASE) (LANES=$(LANES), workload run at" \
	    "$(CLK_PERIOD_NS) ns, $(if $(GROUP_GATES),with,without) the gated clocks)"; \
	  $(call group_activity,$(GROUP_WINDOW),$(HOLDING_DIR)); } > $(HOLDING_DIR).txt; \
	  status=$$?; cat $(HOLDING_DIR).txt; exit $$status

# A window after the end of the run holds no clock edge.
group-activity-holding-negative: $(RELEASE_SOURCE)
	mkdir -p $(NEGATIVE_DIR)
	$(call must_fail,$(call group_activity,10000000:20000000,$(NEGATIVE_DIR)/group_activity),$(NEGATIVE_DIR)/group_activity.log,^FAIL group_activity no clock edge)
