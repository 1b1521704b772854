# Register group activity of the IFFT, correlator and lag accumulator (make group-activity-pipeline)

.PHONY: group-activity-pipeline group-activity-pipeline-negative

PIPELINE_DIR ?= $(CHECKS_DIR)/group_activity_pipeline
GROUP_FILES  = $(BENCH_CELLS) $(SIM_MODELS) $(RTL_FILES) $(BENCH_DIR)/cde_tb.sv scripts/group_activity_pipeline.sv
# --gates for the RTL with the groups' own clock gates
GROUP_ARGS  ?=

group-activity-pipeline: $(RELEASE_SOURCE)
	mkdir -p $(PIPELINE_DIR)
	printf '%s\n' $(abspath $(GROUP_FILES)) > $(PIPELINE_DIR)/files.f
	@{ echo "# Written by make group-activity-pipeline RELEASE=$(RELEASE) (LANES=$(LANES), workload run at" \
	    "$(CLK_PERIOD_NS) ns, $(if $(filter --gates,$(GROUP_ARGS)),with,without) the gated clocks)"; \
	  CDE_SIM="$(CHECK_SIM)" python3 scripts/group_activity_pipeline.py --files $(PIPELINE_DIR)/files.f \
	    --work $(PIPELINE_DIR) --lanes $(LANES) --period-ns $(CLK_PERIOD_NS) $(GROUP_ARGS); } > $(PIPELINE_DIR).txt; \
	  status=$$?; cat $(PIPELINE_DIR).txt; exit $$status

# A window that opens after the workload run has ended sees no edge.
group-activity-pipeline-negative: $(RELEASE_SOURCE)
	mkdir -p $(NEGATIVE_DIR)/group_activity
	printf '%s\n' $(abspath $(GROUP_FILES)) > $(NEGATIVE_DIR)/group_activity/files.f
	$(call must_fail,CDE_SIM="$(CHECK_SIM)" python3 scripts/group_activity_pipeline.py \
	  --files $(NEGATIVE_DIR)/group_activity/files.f --work $(NEGATIVE_DIR)/group_activity --lanes $(LANES) \
	  --window 100000000 100000100,$(NEGATIVE_DIR)/group_activity.log,^FAIL group_activity )
